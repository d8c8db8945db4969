# simd_array ECO on the routed database, on extracted wires:
#   1. the stations and reduction nodes on the partitions' bus ports are
#      clocked level with the partitions that they serve (delay buffers
#      ahead of their clock gates and registers), routed and extracted again;
#      partitions early against the partitions' mean are delayed first;
#      registers on port paths behind a delayed gate move to a copy of it
#      and are delayed towards their station, no further than half of
#      sign-off's port window past the port registers' mean;
#   2. every driver whose net breaks the slew limit, less a margin, is sized
#      up in place;
#   3. paths under the setup margin are sized in place;
#   4. output port chains under a grade's port_chain_margin are laid again;
#   5. hold is repaired at the fast corner's port reference;
# and the nets of every changed or moved cell are routed again.

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/simd_array/constraints.tcl
source flow/simd_array/regions.tcl
source flow/simd_array/edge_obstructions.tcl
source flow/simd_array/insertion.tcl

read_db $::env(ROUTED)
read_top_corners
read_top_tree_sdc $::env(SDC)

# The port references of this session's first reading, taken on the routed
# database before any extraction is loaded as the other stages take them.
# Read again on a loaded extraction, the slow corner's pick sat 50 ps before
# the one that sign-off takes, and every output port seemed to miss.
set slow_picks [port_reference_picks]
proc read_slow_sdc_again {} {
  set ::clock_tree_built 1
  port_reference_corner slow
  port_reference_keep $::slow_picks
  read_top_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
set edge_obstructions [block_partition_edges]
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Legal placement, and the wires of every net that touches a changed or
# moved cell routed again
proc route_changes {changed report} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
  global_route -start_incremental
  detailed_placement
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ni $changed && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts [format "eco: %d cells changed, %d nets routed again" [llength $changed] [dict size $touched]]

  global_route -end_incremental
  global_connect
  detailed_route -output_drc $report -verbose 1 {*}$::routing_seed
}

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(OUT)_before.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef

# Clock balance across the partitions' edges
#
# The tree stage balances the partitions against the stations and reduction
# nodes on their bus ports on estimated wires, and the routed tree does not
# keep to it: the estimate misjudges the long trunk nets, one way for the
# stations' branches and the other for the partitions', and its errors
# differ between partitions. Here, on the extracted tree, a partition early
# against the partitions' mean is delayed ahead of its clk pin, and each
# station or node is then clocked level with the middle of the partitions
# that it serves (clock pin arrival plus the view's insertion delay), which
# is what the boundary skew measures. Only delay is added, ahead of a
# partition's clk pin, of a clock gate of a station (all registers behind
# it) or of a station's own registers on a leaf net, one buffer at a time,
# each of the size that lands nearest the target. The station's launching paths
# into the hub have hundreds of ps of setup to spare, and the later capture
# gains setup on the partitions' outputs; hold is repaired further down. The
# buffers are routed and extracted at once and the balance read again, up to
# clock_balance_passes times.
set clock_balance_tolerance_ps 10.0
set held_window_share 0.5
set clock_balance_passes 3
set clock_balance_chain 6
set clock_balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set insertion [insertion_table $::env(PARTITION_LIB)]
set clock_eco_gates 0
set held_behind {}
set clock_balance_moved {}

proc partition_registers_at {part} {
  set pin [get_pins $part/clk]
  expr {[get_property $pin arrival_max_rise] + [insertion_at $::insertion [get_property $pin slew_max_rise]]}
}

# Stations and nodes on the bus ports, each with the partitions it serves
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition_master" *] {get_full_name $cell}]]
set station_parts {}
foreach part $partitions {
  set ends [concat [get_fanin -to [get_pins "$part/bc_valid $part/io_valid"] -startpoints_only -flat] \
    [get_fanout -from [get_pins "$part/red_valid $part/io_rvalid"] -endpoints_only -flat]]
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq "" || [get_property $cell ref_name] eq $partition_master} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {![regexp {^(.+)\.[^.]+$} [get_full_name $cell] -> station]} {
      error "clock balance: register [get_full_name $cell] on $part's ports is in no station"
    }
    dict set station_parts $station $part 1
  }
}
if {![dict size $station_parts]} { error "clock balance: no station on the partitions' ports" }

# Registers on the top's port paths keep their clock: sign-off holds them
# within 5% of the period of their mean arrival, which lies well before the
# partitions' registers. Ports that a sign-off mode holds constant (scan_en)
# reach only enable pins and are not counted.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set port_registers {}
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] in $clock_sources} continue
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $end lib_pin_name] ni {D SI}} continue
    set cell [get_cells -of_objects $end]
    dict set port_registers [get_full_name $cell] $cell
  }
}
foreach port [get_ports * -filter "direction == output"] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell ne ""} { dict set port_registers [get_full_name $cell] $cell }
  }
}

# their clock pins by clock
proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] {get_name $clock}]
}
set port_register_clocks {}
dict for {name cell} $port_registers {
  if {[get_property $cell ref_name] eq $partition_master} continue
  foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] {
    dict lappend port_register_clocks [clock_names $pin] $pin
  }
}

# The clock gate of the station that a register's clock passes, through
# buffers only, or "" for a register on the tree's ungated branches
proc station_gate {clock_pin station} {
  set net [get_nets -of_objects $clock_pin]
  for {set level 0} {$level < 16} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      if {[string first "$station." [get_full_name $cell]] != 0} {
        error "clock balance: [get_full_name $clock_pin] is gated by [get_full_name $cell], outside $station"
      }
      return $cell
    }
    if {![string match BUF* $master]} { return "" }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

# A station's groups: "gate NAME" with the gate's clock pin as the load, or
# "leaf NET" with the station's registers on that net as loads; each with
# the clock pins of its registers, whose mean arrival is the group's.
proc station_groups {station} {
  set groups {}
  set ::held_behind {}
  foreach cell [get_cells -quiet -filter "is_sequential" "$station.*"] {
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock] != 1} { error "clock balance: no clock pin on [get_full_name $cell]" }
    if {[dict exists $::port_registers [get_full_name $cell]]} {
      # held: the station's gate ahead of it, if any, is cloned for it before
      # that gate is delayed; a clone made in an earlier pass is no station's
      if {[catch {station_gate $clock $station} gate]} { set gate "" }
      if {$gate ne ""} { dict lappend ::held_behind [get_full_name $gate] $clock }
      continue
    }
    set gate [station_gate $clock $station]
    if {$gate ne ""} {
      set key "gate [get_full_name $gate]"
      dict set groups $key loads [get_pins [get_full_name $gate]/CLK]
    } else {
      set key "leaf [get_full_name [get_nets -of_objects $clock]]"
      dict set groups $key loads [concat [expr {[dict exists $groups $key] ? [dict get $groups $key loads] : {}}] $clock]
    }
    dict set groups $key registers [concat [expr {[dict exists $groups $key registers] ? [dict get $groups $key registers] : {}}] $clock]
  }
  if {![dict size $groups]} { error "clock balance: no registers in $station" }
  return $groups
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value]} { error "clock balance: no arrival at [get_full_name $pin]" }
    set sum [expr {$sum + $value}]
  }
  expr {$sum / [llength $pins]}
}

proc station_target {station} {
  set times [lmap part [dict keys [dict get $::station_parts $station]] {partition_registers_at $part}]
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# A clock gate of the same cell, inputs and place for the registers on port
# paths behind a gate that is about to be delayed, driving them directly
proc clone_gate {gate_name clock_pins} {
  set block [ord::get_db_block]
  set gate [sta::sta_to_db_inst [get_cells $gate_name]]
  set name clock_eco_gate[incr ::clock_eco_gates]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  if {$clone eq "NULL"} { error "clock balance: no clone of $gate_name" }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $clock_pins 0]]] getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  foreach term {CLK ENA SE} {
    set net [[$gate findITerm $term] getNet]
    if {$net eq "NULL"} { error "clock balance: $gate_name has no $term net" }
    [$clone findITerm $term] connect $net
  }
  set gated [odb::dbNet_create $block ${name}_gclk]
  $gated setSigType CLOCK
  [$clone findITerm GCLK] connect $gated
  set moved {}
  foreach pin $clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend moved [[$iterm getInst] getName]
    $iterm disconnect
    $iterm connect $gated
  }
  puts "clock balance: $name clocks [join $moved {, }] on a port path, ahead of the delay of $gate_name"
  lappend ::clock_balance_moved {*}$moved
  return $name
}

# One pass: every group early by more than the tolerance gets buffers ahead
# of its loads until it is not; returns the new buffers.
proc balance_stations {pass} {
  set added {}

  # Partitions early against the partitions' mean get delay ahead of their
  # clk pin first, since the stations' targets follow the partitions.
  set sum 0.0
  foreach part $::partitions { set sum [expr {$sum + [partition_registers_at $part]}] }
  set partition_mean [expr {$sum / [llength $::partitions]}]
  foreach part $::partitions {
    set pin [get_pins $part/clk]
    set start [partition_registers_at $part]
    set buffers [delay_to_target $pin $pin [expr {[get_property $pin arrival_max_rise] + $partition_mean - $start}] $part]
    lappend added {*}$buffers
    if {[llength $buffers]} {
      puts [format "clock balance: pass %d %s at %.1f ps, partitions' mean %.1f ps, %d buffers, now %.1f ps" \
        $pass $part $start $partition_mean [llength $buffers] [partition_registers_at $part]]
    }
  }

  dict for {station parts} $::station_parts {
    set target [station_target $station]
    dict for {key group} [station_groups $station] {
      set registers [dict get $group registers]
      set loads [dict get $group loads]
      set start [mean_arrival $registers]
      if {$target - $start > $::clock_balance_tolerance_ps && [lindex $key 0] eq "gate" &&
          [dict exists $::held_behind [lindex $key 1]]} {
        lappend added [clone_gate [lindex $key 1] [dict get $::held_behind [lindex $key 1]]]
      }
      set buffers [delay_to_target $loads $registers $target $key]
      lappend added {*}$buffers
      puts [format "clock balance: pass %d %s %s at %.1f ps, target %.1f ps, %d buffers, now %.1f ps" \
        $pass $station $key $start $target [llength $buffers] [mean_arrival $registers]]
    }
  }

  # The gate copy drives its registers without the buffers of the original
  # gate's branch, so they come early. Sign-off holds port registers within
  # 5% of the period of their mean, and the boundary limit wants them at
  # their station's target, which lies later. They are delayed towards the
  # target, but no further than half that window past the mean.
  set held_nets {}
  foreach name $::clock_balance_held {
    set pin [sta::db_to_sta_pin [[[ord::get_db_block] findInst $name] findITerm CLK]]
    dict lappend held_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $held_nets {
    set clock [clock_names [lindex $pins 0]]
    if {[llength $clock] != 1 || ![dict exists $::port_register_clocks $clock]} {
      error "clock balance: no port register on clock $clock"
    }
    set port_mean [mean_arrival [dict get $::port_register_clocks $clock]]
    set limit [expr {$port_mean + $::held_window_share * 0.05 * [get_property [get_clocks $clock] period]}]
    set target $port_mean
    if {[regexp {^(.+)\.[^.]+$} [get_full_name [get_cells -of_objects [lindex $pins 0]]] -> station] &&
        [dict exists $::station_parts $station]} {
      set target [expr {min($limit, max($port_mean, [station_target $station]))}]
    }
    set start [mean_arrival $pins]
    set buffers [delay_to_target $pins $pins $target "held $net"]
    lappend added {*}$buffers
    puts [format "clock balance: pass %d held %s at %.1f ps, port registers' mean %.1f ps, target %.1f ps, %d buffers, now %.1f ps" \
      $pass $net $start $port_mean $target [llength $buffers] [mean_arrival $pins]]
  }
  return $added
}

# Buffers ahead of the loads, one at a time, each of the size that lands
# the registers' mean nearest the target, while they are early by more than
# the tolerance; returns the new buffers.
proc delay_to_target {loads registers target key} {
  set added {}
  while {$target - [mean_arrival $registers] > $::clock_balance_tolerance_ps &&
         [llength $added] < $::clock_balance_chain} {
    set first [sta::sta_to_db_pin [lindex $loads 0]]
    if {[[[$first getInst] getMaster] getName] eq $::partition_master} {
      set box [$first getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [[$first getInst] getLocation] x y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set existing [lmap cell [get_cells -quiet clock_eco*] {get_full_name $cell}]
    insert_buffer -buffer_cell [lindex $::clock_balance_cells 0] -load_pins $loads -buffer_name clock_eco \
      -net_name clock_eco -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set new [lmap cell [get_cells -quiet clock_eco*] {
      if {[get_full_name $cell] in $existing} continue
      get_full_name $cell
    }]
    if {[llength $new] != 1} { error "clock balance: no buffer added ahead of $key" }
    set buffer [get_cells [lindex $new 0]]
    set best ""
    foreach master $::clock_balance_cells {
      replace_cell $buffer $master
      set miss [expr {abs($target - [mean_arrival $registers])}]
      if {$best eq "" || $miss < $best_miss} {
        set best $master
        set best_miss $miss
      }
    }
    replace_cell $buffer $best
    lappend added [lindex $new 0]
  }
  return $added
}

set clock_balance_cells_added {}
set clock_balance_held {}
set clock_balance_routed 0
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
  set added [balance_stations $pass]
  if {![llength $added]} break
  incr clock_balance_routed
  set_dont_touch [get_cells $added]
  join_regions "clock balance buffers" $added
  lappend clock_balance_cells_added {*}$added
  route_changes [concat $added $clock_balance_moved] $::env(OUT)_clock_drc.rpt
  lappend clock_balance_held {*}$clock_balance_moved
  set clock_balance_moved {}
  puts "clock balance: pass $pass router markers [llength [read_router_report $::env(OUT)_clock_drc.rpt]]"
  extract_parasitics -ext_model_file $rules
  write_spef $::env(OUT)_clock.spef
  read_spef $::env(OUT)_clock.spef
}
puts [format "clock balance: %d buffers, routed in %d passes" [llength $clock_balance_cells_added] $clock_balance_routed]
dict for {station parts} $station_parts {
  set target [station_target $station]
  dict for {key group} [station_groups $station] {
    puts [format "clock balance: %s %s at %.1f ps, target %.1f ps" $station $key [mean_arrival [dict get $group registers]] $target]
  }
}
foreach name $clock_balance_held {
  set pin [sta::db_to_sta_pin [[[ord::get_db_block] findInst $name] findITerm CLK]]
  puts [format "clock balance: %s on a port path at %.1f ps" [get_full_name [get_cells -of_objects $pin]] \
    [get_property $pin arrival_max_rise]]
}

# Pins over the limit less the margin, at the slow corner
#
# The pins come from the timer's text report. Each of its lines must be a
# heading, a log message or a pin over the limit, and an empty list must
# agree with the timer's worst slew slack, so that a report in another form
# stops the stage rather than giving no pins. The timer's own count of
# misses spans both corners and is not compared.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {![regexp {^\s*$|^max slew|^Pin\s|^-+$|^\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} {
      error "eco: slew report line not read: $line"
    }
  }
  set pins [lsort -unique $pins]
  if {![llength $pins] && [sta::max_slew_check_slack] < 0} { error "eco: slew report gives no pin, the timer has misses" }
  return $pins
}

# The next size of a cell's own family and threshold, at least twice its drive
proc larger_cell {master} {
  if {![regexp {^(.+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> family drive suffix flavour]} { return "" }
  foreach size {2 3 4 5 6 8 10 12 16 20 24} {
    if {$size < 2 * $drive} continue
    foreach name [list ${family}x${size}${suffix}_${flavour} ${family}x${size}_${flavour}] {
      if {[llength [get_lib_cells -quiet $name]]} { return $name }
    }
  }
  return ""
}

set target [expr {320 - $slew_margin}]
# make eco-delay-cell-test lowers the target, so that delay cells drive wires
# over it and the branch below that buffers them runs; the flow's own stage
# never sets it.
if {[info exists ::env(ECO_SLEW_TARGET)]} { set target $::env(ECO_SLEW_TARGET) }
set violators [slew_violators $target]
puts [format "eco: %d pins over %d ps before" [llength $violators] $target]

unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}]
set resized {}
foreach name $violators {
  set escaped [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $escaped]
  set port [get_ports -quiet $escaped]
  if {[llength $pin] + [llength $port] != 1} { error "eco: pin $name not found" }
  if {[llength $pin] && [get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -of_objects [get_nets -of_objects [concat $pin $port]] -filter "direction == output"]
  }
  if {![llength $driver] && [llength [get_ports -quiet -of_objects [get_nets -of_objects [concat $pin $port]] \
      -filter "direction == input"]]} {
    puts "eco: $name is driven by an input port, left for the report"
    continue
  }
  if {[llength $driver] != 1} { error "eco: no single driver for $name" }
  set inst [get_cells -of_objects $driver]
  set inst_name [get_full_name $inst]
  if {$inst_name in $resized} continue
  set master [get_property $inst ref_name]
  set bigger [larger_cell $master]

  # A delay cell comes in one drive only, so a buffer beside it takes over
  # its wire.
  if {$bigger eq "" && [string match HB* $master]} {
    set existing [lmap cell [get_cells -quiet eco_buffer*] {get_full_name $cell}]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $eco_buffer -net [get_nets -of_objects $driver] -buffer_name eco_buffer \
      -net_name eco_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set added [lmap cell [get_cells -quiet eco_buffer*] {
      if {[get_full_name $cell] in $existing} continue
      get_full_name $cell
    }]
    if {[llength $added] != 1} { error "eco: no buffer added behind $inst_name" }
    puts "eco: $inst_name ($master) drives its wire through [lindex $added 0] for $name"
    lappend resized $inst_name {*}$added
    continue
  }
  if {$bigger eq ""} {
    puts "eco: $inst_name ($master) has no larger size, left for the report"
    continue
  }
  replace_cell $inst $bigger
  puts "eco: $inst_name $master -> $bigger for $name"
  lappend resized $inst_name
}
set resized [lsort -unique $resized]
join_regions "ECO buffers" [lsearch -all -inline $resized eco_buffer*]

# Setup margin for flat timing
#
# Flat timing across both levels counts the port budgets from the mean clock
# arrival over all registers, the partitions' among them, which stood 23.8 ps
# after the top's own reference at c694c0d. A port path with 31.6 ps at the
# top read 8.6 ps there. Paths under this margin at the top are sized up
# here, in place (sizes and thresholds only, no new cells, no moves), so
# that flat timing keeps the 15 ps aimed at. The margin is eco_setup_margin
# in flow/simd_array/settings.tcl.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap}
set setup_sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "eco: setup sizing added $name, which it may not" }
  if {[dict get $masters $name] eq [[$inst getMaster] getName]} continue
  lappend resized $name
  incr setup_sized
}
if {[llength [$block getInsts]] != [dict size $masters]} { error "eco: setup sizing changed the cell count" }
set resized [lsort -unique $resized]
puts [format "eco: %d cells sized for setup under %d ps" $setup_sized $eco_setup_margin]

# Chains of output ports that miss
#
# Repair puts the last buffer of every long output chain at the notch's inner
# corner, and its net then runs down the port strip's column, whose vertical
# tracks are 64 to 78% taken (M5, M7), over what global routing allows. The
# router led the scan_out[0] net 175 um round it for 51 um apart (47.6 ps).
# An output port under port_chain_margin has its chain of single-load
# buffers taken out and laid again along an L: from the driver level to a
# column port_chain_inset west of the strip, down it to the port's row, and
# a buffer at that bend drives the short stub into the pin. The first
# buffer stands at the driver, because a partition's output pin driving the
# first 50 um of wire itself took 14 ps longer. A grade that sets no
# port_chain_margin keeps its chains.
if {[info exists port_chain_margin]} {
  proc pin_centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set chain_buffers {}
  foreach port [get_ports * -filter "direction == output"] {
    set port_name [get_full_name $port]
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack >= $port_chain_margin} continue
    set chain {}
    set net [get_nets -of_objects $port]
    while 1 {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} break
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
      if {[llength $loads] != 1} break
      lappend chain [get_full_name $cell]
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $chain] || [llength $source] != 1} continue
    lassign [pin_centre [[sta::sta_to_db_pin $source] getBBox]] x0 y0
    lassign [pin_centre [[$block findBTerm $port_name] getBBox]] x1 y1
    set column [expr {$x1 - $port_chain_inset}]
    remove_buffers {*}$chain
    set level [expr {abs($column - $x0)}]
    set length [expr {$level + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $port_chain_step))}]
    for {set k 0} {$k <= $count} {incr k} {
      set along [expr {$length * $k / $count}]
      if {$along <= $level} {
        set location [list [expr {$x0 + ($column > $x0 ? $along : -$along)}] $y0]
      } else {
        set location [list $column [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $level)}]]
      }
      set existing [lmap cell [get_cells -quiet port_chain*] {get_full_name $cell}]
      insert_buffer -buffer_cell $port_chain_buffer -net [get_nets -of_objects $port] -buffer_name port_chain \
        -net_name port_chain -location $location
      foreach cell [get_cells -quiet port_chain*] {
        if {[get_full_name $cell] ni $existing} { lappend chain_buffers [get_full_name $cell] }
      }
    }
    puts [format "eco: %s at %.1f ps, %d buffers laid again as %d" $port_name $slack [llength $chain] [expr {$count + 1}]]
  }
  lappend resized {*}$chain_buffers
  join_regions "port chains" $chain_buffers
}

# Hold at the fast corner's port reference
#
# Sign-off times each corner in a session of its own, so its fast-corner
# port budgets count from the register nearest the fast corner's mean
# arrival, while the stages pick the reference at the slow corner. In one
# 1 GHz build the two stood 30 ps apart, and five scan inputs into u_part3
# that the stages had met missed hold at sign-off by up to 19 ps. Hold is
# repaired here against the fast corner's reference, with no cell moved
# and the clock tree left as it is, and the slow references of the start
# then come back. Its margin is half the route stage's, so that paths which
# that stage already holds are left alone: at the full margin it padded 31
# paths on the 900 MHz top that sign-off's own reference did not touch,
# and one of its delay cells drove a D pin 8 ps over the slew limit.
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [[$inst getMaster] getName] }
set ::clock_tree_built 1
port_reference_corner fast
read_top_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}] -skip_cell_moves -skip_placing_again -skip_last_gasp
set_dont_use [get_lib_cells $hold_cells]
read_slow_sdc_again
set hold_changed {}
set hold_added 0
set hold_sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr hold_added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr hold_sized
  } else {
    continue
  }
  lappend hold_changed $name
}
puts [format "eco: %d hold cells added and %d sized at the fast corner's port reference" $hold_added $hold_sized]

set resized [lsort -unique [concat $resized $hold_changed]]

route_changes $resized $::env(OUT)_drc.rpt
router_markers $::env(OUT)_drc.rpt
check_supplies_connected

unblock_partition_edges $edge_obstructions
write_db $::env(OUT).odb
write_def $::env(OUT).def

extract_parasitics -ext_model_file $rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
puts [format "eco: %d pins over %d ps after" [llength [slew_violators $target]] $target]
set_max_transition 320 [current_design]
source flow/simd_array/report.tcl
