# Bus measurements of a placed or routed top for the bus plan: where the
# stations and nodes stand, length and worst setup slack of every hop of the
# long buses, and paths through the partition

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/simd_array/constraints.tcl

read_db $::env(LAYOUT)
read_top_corners
read_top_tree_sdc $::env(SDC)

# Parasitics: the sign-off run's where they are given, else the layout's own.
# The extraction must be handed to the timer (-for_timing), or every hop is
# timed without its wire.
set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : ""}]
if {$spef_slow ne "" && $spef_fast ne ""} {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  set wires "sign-off parasitics $spef_slow $spef_fast"
} elseif {[string match *final* $::env(LAYOUT)] || [string match *route* $::env(LAYOUT)] || [string match *eco* $::env(LAYOUT)]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set wires "the layout's extraction with the kit's rules"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
puts "bus parasitics: $wires"

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tables $::env(TABLES)
file mkdir $tables

# Centre of a set of pins, in um
proc centre {pins} {
  set x 0.0
  set y 0.0
  set count 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  if {!$count} { error "bus report: no pin to place" }
  list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]
}

# Data pins of the registers under a name prefix
proc flops {prefix} {
  set escaped [string map {[ \\[ ] \\]} $prefix]
  set pins [get_pins -quiet "${escaped}*/D"]
  if {![llength $pins]} { error "bus report: no register under $prefix" }
  return $pins
}

# Worst setup slack over both corners of the paths that leave from_pins
# (register data pins or partition outputs) and end at to_pins. A hop with no
# such path is no register-to-register hop, and the report stops there.
proc hop_slack {from_pins to_pins} {
  if {[get_property [get_property [lindex $from_pins 0] instance] is_macro]} {
    set start [list -through $from_pins]
  } else {
    set start [list -from [get_cells -of_objects $from_pins]]
  }
  set paths [find_timing_paths {*}$start -to $to_pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "bus report: no timed path from [get_full_name [lindex $from_pins 0]] to [get_full_name [lindex $to_pins 0]]" }
  set slack [get_property [lindex $paths 0] slack]
  foreach path [lrange $paths 1 end] { set slack [expr {min($slack, [get_property $path slack])}] }
  return $slack
}

set hop_file [open $tables/hops.tsv w]
puts $hop_file "bus\thop\tlength_um\tslack_ps"
proc hop {bus label from_pins to_pins} {
  lassign [centre $from_pins] x1 y1
  lassign [centre $to_pins] x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set slack [hop_slack $from_pins $to_pins]
  puts [format "bus %-10s %-24s %7.1f um %8.1f ps" $bus $label $length $slack]
  puts $::hop_file [format "%s\t%s\t%.1f\t%.1f" $bus $label $length $slack]
}

# Stations and nodes
#
# Each unit is reported where its registers stand and in the placement region
# that holds them.
proc region_of {pins} {
  set group [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} { return {- -} }
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  list [$region getName] [format "%.1f %.1f %.1f %.1f" \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

set unit_file [open $tables/units.tsv w]
puts $unit_file "unit\tprefix\tregisters\tx_um\ty_um\tspread_um\tregion\tregion_box_um"
set units {
  "broadcast station 1" u_bc_hub.
  "request station 1" u_iq_hub.
  "scatter station 1" u_sc_hub.
  "broadcast station 2, east" u_bc_east.
  "request station 2, east" u_iq_east.
  "scatter station 2, east" u_sc_east.
  "broadcast station 2, west" u_bc_west.
  "request station 2, west" u_iq_west.
  "scatter station 2, west" u_sc_west.
  "pair node 0 (P0, P1)" u_red.g_pair[0].
  "pair node 1 (P2, P3)" u_red.g_pair[1].
  "pair node 2 (P4, P5)" u_red.g_pair[2].
  "pair node 3 (P6, P7)" u_red.g_pair[3].
  "station after pair node 0" u_red.g_hop[0].
  "station after pair node 1" u_red.g_hop[1].
  "station after pair node 2" u_red.g_hop[2].
  "station after pair node 3" u_red.g_hop[3].
  "quad node 0 (P0 to P3)" u_red.g_quad[0].
  "quad node 1 (P4 to P7)" u_red.g_quad[1].
  "root" u_red.u_root.
}
foreach {unit prefix} $units {
  set pins [flops $prefix]
  lassign [centre $pins] x y
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [centre [list $pin]] px py
    lappend xs $px
    lappend ys $py
  }
  set spread [format "%.1f %.1f %.1f %.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign [region_of $pins] region box
  puts [format "unit %-28s %5d registers at %6.1f %6.1f, region %s" $unit [llength $pins] $x $y $region]
  puts $unit_file [format "%s\t%s\t%d\t%.1f\t%.1f\t%s\t%s\t%s" $unit $prefix [llength $pins] $x $y $spread $region $box]
}
close $unit_file

# Station 1 in the hub to station 2 in the spine
foreach side {east west} {
  hop broadcast "hub to $side station" [flops u_bc_hub.] [flops u_bc_$side.]
  hop request "hub to $side station" [flops u_iq_hub.] [flops u_iq_$side.]
  hop scatter "$side station to hub" [flops u_sc_$side.] [flops u_sc_hub.]
}

# Station 2 to each partition, and back
for {set part 0} {$part < 8} {incr part} {
  set side [expr {$part < 3 ? "east" : "west"}]
  hop broadcast "$side station to P$part" [flops u_bc_$side.] [get_pins u_part$part/bc_*]
  hop request "$side station to P$part" [flops u_iq_$side.] [get_pins -filter "direction == input" u_part$part/io_*]
  hop scatter "P$part to $side station" [get_pins -filter "direction == output" u_part$part/io_*] [flops u_sc_$side.]
}

# Reduction tree
for {set pair 0} {$pair < 4} {incr pair} {
  foreach part [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    hop reduction "P$part to pair $pair" [get_pins u_part$part/red_*] [flops u_red.g_pair\[$pair\].]
  }
  set quad [expr {$pair / 2}]
  hop reduction "pair $pair to station $pair" [flops u_red.g_pair\[$pair\].] [flops u_red.g_hop\[$pair\].]
  hop reduction "station $pair to quad $quad" [flops u_red.g_hop\[$pair\].] [flops u_red.g_quad\[$quad\].]
}
foreach quad {0 1} {
  hop reduction "quad $quad to root" [flops u_red.g_quad\[$quad\].] [flops u_red.u_root.]
}

# Neighbor hops between partitions, both ways
for {set part 1} {$part < 8} {incr part} {
  set previous [expr {$part - 1}]
  hop neighbor "P$previous to P$part" [get_pins u_part$previous/nb_hi_out*] [get_pins u_part$part/nb_lo_in*]
  hop neighbor "P$part to P$previous" [get_pins u_part$part/nb_lo_out*] [get_pins u_part$previous/nb_hi_in*]
}
close $hop_file

# Paths through the partition
#
# A feedthrough would show in the partition's timing view as an arc from an
# input other than its clock to an output.
set through 0
set clocked 0
set edges [get_timing_edges -of_objects [get_cells u_part0]]
foreach edge $edges {
  set from [get_property $edge from_pin]
  set to [get_property $edge to_pin]
  if {[get_property $to direction] ne "output"} continue
  if {[get_property $from is_clock]} {
    incr clocked
    continue
  }
  incr through
  puts "bus feedthrough: [get_full_name $from] to [get_full_name $to]"
}
if {!$clocked} { error "bus report: the partition's timing view has no arc from its clock to an output, so its arcs were not read" }
set summary [open $tables/summary.tsv w]
puts $summary "parasitics\t$wires"
puts $summary "clock_to_output_arcs\t$clocked"
puts $summary "feedthrough_arcs\t$through"
close $summary
puts "bus feedthroughs: $through arcs from a data input to an output; $clocked from the clock to an output"
