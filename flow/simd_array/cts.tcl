# simd_array clock tree: core and fabric trees, then timing repair at both corners

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/simd_array/constraints.tcl
source flow/simd_array/insertion.tcl
source flow/simd_array/regions.tcl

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

# Branch balance
#
# The tree builder counts each partition's clock pin with the insertion delay
# of its slow view, and the partitions' registers came out level with the
# ungated registers of the top. The registers behind the clock gates, which
# are most of the top, came out about 35 ps later than both, so the stations
# and nodes were late against the partitions. Each group of registers that is
# early against the median by more than the tolerance gets a buffer ahead of
# it, one a pass, until none is: a gate's registers at the gate, the ungated
# registers of a leaf on a buffer of their own. A partition counts with its
# registers (clock pin arrival plus the view's max_clock_tree_path at the
# pin's slew) and is held to the stations and nodes on its bus ports.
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

# A new buffer goes where the load's driver stands: a partition's clock pin
# lies inside its outline, and a buffer put there was legalized far away.
proc driver_location {pin} {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Top registers on the partitions' bus ports (stations and reduction nodes)
set insertion [insertion_table $::env(PARTITION_LIB)]
set partitions [get_cells -filter "ref_name == $partition_master" *]
set port_registers {}
set own_registers {}
foreach part $partitions {
  set name [get_full_name $part]
  set ends [concat [get_fanin -to [get_pins "$name/bc_valid $name/io_valid"] -startpoints_only -flat] \
    [get_fanout -from [get_pins "$name/red_valid $name/io_rvalid"] -endpoints_only -flat]]
  foreach end $ends {
    set cell [get_cells -of_objects $end]
    if {$cell eq "" || [get_property $cell ref_name] eq $partition_master} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock ne ""} {
      dict set port_registers [get_full_name $clock] $clock
      dict set own_registers $name [get_full_name $clock] $clock
    }
  }
}

set delayed {partition 0 gate 0 leaf 0}
for {set pass 0} {$pass < 12} {incr pass} {
  estimate_parasitics -placement
  set arrivals {}
  set branches {}
  set loads {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$master eq $partition_master} {
      set branch "partition [get_full_name $cell]"
      set arrival [expr {$arrival + [insertion_at $insertion [get_property $pin slew_max_rise]]}]
      dict set loads $branch $pin
    } else {
      lappend arrivals $arrival
      set gate [clock_gate_of $pin]
      if {$gate ne ""} {
        set branch "gate $gate"
        dict set loads $branch [get_pins $gate/CLK]
      } else {
        set branch "leaf [get_full_name [get_nets -of_objects $pin]]"
        dict lappend loads $branch $pin
      }
    }
    dict lappend branches $branch $arrival
  }
  set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  set station_arrivals [lmap clock [dict values $port_registers] {get_property $clock arrival_max_rise}]
  set station_median [lindex [lsort -real $station_arrivals] [expr {[llength $station_arrivals] / 2}]]
  set early 0
  set delay_buffers {}
  dict for {branch values} $branches {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {[lindex $branch 0] eq "partition"} {
      # With partition_balance_reference own, a partition is held to the
      # middle of the arrivals at the stations and nodes on its own ports,
      # since the boundary skew takes the worst of them either way; else to
      # the median over all stations and nodes.
      set reference $station_median
      if {$partition_balance_reference eq "own"} {
        set own [lmap clock [dict values [dict get $own_registers [lindex $branch 1]]] {get_property $clock arrival_max_rise}]
        set reference [expr {([tcl::mathfunc::min {*}$own] + [tcl::mathfunc::max {*}$own]) / 2.0}]
      }
      if {$reference - $mean < $partition_balance_tolerance} continue
    } elseif {$median - $mean < $clock_balance_tolerance} continue
    set load [dict get $loads $branch]
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $load -buffer_name clock_delay -net_name clock_delay \
      -location [driver_location [lindex $load 0]]
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $load 0]] -filter "direction == output"]]
    if {![string match clock_delay* [get_full_name $buffer]]} { error "clock balance: no delay buffer ahead of $branch" }
    lappend delay_buffers [get_full_name $buffer]
    dict incr delayed [lindex $branch 0]
    incr early
  }
  if {!$early} break
  join_regions "clock delay buffers" $delay_buffers
  detailed_placement
}

# Repairs keep the delay buffers as they are.
set_dont_touch [get_cells clock_delay*]
estimate_parasitics -placement
puts [format "clock balance: delay buffers ahead of partitions %d, gates %d, leaves %d" \
  [dict get $delayed partition] [dict get $delayed gate] [dict get $delayed leaf]]
puts [format "clock balance: median register arrival %.1f ps, %.1f ps at the stations and nodes" $median $station_median]
foreach part $partitions {
  set pin [get_pins [get_full_name $part]/clk]
  puts [format "clock balance: %s registers at %.1f ps" [get_full_name $part] \
    [expr {[get_property $pin arrival_max_rise] + [insertion_at $insertion [get_property $pin slew_max_rise]]}]]
}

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
