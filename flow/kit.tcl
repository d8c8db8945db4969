# ASAP7 views and layout settings shared by every stage

set_thread_count $::env(THREADS)

proc read_kit_lefs {} {
  foreach lef $::env(LEFS) { read_lef $lef }
}

proc read_kit_timing {} {
  foreach lib $::env(LIBS_SS) { read_liberty $lib }
  set_dont_use $::env(DONT_USE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}
