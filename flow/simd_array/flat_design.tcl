# The top and its eight partitions as one netlist, from the final netlists and
# extracted parasitics of both levels' sign-off runs

set flat_corner_libs {slow LIBS_SS typical LIBS_TT fast LIBS_FF}
set flat_corner_spefs {slow {*SS*.spef *slow*.spef} typical {*TT*.spef *typical*.spef} fast {*FF*.spef *fast*.spef}}

# The partition is read as its netlist, not as a block, so its cells and wires
# are timed with the top's.
proc read_flat_design {top_run partition_run corners} {
  foreach lef $::env(LEFS) { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([dict get $::flat_corner_libs $corner]) { read_liberty -corner $corner $lib }
  }
  read_verilog $partition_run/layout/final.v
  read_verilog $top_run/layout/final.v
  link_design -hier simd_array
}

# The top's parasitics, then each partition's under its instance
proc read_flat_parasitics {top_run partition_run corners} {
  set netlist [open $top_run/layout/final.v]
  set partitions [lmap {match name} [regexp -all -inline {\mlane_pair\s+(\S+)\s*\(} [read $netlist]] {set name}]
  close $netlist
  if {[llength $partitions] != 8} { error "flat timing: found [llength $partitions] partitions, not 8" }
  foreach corner $corners {
    set found {}
    foreach run [list $top_run $partition_run] {
      set files {}
      foreach pattern [dict get $::flat_corner_spefs $corner] { lappend files {*}[glob -nocomplain $run/parasitics/$pattern] }
      if {[llength $files] != 1} { error "flat timing: expected one $corner SPEF in $run/parasitics, found [llength $files]" }
      dict set found $run [lindex $files 0]
    }
    read_spef -corner $corner [dict get $found $top_run]
    foreach inst $partitions {
      read_spef -corner $corner -path $inst [dict get $found $partition_run]
    }
  }
}
