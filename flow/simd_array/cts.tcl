# simd_array clock tree: core and fabric trees, then timing repair at both corners

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/simd_array/constraints.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(PLACED)
read_top_corners
read_top_sdc $::env(SDC)
set_routing_layers -signal $signal_layers

# Clock trees
#
# clk enters at the inner corner; its sinks are the hub, the spine stations,
# the channel nodes and the partitions' clock pins on the spine's edges, so
# the tree's trunk runs along the spine. Each partition pin counts with the
# insertion delay of its timing view. Clock wires are estimated on M5, whose
# resistance is a third of the kit's default clock value.
set_wire_rc -clock -layer M5

# The tree builder's outcome moves a good deal with the placement: on one
# placement a skew limit of 30 ps left the top's registers 300 ps apart and a
# limit of 63 ps left them 100 ps apart, on another the reverse. Each limit
# is tried on the placed design and taken back, and the tree whose registers
# miss hold by least in total is built again. A tree built over another one
# comes out differently, hence the trials.
proc build_tree {max_skew} {
  read_top_sdc $::env(SDC)
  clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers -max_skew $max_skew
  read_top_tree_sdc $::env(SDC)
  estimate_parasitics -placement
}

proc hold_shortfall {} {
  set total 0.0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < 0} { set total [expr {$total + $slack}] }
  }
  return $total
}

set best {}
foreach max_skew $clock_max_skews {
  trial_begin
  build_tree $max_skew
  set shortfall [hold_shortfall]
  trial_undo
  puts [format "clock tree: skew limit %s ps, hold missed by %.0f ps in total" $max_skew $shortfall]
  if {$best eq "" || $shortfall > [lindex $best 1]} { set best [list $max_skew $shortfall] }
}
build_tree [lindex $best 0]
puts [format "clock tree: skew limit %s ps kept, hold missed by %.0f ps in total" [lindex $best 0] [hold_shortfall]]

# Gated branches
#
# The tree builder balances the branches behind clock gates coarsely: the
# stations and nodes of the west half came out 40 to 70 ps ahead of the rest.
# A buffer goes ahead of each gate whose registers are early by more than the
# tolerance, one a pass, until none is.
proc clock_gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 16} {incr level} {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { return "" }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} { return [get_full_name $cell] }
    if {![string match BUF* $master]} { return "" }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set delayed 0
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  set arrivals {}
  set branches {}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set gate [clock_gate_of $pin]
    if {$gate ne ""} { dict lappend branches $gate $arrival }
  }
  set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  set early 0
  dict for {gate values} $branches {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$median - $mean < $clock_balance_tolerance} continue
    lassign [[sta::sta_to_db_inst [get_cells $gate]] getLocation] x y
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $gate/CLK] -buffer_name clock_delay \
      -net_name clock_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr early
  }
  incr delayed $early
  if {!$early} break
}
puts [format "clock balance: %d buffers ahead of clock gates, median register arrival %.1f ps" $delayed $median]

# Port budgets count from the built tree from here on.
read_top_tree_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

repair_timing -setup

# Hold repair alone may use the kit's delay cells, which the synthesis list
# bars. Freed for every repair, they became slow slew buffers on long wires.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
check_placement -verbose
global_connect

check_supplies_connected

estimate_parasitics -placement
source flow/simd_array/report.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
