# Holds the placed lane_pair and the flow's settings to the floorplan and scan
# targets of the specification. Run by openroad on the floorplan and placed
# DEF files (FLOORPLAN_DEF, PLACED_DEF); exits 1 on any miss.

source flow/lane_pair/settings.tcl

set target_utilization 0.54
set utilization_tolerance 0.01
set placed_utilization_limit 0.62
set target_channel 8.0
set channel_fill_limit 0.30
set target_chains 8
set target_chain_length 600
set top_layer M5
set neighbor_reach 10.0
set sram_master fakeram7_128x64
set target_sram_gap 0.768

set failures 0
proc result {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

foreach lef $::env(LEFS) { read_lef $lef }
set db [ord::get_db]

# Floorplan utilization: cells (scan flops included) and SRAMs over the core,
# from the floorplan's DEF, before placement adds buffers.
proc def_utilization {path} {
  set text [read [set file [open $path]]]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  set area 0.0
  # Plain string search: a lazy regular expression over a DEF of this size takes hours.
  set first [string first "\nCOMPONENTS " $text]
  set last [string first "\nEND COMPONENTS" $text $first]
  set masters [dict create]
  foreach line [split [string range $text $first $last] "\n"] {
    if {[scan $line " - %s %s" name master] == 2} {
      dict incr masters $master
    }
  }
  dict for {master count} $masters {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL" || [string match TAPCELL* $master]} continue
    set area [expr {$area + $count * double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  }
  expr {$area / (double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu)}
}

set floorplan_utilization [def_utilization $::env(FLOORPLAN_DEF)]
result [expr {abs($floorplan_utilization - $target_utilization) <= $utilization_tolerance}] utilization/floorplan \
  [format "%.1f%% of the core, target %.0f%%" [expr {100 * $floorplan_utilization}] [expr {100 * $target_utilization}]]
result [expr {$utilization == $target_utilization}] settings/utilization "flow setting $utilization"

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
result [expr {$placed_utilization <= $placed_utilization_limit}] utilization/placed \
  [format "%.1f%% of the core with taps and repair, at most %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $placed_utilization_limit}]]

# SRAM columns: the even lane's against the west edge, the odd lane's against
# the east edge, both reaching the north edge, pins (the master's west edge)
# turned inwards.
set columns {even {} odd {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  switch -glob -- [$inst getName] {
    u_lane_even* { dict lappend columns even $inst }
    u_lane_odd* { dict lappend columns odd $inst }
    default { result 0 macros/lane "[$inst getName] belongs to neither lane" }
  }
}
foreach lane {even odd} orient {MY R0} {
  set srams [dict get $columns $lane]
  result [expr {[llength $srams] == 2}] macros/$lane/count "[llength $srams] SRAMs in the $lane lane's column"
  if {[llength $srams] != 2} continue
  set boxes [lmap inst $srams {$inst getBBox}]
  set xs [lsort -unique [lmap box $boxes {$box xMin}]]
  set ys [lsort -integer [lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set edge [expr {$lane eq "even" ? [$core xMin] : [$core xMax] - [[lindex $boxes 0] getDX]}]
  result [expr {[llength $xs] == 1 && [lindex $xs 0] == $edge}] macros/$lane/edge \
    "column at x = [um [lindex $xs 0]] um, [expr {$lane eq "even" ? "west" : "east"}] edge at [um $edge] um"
  set gap [um [expr {[lindex $ys 1] - [lindex $ys 0] - [[lindex $boxes 0] getDY]}]]
  result [expr {$top == [$core yMax] && abs($gap - $target_sram_gap) < 0.0005}] macros/$lane/stack \
    "two SRAMs stacked up to the north edge, $gap um apart"
  foreach inst $srams {
    result [expr {[$inst getOrient] eq $orient}] macros/$lane/orientation \
      "[$inst getName] is [$inst getOrient], pins inwards need $orient"
  }

  # Keep-out on the pin side: a blockage of the channel's width over the
  # column, and room left in it for the SRAM inputs' hold buffers.
  set inner [expr {$lane eq "even" ? [[lindex $boxes 0] xMax] : [[lindex $boxes 0] xMin]}]
  set bottom [lindex $ys 0]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set reach [expr {$lane eq "even" ? [$box xMax] - $inner : $inner - [$box xMin]}]
    set against [expr {$lane eq "even" ? [$box xMin] <= $inner : [$box xMax] >= $inner}]
    if {$against && [um $reach] >= $target_channel && [$box yMin] <= $bottom && [$box yMax] >= $top} { set covered 1 }
  }
  result $covered keepout/$lane/channel "blockage of $target_channel um along the pin edge"
  set taken 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set depth [expr {$lane eq "even" ? $x - $inner : $inner - $x}]
    if {$y > $bottom && $depth > 0 && [um $depth] < $target_channel} {
      set taken [expr {$taken + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set share [expr {$taken / ($target_channel * [um [expr {$top - $bottom}]])}]
  result [expr {$share <= $channel_fill_limit}] keepout/$lane/fill \
    [format "cells take %.0f%% of the channel, at most %.0f%%" [expr {100 * $share}] [expr {100 * $channel_fill_limit}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach sram_box $boxes {
      if {[$box xMin] < [$sram_box xMax] && [$sram_box xMin] < [$box xMax] && [$box yMin] < [$sram_box yMax] && [$sram_box yMin] < [$box yMax]} {
        result 0 keepout/$lane/rows "row [$row getName] runs under an SRAM"
      }
    }
  }
}
result [expr {$sram_channel >= $target_channel}] settings/channel "flow setting $sram_channel um"

# Pins: bus pins on the south edge, neighbor pins on the west (lo) and east
# (hi) edges near the south edge, the clock in the middle of the south edge.
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch -glob -- $name {
    nb_lo_* { set ok [expr {$x < 0.5 && $y <= $neighbor_reach}] }
    nb_hi_* { set ok [expr {$x > $width - 0.5 && $y <= $neighbor_reach}] }
    clk { set ok [expr {$y < 0.5 && abs($x - $width / 2) <= 1.0}] }
    default { set ok [expr {$y < 0.5}] }
  }
  set top_level [[$db getTech] findLayer $top_layer]
  if {[[[$db getTech] findLayer $layer] getRoutingLevel] > [$top_level getRoutingLevel]} { set ok 0 }
  if {!$ok} { lappend misplaced "$name at ($x, $y) on $layer" }
}
result [expr {[llength $misplaced] == 0}] pins/sides "[llength $misplaced] pins off their edge: [lrange $misplaced 0 5]"

# Layers: signal routing and the supply stay at or below M5.
regexp {M(\d+)-M(\d+)} $signal_layers -> low high
result [expr {"M$high" eq $top_layer}] settings/routing_layers "signal routing $signal_layers"
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
set high_supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend high_supply [$net getName]/[$layer getName] }
    }
  }
}
result [expr {[llength $high_supply] == 0}] layers/supply "supply wires above $top_layer: [lsort -unique $high_supply]"

# Scan chains: traced from scan_in through SI and QN to scan_out, and through
# the buffers and inverters that repair puts on the way
proc is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# Input pins behind a net, through repeaters: {inst pin} pairs
proc loads_behind {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

proc ports_behind {net} {
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[ports_behind [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set inst [driver_of $net]
    if {$inst eq ""} { return "" }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set flops [lmap inst [$block getInsts] { if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue; set inst }]
set plain [lmap inst $flops { if {[string match SDFH* [[$inst getMaster] getName]]} continue; $inst getName }]
result [expr {[llength $plain] == 0}] scan/swap "[llength $flops] flops, [llength $plain] without scan: [lrange $plain 0 4]"

set chained {}
set chains 0
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  incr chains
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set next ""
    foreach load [loads_behind $net] {
      if {[lindex $load 1] eq "SI"} { set next [lindex $load 0] }
    }
    if {$next eq "" || [lsearch -exact $chain $next] >= 0} break
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  set end_reached [expr {$net ne "NULL" && "scan_out\[$k\]" in [ports_behind $net]}]
  set clocks [lsort -unique [lmap inst $chain {clock_root [[$inst findITerm CLK] getNet]}]]
  result [expr {[llength $chain] > 0 && [llength $chain] <= $target_chain_length}] scan/chain$k/length "[llength $chain] flops"
  result $end_reached scan/chain$k/output "ends at scan_out\[$k\]"
  result [expr {[llength $clocks] == 1 && [lindex $clocks 0] ne ""}] scan/chain$k/clock "clocks $clocks"
  result [expr {[llength $chain] == 0 || ![string match *stage1* [[lindex $chain end] getName]]}] scan/chain$k/last "last flop is no synchronizer first stage"
  lappend chained {*}$chain
}
result [expr {$chains == $target_chains && $scan_chains == $target_chains}] scan/chains "$chains chains, flow setting $scan_chains"
result [expr {$scan_chain_limit <= $target_chain_length}] settings/chain_length "flow setting $scan_chain_limit"
result [expr {[llength $chained] == [llength $flops] && [llength [lsort -unique $chained]] == [llength $chained]}] scan/coverage \
  "[llength [lsort -unique $chained]] of [llength $flops] flops in a chain"

# scan_en reaches every SE pin through a buffer tree
set enable [$block findBTerm scan_en]
set loads 0
set direct 0
if {$enable ne "NULL"} {
  foreach load [loads_behind [$enable getNet]] {
    if {[lindex $load 1] eq "SE" && [string match SDFH* [[[lindex $load 0] getMaster] getName]]} { incr loads }
  }
  set direct [llength [[$enable getNet] getITerms]]
}
result [expr {$loads >= [llength $flops]}] scan/enable "scan_en reaches $loads SE pins"
result [expr {$direct > 0 && $direct <= 64}] scan/enable_tree "the scan_en pin drives $direct loads directly"

puts "floorplan check: $failures failures"
if {$failures} { exit 1 }
