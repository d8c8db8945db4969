# How far one input port's setup and hold figures at the top depend on the
# other inputs' slews: each input timed at SLEW ps at its pin with the others
# at 0, against all inputs at SLEW at once, as flow/view_constraints.tcl fills
# the views' tables. The session is the views' own at the slow corner,
# without clock uncertainty, each port launched at time 0 of the clock whose
# registers it reaches. A probe: it prints the largest difference and judges
# nothing. rst_n, bounded by a maximum delay, is left out as in the views.
#
# Environment: FINAL, SPEF, SDC (the views' constraints), LIBS_SS,
# PARTITION_LIB (the partition's slow view), SLEW.

foreach name {FINAL SPEF SDC LIBS_SS PARTITION_LIB SLEW} {
  if {![info exists ::env($name)]} { error "slew coupling: no $name given" }
}
source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/simd_array/constraints.tcl
read_db $::env(FINAL)
define_corners slow
foreach lib $::env(LIBS_SS) { read_liberty -corner slow $lib }
read_liberty -corner slow $::env(PARTITION_LIB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
port_reference_corner slow
read_top_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_clock_uncertainty 0 [all_clocks]
set slew $::env(SLEW)
set inputs [lmap port [get_ports -filter "direction == input"] { get_full_name $port }]
set inputs [lsearch -all -inline -not -regexp $inputs {^(h?clk|rst_n)$}]

# Worst slack of a port's paths of one kind and data edge to a clock's
# registers, or "none"
proc worst {port clock kind edge} {
  set paths [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
    -path_delay [dict get {setup max hold min} $kind] -group_path_count 1]
  if {![llength $paths]} { return none }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

set largest 0.0
set where none
foreach clock {clk hclk} {
  foreach port $inputs {
    unset_input_delay [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  set_input_transition $slew [get_ports $inputs]
  set together {}
  foreach port $inputs {
    foreach kind {setup hold} { foreach edge {rise fall} {
      dict set together "$port $kind $edge" [worst $port $clock $kind $edge]
    } }
  }
  set_input_transition 0 [get_ports $inputs]
  foreach port $inputs {
    set_input_transition $slew [get_ports $port]
    foreach kind {setup hold} { foreach edge {rise fall} {
      set alone [worst $port $clock $kind $edge]
      set all [dict get $together "$port $kind $edge"]
      if {$alone eq "none" || $all eq "none"} {
        if {$alone ne $all} { puts "slew coupling: $port $clock $kind $edge timed on one side only ($alone, $all)" }
        continue
      }
      if {abs($alone - $all) > abs($largest)} {
        set largest [expr {$alone - $all}]
        set where "$port $clock $kind $edge"
      }
    } }
    set_input_transition 0 [get_ports $port]
  }
}
puts [format "slew coupling: at %s ps, a port alone against all inputs together: largest slack difference %+.2f ps (%s)" \
  $slew $largest $where]
