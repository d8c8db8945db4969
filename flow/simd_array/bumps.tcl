# Bump map of the top as sign-off's [power] sources: a row of VDD and VSS
# bumps over every SRAM column of the partitions, then each rail on its own
# 50 um grid wherever a grid bump keeps the bump pitch. Each bump's pad is
# given by its footprint on the M9 straps.

source flow/simd_array/settings.tcl
source flow/simd_array/check_bumps.tcl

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

# Straps of a net that run past y, nearest to x first, within reach of x
proc straps_near {net_name x y reach} {
  set found {}
  foreach strap [dict get $::straps $net_name] {
    lassign $strap center low high
    if {$y < $low + 1.0 || $y > $high - 1.0} continue
    set distance [expr {abs($center - $x)}]
    if {$distance <= $reach} { lappend found [list $distance $center] }
  }
  lmap strap [lsort -real -index 0 $found] {lindex $strap 1}
}

# A bump stands centred on the nearest M9 strap of its net, and its pad feeds
# every strap of that net under it. The pad is given as points along those
# straps, since M9 is thin and one point a bump crowds the current into it.
# A bump that would stand closer than the bump pitch to one already placed,
# of either net, is left out, so the SRAM columns are placed first and the
# grids fill in around them.
set bumps {}
set sources {VDD {} VSS {}}
proc add_bump {net_name x y pad {reach ""}} {
  if {$reach eq ""} {
    set centers [lrange [straps_near $net_name $x $y [expr {$pad / 2}]] 0 0]
  } else {
    set centers [straps_near $net_name $x $y $reach]
  }
  set bump ""
  foreach center $centers {
    set bump [list $net_name [format %.3f $center] [format %.3f $y] $pad]
    foreach placed $::bumps {
      if {[bump_pair_fault $placed $bump $::bump_min_pitch $::bump_min_gap] ne ""} {
        set bump ""
        break
      }
    }
    if {$bump ne ""} break
  }
  if {$bump eq ""} { return 0 }
  lappend ::bumps $bump
  set center [lindex $bump 1]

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
  return 1
}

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

# Each column takes a bump on every row of the two grids that its pads reach,
# so the column's bumps stand on the grids' rows, 25 um apart and VDD and VSS
# in turn. A bump may stand on any strap of its net over the column, since the
# nearest one can be within the pitch of the next column's bump.
set die [$block getDieArea]
set pitch $bump_pitch
set grid_offsets [dict create VDD [expr {$pitch / 2}] VSS $pitch]
set columns 0
set column_bumps 0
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
    set low [um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]]
    set high [um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    set center [um [expr {([[lindex $boxes 0] xMin] + [[lindex $boxes 0] xMax]) / 2}]]
    set half_width [um [expr {([[lindex $boxes 0] xMax] - [[lindex $boxes 0] xMin]) / 2}]]
    dict for {net_name offset} $grid_offsets {
      for {set y $offset} {$y < [um [$die yMax]]} {set y [expr {$y + $pitch}]} {
        if {$y + $sram_bump_pad / 2.0 <= $low || $y - $sram_bump_pad / 2.0 >= $high} continue
        incr column_bumps [add_bump $net_name $center $y $sram_bump_pad $half_width]
      }
    }
    incr columns
  }
}

# 50 um grids, VSS offset by half a pitch in both directions. A grid point in
# the notch has no strap under it and is dropped.
set grid_bumps 0
set grid_dropped 0
dict for {net_name offset} $grid_offsets {
  for {set x $offset} {$x < [um [$die xMax]]} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y < [um [$die yMax]]} {set y [expr {$y + $pitch}]} {
      if {![llength [straps_near $net_name $x $y [expr {$bump_pad / 2}]]]} continue
      if {[add_bump $net_name $x $y $bump_pad]} { incr grid_bumps } else { incr grid_dropped }
    }
  }
}

if {![report_bump_map bumps $bumps $bump_min_pitch $bump_min_gap]} { error "bumps: the map breaks the bump spacing" }

set table [open $::env(TABLE) w]
foreach bump $bumps { puts $table [join $bump " "] }
close $table

set nets {}
foreach bump $bumps { dict incr nets [lindex $bump 0] }
set out [open $::env(OUT) w]
puts $out "# Bump map, generated by flow/simd_array/bumps.tcl (make top-bumps) from the"
puts $out "# top's grid and the partition's SRAM columns; its settings are in"
puts $out "# flow/simd_array/settings.tcl. [dict get $nets VDD] VDD and [dict get $nets VSS] VSS bumps:\
  $column_bumps of [format %g $sram_bump_pad] um over the"
puts $out "# $columns SRAM columns and $grid_bumps of [format %g $bump_pad] um on the [format %g $bump_pitch] um grids, every two\
  at least [format %g $bump_min_pitch] um"
puts $out "# apart ($grid_dropped grid sites left out). Each bump is given by its pad's"
puts $out "# footprint, points [format %g $bump_point_step] um apart along the M9 straps of its net under the pad."
puts $out "#"
puts $out "#   net, x and y of the centre (um), pad (um)"
foreach bump $bumps {
  lassign $bump net_name x y pad
  puts $out [format "#   %s %8.3f %8.3f %4g" $net_name $x $y $pad]
}
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set points [lmap point [dict get $sources $net_name] {
    lassign $point layer x y
    format {["%s", %s, %s]} $layer $x $y
  }]
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $out
puts [format "bumps: %d SRAM columns with %d bumps, %d grid bumps and %d grid sites left out, VDD %d and VSS %d points in all" \
  $columns $column_bumps $grid_bumps $grid_dropped [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
