# simd_array floorplan: L outline, partition sites, hub and spine regions, pins, ties, scan swap

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/scan_swap.tcl
source flow/simd_array/constraints.tcl

read_kit_lefs
read_lef $::env(PARTITION_LEF)
read_kit_timing
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(NETLIST)
link_design simd_array
read_top_sdc $::env(SDC)

set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Outline
#
# The partition's abstract sets the grid: six sites across the top row, the
# bottom row only in the left half, the spine between the rows. The lower
# right quarter is the controller tile's, so the die is an L-shaped polygon
# with its notch there.
set partition [[ord::get_db] findMaster $partition_master]
set part_width [um [$partition getWidth]]
set part_height [um [$partition getHeight]]
set column_pitch [expr {$part_width + $partition_channel}]
proc column_x {column} { expr {$::edge_margin + $column * $::column_pitch} }

set die_width [expr {2 * $edge_margin + 6 * $part_width + 5 * $partition_channel}]
set spine_bottom [expr {$edge_margin + $part_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_height [expr {$spine_top + $part_height + $edge_margin}]
set notch_x [expr {[column_x 2] + $part_width + $edge_margin}]

# The notch's top edge stands half a row below the spine's first row. A rail
# that lies on the outline itself is trimmed off by the grid, which would cut
# that row's taps and cells off the ground net.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} { set row_height [um [$site getHeight]] }
}
set notch_y [expr {$spine_bottom - $row_height / 2}]

set outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, notch from x %.3f and below y %.3f, partitions %.3f x %.3f um" \
  $die_width $die_height $notch_x $notch_y $part_width $part_height]

# Partition sites
#
# The chain runs P0 to P5 from right to left along the top row, then P6 and P7
# left to right in the bottom row, and the hub takes the third bottom site at
# the inner corner. The top row is mirrored left to right (MY, DEF FN) and the
# bottom row top to bottom (MX, DEF FS), so every south edge with its bus pins
# faces the spine.
set sites {0 {5 top} 1 {4 top} 2 {3 top} 3 {2 top} 4 {1 top} 5 {0 top} 6 {0 bottom} 7 {1 bottom}}
set hub_column 2
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {![regexp {(\d+)$} [$inst getName] -> number] || ![dict exists $sites $number]} {
    error "floorplan: no site for [$inst getName]"
  }
  dict set partitions $number $inst
}
if {[dict size $partitions] != 8} { error "floorplan: expected 8 partitions, found [dict size $partitions]" }

set part_center {}
dict for {number inst} $partitions {
  lassign [dict get $sites $number] column row
  if {$row eq "top"} {
    set y $spine_top
    set orient MY
  } else {
    set y $edge_margin
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list [column_x $column] $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict set part_center $number [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Scan swap, ahead of the regions, which would lose the rebuilt flops
scan_swap scan_en

# Ties
#
# Every partition reads its number and chain-end flags from tie cells of its
# own, so no constant net runs across the die.
proc tie_kind {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    switch -glob -- [[[$iterm getInst] getMaster] getName] {
      TIEHI* { return hi }
      TIELO* { return lo }
    }
  }
  return ""
}

set shared_ties {}
set tie_masters [dict create hi [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] lo [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]]
dict for {number inst} $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set kind [tie_kind $net]
    if {$kind eq ""} continue
    set name "[$inst getName]_tie_$kind"
    set local [$block findNet ${name}_net]
    if {$local eq "NULL"} {
      set local [odb::dbNet_create $block ${name}_net]
      set tie [odb::dbInst_create $block [dict get $tie_masters $kind] $name]
      [$tie findITerm [expr {$kind eq "hi" ? "H" : "L"}]] connect $local
    }
    $iterm disconnect
    $iterm connect $local
    dict set shared_ties [$net getName] $net
  }
}
# A constant output (axi_bready) gets its own tie in place of the buffer that
# synthesis put between the shared tie and the port. The tie is named without
# the port's bit brackets, because the parasitics escape them and the timer
# then cannot match the tie's pin (axi_araddr_0_tie_lo, not axi_araddr[0]_tie_lo).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set source [[$buffer findITerm A] getNet]
    set kind [tie_kind $source]
    if {$kind eq ""} continue
    odb::dbInst_destroy $buffer
    set tie_name "[string map {[ _ ] {}} [$bterm getName]]_tie_$kind"
    set tie [odb::dbInst_create $block [dict get $tie_masters $kind] $tie_name]
    [$tie findITerm [expr {$kind eq "hi" ? "H" : "L"}]] connect $net
    dict set shared_ties [$source getName] $source
  }
}

foreach net [dict values $shared_ties] {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

# Regions
#
# Stations sit in the spine and the reduction nodes in the channels, where
# the bus plan puts them, and the rest of the top's logic in the hub. A region
# holds a unit's registers and clock gates (by name) and the logic that feeds
# nothing else; other cells may still enter it.
proc prefixed {name prefixes} {
  set name [string map {\\ ""} $name]
  foreach prefix $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} { return 1 }
  }
  return 0
}

proc only_feeds {inst members} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      if {![dict exists $members [[$load getInst] getName]]} { return 0 }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

proc region {name box prefixes} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[prefixed [$inst getName] $prefixes]} { dict set members [$inst getName] $inst }
  }
  if {![dict size $members]} { error "floorplan: region $name matches no cell" }

  # fan-in that feeds only the region
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict values $members] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set source_name [$source getName]
          if {[dict exists $members $source_name] || ![string match _*_ $source_name]} continue
          if {[[$source getMaster] isBlock] || ![only_feeds $source $members]} continue
          dict set members $source_name $source
          set grown 1
        }
      }
    }
  }

  lassign $box x1 y1 x2 y2
  set db_region [odb::dbRegion_create $block $name]
  $db_region setRegionType INCLUSIVE
  odb::dbBox_create $db_region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $db_region $name]
  set area 0.0
  foreach inst [dict values $members] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "floorplan: region %s (%.1f %.1f %.1f %.1f) holds %d cells, %.0f%% of its area" \
    $name $x1 $y1 $x2 $y2 [dict size $members] [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}

proc mean_center {numbers} {
  set sum 0.0
  foreach number $numbers { set sum [expr {$sum + [dict get $::part_center $number]}] }
  expr {$sum / [llength $numbers]}
}
proc spine_box {center span} {
  set half [expr {$span / 2}]
  list [expr {max(0.0, $center - $half)}] $::spine_bottom [expr {min($::die_width, $center + $half)}] $::spine_top
}

# The channel between two neighbors of a row, from the spine up (top row) or
# down (bottom row) by depth.
proc channel_box {left right depth} {
  set left_box [[dict get $::partitions $left] getBBox]
  set right_box [[dict get $::partitions $right] getBBox]
  set x1 [um [$left_box xMax]]
  set x2 [um [$right_box xMin]]
  if {[lindex [dict get $::sites $left] 1] eq "top"} {
    return [list $x1 $::spine_top $x2 [expr {$::spine_top + $depth}]]
  }
  list $x1 [expr {$::spine_bottom - $depth}] $x2 $::spine_bottom
}

# Station 2 of every bus stands in the spine at the middle of the partitions
# that it drives: east for P0 to P2, west for P3 to P7.
region stations_east [spine_box [mean_center {0 1 2}] $station_span] {u_bc_east. u_iq_east. u_sc_east.}
region stations_west [spine_box [mean_center {3 4 5 6 7}] $station_span] {u_bc_west. u_iq_west. u_sc_west.}

# Pair nodes in the channel between their partitions, the P0 to P3 quad with
# the (P2,P3) pair at the inner corner, the P4 to P7 quad between P7 and the hub.
# The station after pair node 0 halves its hop to the corner from the P1, P2
# channel; the other stations stand with their quad node.
region reduction_p0_p1 [channel_box 1 0 $node_depth] {u_red.g_pair[0].}
region reduction_p1_p2 [channel_box 2 1 $node_depth] {u_red.g_hop[0].}
region reduction_corner [channel_box 3 2 $node_depth] {u_red.g_pair[1]. u_red.g_hop[1]. u_red.g_quad[0].}
region reduction_p4_p5 [channel_box 5 4 $node_depth] {u_red.g_pair[2].}
region reduction_p6_p7 [channel_box 6 7 $node_depth] {u_red.g_pair[3].}
set hub_x [column_x $hub_column]
set p7_edge [um [[[dict get $partitions 7] getBBox] xMax]]
region reduction_p7_hub [list $p7_edge [expr {$spine_bottom - $node_depth}] $hub_x $spine_bottom] \
  {u_red.g_hop[2]. u_red.g_hop[3]. u_red.g_quad[1].}

region hub [list $hub_x 0 $notch_x $notch_y] {u_issue. u_io. u_ahb. u_cross. u_ctrl. u_reset. u_bc_hub. u_iq_hub. u_sc_hub. u_red.u_root. u_red.u_result u_red.res_}

# Pins
#
# Every port faces the controller tile across the notch.
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return -1
}
proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set bus [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend names {*}[lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $bus]
  }
  return $names
}

# Nearest track of a layer at or beyond a position, going the given way
proc on_track {layer value way} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set steps [expr {(double([dbu $value]) - $origin) / $step}]
  set steps [expr {$way > 0 ? ceil($steps) : floor($steps)}]
  um [expr {$origin + int($steps) * $step}]
}

# Lays the ports one slot apart along an edge, taking the layers in turn. Each
# pin is 0.2 um deep and stands port_setback into the die from the edge at
# fixed, on the side given by inward (+1 or -1). The router takes the notch as
# an obstruction, and a pin that touches it breaks the short and end-of-line
# rules against it, which no wire can mend.
proc lay_pins {names layers axis start step fixed inward} {
  set slot 0
  set way [expr {$step > 0 ? 1 : -1}]
  set depth 0.2
  set inside [expr {$fixed + $inward * ($::port_setback + $depth / 2)}]
  foreach name $names {
    set layer [lindex $layers [expr {$slot % [llength $layers]}]]
    set width [um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    set along [on_track $layer [expr {$start + $slot * $step}] $way]
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $along $inside] -pin_size [list $width $depth]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $inside $along] -pin_size [list $depth $width]
    }
    incr slot
  }
  return [expr {$start + $slot * $step}]
}

# All ports stand on the hub's east edge, downwards from the inner corner:
# clocks, resets and the scan enable, the op link, the result, AHB and scan
# chains, then AXI. Ports on the arm's south edge drew the hub's wires round
# the corner, where global routing asked for ten times the tracks there were.
set control_ports [port_list {clk rst_n hclk hresetn axi_aresetn scan_en op_valid op_ready op_data* op_scalar* res_* ahb_* scan_in* scan_out*}]
set axi_ports [lmap name [port_list {axi_aw* axi_w* axi_b* axi_ar* axi_r*}] {
  if {$name in $control_ports} continue
  set name
}]
set hub_end [lay_pins [concat $control_ports $axi_ports] $hub_pin_layers y [expr {$notch_y - 0.5}] -$hub_step $notch_x -1]
if {$hub_end < 0.5} { error "floorplan: the ports run past the hub's east edge" }

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no pin" }
  incr placed
}
puts [format "floorplan: %d pins over %.1f um of the hub's east edge" $placed [expr {$notch_y - $hub_end}]]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_macros_legal $partition_master
check_supplies_connected

write_db $::env(OUT).odb
write_def $::env(OUT).def
