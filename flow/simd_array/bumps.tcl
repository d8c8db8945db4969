# Bump map of the top as sign-off's [power] sources: each rail on its own
# 50 um grid, and a row of VDD and VSS bumps over every SRAM column of the
# partitions. Each bump's pad is given by its footprint on the M9 straps.

source flow/simd_array/settings.tcl

read_db $::env(GRID)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# M9 straps by net: x of the centre, low and high y
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  if {![llength [dict get $straps $net_name]]} { error "bumps: no M9 strap on $net_name" }
}

proc nearest_strap {net_name x y} {
  set best ""
  foreach strap [dict get $::straps $net_name] {
    lassign $strap center low high
    if {$y < $low + 1.0 || $y > $high - 1.0} continue
    set distance [expr {abs($center - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $center] }
  }
  if {$best eq ""} { return "" }
  lindex $best 1
}

# A bump stands centred on the nearest M9 strap of its net, and its pad feeds
# every strap of that net under it. The pad is given as points along those
# straps, since M9 is thin and one point a bump crowds the current into it.
# The bumps over the SRAM columns alternate VDD and VSS 10.8 um apart, so
# their pads are smaller.
set sources {VDD {} VSS {}}
proc add_bump {net_name x y pad} {
  set center [nearest_strap $net_name $x $y]
  if {$center eq ""} return
  set half [expr {$pad / 2.0}]
  foreach strap [dict get $::straps $net_name] {
    lassign $strap strap_x low high
    if {abs($strap_x - $center) > $half} continue
    for {set along [expr {-$half}]} {$along <= $half + 1e-6} {set along [expr {$along + $::bump_point_step}]} {
      set point_y [expr {$y + $along}]
      if {$point_y < $low + 0.5 || $point_y > $high - 0.5} continue
      set point [list M9 [format %.3f $strap_x] [format %.3f $point_y]]
      if {$point ni [dict get $::sources $net_name]} { dict lappend ::sources $net_name $point }
    }
  }
}

# 50 um grids, VSS offset by half a pitch in both directions. A grid point in
# the notch has no strap under it and is dropped.
set die [$block getDieArea]
set pitch $bump_pitch
foreach net_name {VDD VSS} offset [list [expr {$pitch / 2}] $pitch] {
  for {set x $offset} {$x < [um [$die xMax]]} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y < [um [$die yMax]]} {set y [expr {$y + $pitch}]} {
      add_bump $net_name $x $y $bump_pad
    }
  }
}
set grid_count [expr {[llength [dict get $sources VDD]] + [llength [dict get $sources VSS]]}]

# SRAM columns, from the partition's own placement, in the top's frame
set sram_lines {}
set definition [open $::env(PARTITION_DEF)]
foreach line [split [read $definition] \n] {
  if {[regexp {^\s*-\s+(\S+)\s+(fakeram\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
    lappend sram_lines [list $name $master $x $y]
  }
}
close $definition
if {![llength $sram_lines]} { error "bumps: no SRAM in $::env(PARTITION_DEF)" }

set columns 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set transform [$inst getTransform]
  set by_x {}
  foreach sram $sram_lines {
    lassign $sram name master x y
    set macro [[ord::get_db] findMaster $master]
    set box [odb::Rect]
    $box init $x $y [expr {$x + [$macro getWidth]}] [expr {$y + [$macro getHeight]}]
    $transform apply $box
    dict lappend by_x [$box xMin] $box
  }
  dict for {x boxes} $by_x {
    set low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set center [um [expr {([[lindex $boxes 0] xMin] + [[lindex $boxes 0] xMax]) / 2}]]
    set step [expr {(double($high) - $low) / $dbu / $sram_bumps}]
    for {set k 0} {$k < $sram_bumps} {incr k} {
      add_bump [expr {$k % 2 ? "VSS" : "VDD"}] $center [expr {[um $low] + ($k + 0.5) * $step}] $sram_bump_pad
    }
    incr columns
  }
}

set out [open $::env(OUT) w]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set points [lmap point [dict get $sources $net_name] {
    lassign $point layer x y
    format {["%s", %s, %s]} $layer $x $y
  }]
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $out
puts [format "bumps: %d points on the 50 um grids, %d SRAM columns, VDD %d and VSS %d points in all" $grid_count $columns \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
