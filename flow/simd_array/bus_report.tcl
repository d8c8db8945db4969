# Bus measurements of a placed or routed top: length and worst setup slack of
# every hop of the long buses, for the bus plan; a routed top is extracted

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/simd_array/constraints.tcl

read_db $::env(LAYOUT)
read_top_corners
read_top_tree_sdc $::env(SDC)
if {[string match *final* $::env(LAYOUT)] || [string match *route* $::env(LAYOUT)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Centre of a set of pins (instance pins or register D pins), in um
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
  list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]
}

proc worst {pins} {
  set slack 1e30
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $slack} { set slack $value }
  }
  return $slack
}

proc hop {bus from_pins to_pins slack_pins label} {
  lassign [centre $from_pins] x1 y1
  lassign [centre $to_pins] x2 y2
  set slack [worst $slack_pins]
  puts [format "bus %-10s %-24s %7.1f um %8.1f ps" $bus $label [expr {abs($x2 - $x1) + abs($y2 - $y1)}] $slack]
}

proc flops {prefix} {
  set escaped [string map {[ \\[ ] \\]} $prefix]
  get_pins -quiet "${escaped}*/D"
}

# station 1 in the hub to station 2 in the spine
foreach side {east west} {
  hop broadcast [flops u_bc_hub.] [flops u_bc_$side.] [flops u_bc_$side.] "hub to $side station"
  hop request [flops u_iq_hub.] [flops u_iq_$side.] [flops u_iq_$side.] "hub to $side station"
  hop scatter [flops u_sc_$side.] [flops u_sc_hub.] [flops u_sc_hub.] "$side station to hub"
}

# station 2 to each partition, and back
for {set part 0} {$part < 8} {incr part} {
  set side [expr {$part < 3 ? "east" : "west"}]
  hop broadcast [flops u_bc_$side.] [get_pins u_part$part/bc_*] [get_pins u_part$part/bc_*] "$side station to P$part"
  hop request [flops u_iq_$side.] [get_pins u_part$part/io_*] [get_pins -filter "direction == input" u_part$part/io_*] "$side station to P$part"
  hop scatter [get_pins u_part$part/io_rdata*] [flops u_sc_$side.] [get_pins u_part$part/io_rdata*] "P$part to $side station"
}

# reduction tree
for {set pair 0} {$pair < 4} {incr pair} {
  foreach part [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    hop reduction [get_pins u_part$part/red_*] [flops u_red.g_pair\[$pair\].] [get_pins u_part$part/red_*] "P$part to pair $pair"
  }
  set quad [expr {$pair / 2}]
  hop reduction [flops u_red.g_pair\[$pair\].] [flops u_red.g_hop\[$pair\].] [flops u_red.g_hop\[$pair\].] "pair $pair to station $pair"
  hop reduction [flops u_red.g_hop\[$pair\].] [flops u_red.g_quad\[$quad\].] [flops u_red.g_quad\[$quad\].] "station $pair to quad $quad"
}
hop reduction [flops u_red.g_quad\[0\].] [flops u_red.u_root.] [flops u_red.u_root.] "quads to root"

# neighbor hops between partitions
for {set part 1} {$part < 8} {incr part} {
  set previous [expr {$part - 1}]
  hop neighbor [get_pins u_part$previous/nb_hi_out*] [get_pins u_part$part/nb_lo_in*] \
    [concat [get_pins u_part$previous/nb_hi_out*] [get_pins u_part$part/nb_lo_in*]] "P$previous to P$part"
}
