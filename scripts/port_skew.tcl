# Clock skew across the partition boundary of the top's final layout, at the
# slow corner: the top's clock arrival at each partition's clk pin plus the
# partition's insertion delay from its timing view, against the top's
# registers on the other side (stations, reduction nodes) and against the
# neighbor partitions, held to the specification's limit, which the
# partition's fast view sets.
#
# Environment: DEF, LEFS, LIBS, PARTITION_LIB, SDC, and SPEF when the top has
# been extracted.

proc fail {text} {
  puts "FAIL port-skew boundary: $text"
  exit 1
}

foreach name {DEF LEFS LIBS PARTITION_LIB SDC} {
  if {![info exists ::env($name)]} { fail "no $name given" }
}
foreach file [concat $::env(DEF) $::env(LEFS) $::env(LIBS) $::env(PARTITION_LIB) $::env(SDC)] {
  if {![file exists $file]} { fail "no file $file" }
}

# Insertion delay: the partition view's max_clock_tree_path on clk, rise,
# at the slew that the top gives the pin (linear between table points)
source flow/simd_array/insertion.tcl
if {[catch {insertion_table $::env(PARTITION_LIB)} table]} { fail $table }

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib [concat $::env(LIBS) $::env(PARTITION_LIB)] { read_liberty $lib }
read_def $::env(DEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "parasitics: $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, the top has no extracted SPEF yet"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} { fail "no clock arrival at [get_full_name $pin]" }
  return $value
}

# partitions: arrival at clk and the internal insertion
set partitions {}
foreach inst [get_cells -filter "ref_name == lane_pair" *] {
  lappend partitions [get_full_name $inst]
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} { fail "found [llength $partitions] partitions, not 8" }
foreach part $partitions {
  set pin [get_pins $part/clk]
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || ![string is double $slew]} { fail "no clock slew at $part/clk" }
  set insertion [insertion_at $table $slew]
  set pin_arrival [arrival $pin]
  dict set inside $part [expr {$pin_arrival + $insertion}]
  puts [format "%s clk arrival %.1f ps, slew %.1f ps, insertion %.1f ps, registers at %.1f ps" $part $pin_arrival $slew \
    $insertion [dict get $inside $part]]
}

# neighbor hops between adjacent partitions
set worst_hop 0
for {set p 0} {$p < 7} {incr p} {
  set a [lindex $partitions $p]
  set b [lindex $partitions $p+1]
  set hop [expr {[dict get $inside $b] - [dict get $inside $a]}]
  puts [format "hop %s -> %s skew %.1f ps" $a $b $hop]
  if {abs($hop) > abs($worst_hop)} { set worst_hop $hop }
}

# Top registers that launch into a partition's broadcast and I/O inputs or
# capture its reduction outputs: the skew is capture less launch arrival.
proc top_registers {pins direction} {
  if {$direction eq "in"} {
    set ends [get_fanin -to $pins -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $pins -endpoints_only -flat]
  }
  set clocks {}
  foreach end $ends {
    set inst [get_cells -of_objects $end]
    if {$inst eq "" || [get_property $inst ref_name] eq "lane_pair"} continue
    # A station's clock gate takes io_rvalid as its enable. Its clock pin lies
    # ahead of the station's registers by design, and the gating check times
    # that path, so the gate is no register of the boundary.
    if {[string match ICG* [get_property $inst ref_name]]} continue
    set clock [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock ne ""} { lappend clocks $clock }
  }
  return $clocks
}

set worst_station 0
foreach part $partitions {
  set registers_at [dict get $inside $part]
  set worst 0
  set count 0
  foreach clock [top_registers [get_pins "$part/bc_valid $part/io_valid"] in] {
    set skew [expr {$registers_at - [arrival $clock]}]
    incr count
    if {abs($skew) > abs($worst)} { set worst $skew }
  }
  foreach clock [top_registers [get_pins "$part/red_valid $part/io_rvalid"] out] {
    set skew [expr {[arrival $clock] - $registers_at}]
    incr count
    if {abs($skew) > abs($worst)} { set worst $skew }
  }
  if {$count == 0} { fail "no top register found on $part's bus ports" }
  puts [format "%s station paths %d, worst skew %.1f ps" $part $count $worst]
  if {abs($worst) > abs($worst_station)} { set worst_station $worst }
}

puts [format "FIGURE boundary_neighbor_skew_ps %.1f" $worst_hop]
puts [format "FIGURE boundary_station_skew_ps %.1f" $worst_station]

# Either sign counts: a late capture costs hold, an early one setup.
# The limit comes from the partition's fast view (scripts/boundary_skew_limit.py).
set limit $::env(SKEW_LIMIT_PS)
set over {}
if {abs($worst_hop) > $limit} { lappend over [format "neighbor hop %.1f ps" $worst_hop] }
if {abs($worst_station) > $limit} { lappend over [format "station path %.1f ps" $worst_station] }
if {[llength $over]} { fail "[join $over {, }] over the specification's $limit ps" }
puts "PASS port-skew boundary: neighbor hops and station paths within the specification's $limit ps"
