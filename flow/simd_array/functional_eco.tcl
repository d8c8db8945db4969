# simd_array functional ECO on the routed top: the patched synthesis's
# changed registers and their fan-in cones (scripts/eco_cones.py) are copied
# into the database, dead gates are swept, and the new cells are scanned,
# placed beside their logic with every start cell locked, clocked from the
# existing tree and routed incrementally.

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/simd_array/constraints.tcl
source flow/simd_array/regions.tcl
source flow/scan_swap.tcl
source flow/scan_stitch.tcl
source flow/simd_array/eco_settings.tcl

read_db $::env(START)
read_top_corners
read_top_tree_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(CONES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start state
set start_location {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_location [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Registers by name
#
# The database escapes the brackets of a register's name, and synthesis
# ends it with its register kind, which a change of reset or enable can
# alter. Registers are matched on the name without that ending.
proc register_key {name} {
  regsub {\$_\w+_$} [string map {\\[ [ \\] ]} $name] {}
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set key [register_key [$inst getName]]
  if {[dict exists $registers $key]} { error "eco: two registers named $key" }
  dict set registers $key $inst
}

proc find_register {name} {
  set key [register_key $name]
  if {![dict exists $::registers $key]} { error "eco: no register $name in the database" }
  dict get $::registers $key
}

# Nets of the routed netlist
#
# The cones read nets of the routed netlist that carry the same logic, each
# given with its equals (the same signal behind buffers). A pin takes the
# first of them until the new cell is placed, and then the one whose driver
# is nearest.
proc find_routed_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

proc routed_net {name} {
  set net [find_routed_net $name]
  if {$net eq "NULL"} { error "eco: no net $name in the database" }
  return $net
}

# New nets
set new_nets {}
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set db_name eco_[regsub -all {[^A-Za-z0-9_]} [string trimleft $name \\] _]
    set net [odb::dbNet_create [ord::get_db_block] $db_name]
    if {$net eq "NULL"} { error "eco: net $db_name exists" }
    dict set ::new_nets $name $net
  }
  dict get $::new_nets $name
}

# Pins to routed nets are chosen again after placement; clock pins are
# joined then. Both are kept by name, since the scan swap rebuilds flops.
set choices {}
set clock_pins {}
proc attach {inst pin reference} {
  lassign $reference kind names
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  switch $kind {
    new { $iterm connect [new_net [lindex $names 0]] }
    old {
      $iterm connect [routed_net [lindex $names 0]]
      if {[llength $names] > 1} { lappend ::choices [list [$inst getName] $pin $names] }
    }
    clock { lappend ::clock_pins [list [$inst getName] $pin $names] }
    default { error "eco: reference of kind $kind" }
  }
}

# Copied cones and new registers
set added_cells {}
set new_insts {}
foreach entry [concat $eco_logic $eco_registers] {
  lassign $entry name master connections
  set is_register [expr {[lsearch -exact -index 0 $eco_registers $name] >= 0}]
  set db_name [expr {$is_register ? [string map {[ \\[ ] \\]} $name] : "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"}]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create $block $lib_master $db_name]
  if {$inst eq "NULL"} { error "eco: cell $db_name exists" }
  dict for {pin reference} $connections { attach $inst $pin $reference }
  lappend added_cells $db_name
  lappend new_insts $inst
  if {$is_register && [$lib_master isSequential]} { dict set registers [register_key $db_name] $inst }
}

# Changed registers move to their new cones
set released {}
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set inst [find_register $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} { lappend released $old }
  attach $inst $pin $reference
}
puts [format "eco: %d cells copied or added, %d register pins moved to new cones" [llength $added_cells] [llength $eco_reconnect]]

# Dead gates
#
# A gate whose outputs reach no pin and no port is removed, and its
# drivers are looked at again, so that the old cones go with every repair
# buffer on them. Registers, clock gates and partitions stay.
set removed_cells {}
set lost_pins [lmap net $released { $net getName }]
set pending $lost_pins
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set read 0
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set out [$iterm getNet]
      if {[llength [$out getBTerms]] || [llength [$out getITerms]] > 1} { set read 1 }
    }
    if {$read} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      set in [$iterm getNet]
      if {$in eq "NULL" || [$in getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
      lappend inputs [$in getName]
    }
    lappend removed_cells [$driver getName]
    lappend lost_pins {*}$inputs
    odb::dbInst_destroy $driver
    lappend pending {*}$inputs
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts [format "eco: %d dead cells removed" [llength $removed_cells]]

# Scan flops
#
# The new flops become scan flops as in the base flow. scan_swap joins SE to
# the scan_en port; each new flop takes the SE net of the nearest start
# flop instead, after placement.
set swapped [scan_swap scan_en]
set new_flops {}
foreach name $added_cells {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
if {$swapped != [llength $new_flops]} { error "eco: $swapped flops swapped, [llength $new_flops] new" }
set new_insts [lmap name $added_cells { $block findInst $name }]

# Placement
#
# Each new cell starts at the mean place of the start cells on its nets,
# and cells joined only to new cells at the mean of those, and all of them
# join the hub's region. Fill is taken out of the hub, every start cell is
# locked, and the new cells are legalised.
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set hub [$block findGroup hub]
if {$hub eq "NULL"} { error "eco: no hub region" }
set places {}
foreach round {1 2 3 4} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $start_location [$cell getName]]} {
          lassign [cell_center $cell] x y
        } elseif {[dict exists $places [$cell getName]]} {
          lassign [dict get $places [$cell getName]] x y
        } else continue
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

set hub_box [lindex [[$hub getRegion] getBoundaries] 0]
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} { error "eco: [$inst getName] is joined to nothing placed" }
  lassign [dict get $places [$inst getName]] x y
  set x [expr {min(max($x, [$hub_box xMin]), [$hub_box xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$hub_box yMin]), [$hub_box yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $hub addInst $inst
}

# Clock and scan enable pins
#
# A new flop under an existing clock gate joins the leaf net of that gate's
# tree whose nearest sink is nearest to it; a new clock gate joins the core
# clock's leaf net the same way. The gate's own flops hang on its output.
proc tree_leaves {net} {
  set leaves {}
  set stack [list $net]
  set seen {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CLKBUF)} [$master getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend stack $out }
      } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

proc nearest_leaf {leaves inst} {
  lassign [cell_center $inst] x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[$sink isPlaced] == 0} continue
      lassign [cell_center $sink] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "eco: no clock leaf for [$inst getName]" }
  return $best
}

foreach entry $clock_pins {
  lassign $entry inst_name pin source
  lassign $source kind name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  switch $kind {
    gate {
      set gate [$block findInst $name]
      if {$gate eq "NULL"} { error "eco: no clock gate $name" }
      set root [[$gate findITerm GCLK] getNet]
    }
    port {
      set root [[$block findBTerm $name] getNet]
    }
    default { error "eco: clock pin [$inst getName]/[[$iterm getMTerm] getName] on a $kind" }
  }
  if {$root eq "NULL"} { error "eco: clock source $source of [$inst getName] has no net" }
  # A new clock gate's own flops hang on its output
  set driver [lindex [lmap each [$root getITerms] { expr {[$each isOutputSignal] ? [$each getInst] : [continue]} }] 0]
  if {$driver ne "" && $driver in $new_insts} {
    set net $root
  } else {
    set net [nearest_leaf [tree_leaves $root] $inst]
  }
  $iterm connect $net
  puts "eco: [$inst getName] clocked from [$net getName]"
}

set clock_cells {}

# A new clock gate drives its flops through a clock buffer, as every gate
# of the tree does: 32 flop clock pins on the gate itself would break the
# clock slew limit.
foreach inst $new_insts {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [cell_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $eco_clock_buffer -net [get_nets [$gated getName]] -buffer_name eco_clkbuf \
    -net_name eco_clknet -location $location]
  set buffer [$block findInst [get_full_name $buffer]]
  $hub addInst $buffer
  lappend clock_cells [$buffer getName]
  lappend new_insts $buffer
  lappend added_cells [$buffer getName]
  puts "eco: [$inst getName] drives [llength $xs] clock pins through [$buffer getName]"
}

# Routed nets nearest to each new cell
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [cell_center [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco: net [$net getName] has no driver"
}
set moved_choices 0
foreach entry $choices {
  lassign $entry inst_name pin names
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [cell_center [$iterm getInst]] x y
  set best ""
  foreach name $names {
    # an equal that the sweep removed is no longer a choice
    set net [find_routed_net $name]
    if {$net eq "NULL"} continue
    lassign [driver_center $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
    incr moved_choices
  }
}
puts "eco: $moved_choices pins moved to a nearer equal net"

set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} { lappend start_flops $inst }
}
proc nearest_flop {inst flops} {
  lassign [cell_center $inst] x y
  set best ""
  foreach flop $flops {
    lassign [cell_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}
foreach flop $new_flops {
  set se [$flop findITerm SE]
  $se disconnect
  $se connect [[[nearest_flop $flop $start_flops] findITerm SE] getNet]
}
foreach inst $new_insts {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set source [[$se getNet] getName]
  if {$source ne "scan_en"} continue
  $se disconnect
  $se connect [[[nearest_flop $inst $start_flops] findITerm SE] getNet]
}

# Scan chains
#
# Each chain is traced from its scan_in port. The new flops of one clock
# net are cut into runs of at most eco_scan_run flops, and each run joins a
# chain of the same clock that has no run yet where there is one, before the
# start flop nearest to it, so that no chain grows past scan_chain_limit: the net that fed that flop's SI
# feeds the run's first flop, and the run's last flop feeds it.
proc chain_next {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend stack [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chain_of {}
set chain_length {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set flops [chain_next [$bterm getNet]]
  set length 0
  while {[llength $flops] == 1} {
    set flop [lindex $flops 0]
    if {[dict exists $chain_of [$flop getName]]} { error "eco: chain $index meets [$flop getName] twice" }
    dict set chain_of [$flop getName] $index
    incr length
    set flops [chain_next [[$flop findITerm QN] getNet]]
  }
  if {[llength $flops] > 1} { error "eco: chain $index forks" }
  dict set chain_length $index $length
}

set groups {}
foreach flop $new_flops { dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop }
set used {}
dict for {clock_net flops} $groups {
  set root [scan_clock_root [$block findNet $clock_net]]
  set order [lsort -command {apply {{a b} {
    lassign [cell_center $a] ax ay
    lassign [cell_center $b] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $flops]
  set runs [expr {([llength $order] + $eco_scan_run - 1) / $eco_scan_run}]
  for {set run 0} {$run < $runs} {incr run} {
    set first [expr {$run * [llength $order] / $runs}]
    set last [expr {($run + 1) * [llength $order] / $runs - 1}]
    set members [lrange $order $first $last]

    # a chain that has no run yet comes first; the one fabric chain takes all of its runs
    set fresh {}
    set targets {}
    foreach flop $start_flops {
      if {![dict exists $chain_of [$flop getName]]} continue
      set chain [dict get $chain_of [$flop getName]]
      if {[dict get $chain_length $chain] + [llength $members] > $scan_chain_limit} continue
      if {[scan_clock_root [[$flop findITerm CLK] getNet]] ne $root} continue
      lappend targets $flop
      if {$chain ni $used} { lappend fresh $flop }
    }
    if {[llength $fresh]} { set targets $fresh }
    set target [nearest_flop [lindex $members 0] $targets]
    if {$target eq ""} { error "eco: no chain of $root has room for [llength $members] flops" }
    set chain [dict get $chain_of [$target getName]]
    lappend used $chain

    set si [$target findITerm SI]
    set feed [$si getNet]
    $si disconnect
    foreach flop $members {
      [$flop findITerm SI] connect $feed
      set feed [[$flop findITerm QN] getNet]
      if {$feed eq "NULL"} { error "eco: [$flop getName] drives nothing" }
    }
    $si connect $feed
    dict incr chain_length $chain [llength $members]
    puts "eco: [llength $members] flops of $clock_net join chain $chain before [$target getName], now [dict get $chain_length $chain] flops"
  }
}

# Repair of the new paths
#
# The copied cones come from synthesis unbuffered, and new flops under the
# count's gate and buffer are clocked later than their chain neighbours.
# Every start cell is dont_touch, and every net without a new cell on it,
# so repair sizes, swaps threshold and buffers only new cells and their
# nets; no cell is moved. Repair on the placement's estimates had buffered
# long start nets and slowed paths of the release by up to 240 ps.
# Hold repair alone may use the delay cells, as in the base flow.
proc start_cell {inst} { dict exists $::start_location [$inst getName] }
foreach inst [$block getInsts] {
  if {[start_cell $inst]} { $inst setDoNotTouch 1 }
}
set open_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set open_nets [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $open_nets [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap buffer} -skip_gate_cloning -copy_registers off
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -copy_registers off
set_dont_use [get_lib_cells $hold_cells]
set repaired 0
set is_new {}
foreach inst $new_insts { dict set is_new [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {[start_cell $inst] || [dict exists $is_new [$inst getName]]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  $hub addInst $inst
  lappend new_insts $inst
  lappend added_cells [$inst getName]
  incr repaired
}
puts "eco: $repaired cells added by repair"

# Legal placement
#
# Fill is taken out of the hub, every start cell is locked, and the new
# cells are legalised. Fill goes back by name where no new cell stands.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [cell_center $inst] x y
  if {$x < [$hub_box xMin] || $x > [$hub_box xMax] || $y < [$hub_box yMin] || $y > [$hub_box yMax]} continue
  lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}

set is_new {}
foreach inst $new_insts { dict set is_new [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} continue
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Fill back where no new cell stands, and new fill in the rest
set boxes [lmap inst $new_insts {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set refilled 0
set removed_fill {}
foreach entry $fill {
  lassign $entry name master location orient
  set lib_master [[ord::get_db] findMaster $master]
  lassign $location x y
  set right [expr {$x + [$lib_master getWidth]}]
  set top [expr {$y + [$lib_master getHeight]}]
  set covered 0
  foreach box $boxes {
    lassign $box left bottom box_right box_top
    if {$x < $box_right && $right > $left && $y < $box_top && $top > $bottom} { set covered 1; break }
  }
  if {$covered} {
    lappend removed_fill $name
    continue
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr refilled
}
filler_placement -prefix ECO_FILLER_ $fill_cells
puts [format "eco: %d fill cells of the hub put back, %d under new cells" $refilled [expr {[llength $fill] - $refilled}]]
check_placement -verbose

# Routing
#
# Every net with a new pin, a lost pin or a new cell is routed again; the
# rest keep their wires.
global_route -start_incremental
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
foreach name $lost_pins {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco: %d nets routed again" [dict size $touched]]
global_route -end_incremental
global_connect
detailed_route -output_drc $::env(OUT)_drc.rpt -verbose 1 {*}$routing_seed
router_markers $::env(OUT)_drc.rpt
check_supplies_connected

foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}

# Records for the sign-off configuration and the run record
set out [open $::env(OUT)_changes.txt w]
puts $out "estimate $eco_estimate"
foreach name [lsort $added_cells] {
  set master [[$block findInst $name] getMaster]
  set kind [expr {[$master isSequential] || [string match ICG* [$master getName]] || $name in $clock_cells ? "clock" : "added"}]
  puts $out "$kind $name"
}
foreach name [lsort $removed_cells] { puts $out "removed $name" }
foreach name [lsort $removed_fill] { puts $out "fill $name" }
foreach name [lsort [dict keys $touched]] { puts $out "rerouted $name" }
close $out
puts [format "eco: %d cells added, %d removed, %d fill cells under new cells, %d nets rerouted, estimate %d" \
  [llength $added_cells] [llength $removed_cells] [llength $removed_fill] [dict size $touched] $eco_estimate]

write_db $::env(OUT).odb
write_def $::env(OUT).def

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
source flow/simd_array/report.tcl
