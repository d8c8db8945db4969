# Spacing check of a bump map: every two bumps at least the bump pitch apart,
# centre to centre, and their square pads at least the pad gap apart.
#
# Sourced by the bump step, which checks its own map, or run on a table of
# bumps (net, x, y and pad in um, one a line) as
#   tclsh flow/simd_array/check_bumps.tcl TABLE

proc bump_pair_fault {bump_a bump_b pitch gap} {
  lassign $bump_a net_a x_a y_a pad_a
  lassign $bump_b net_b x_b y_b pad_b
  set distance [expr {hypot($x_a - $x_b, $y_a - $y_b)}]
  set pad_gap [expr {max(abs($x_a - $x_b), abs($y_a - $y_b)) - ($pad_a + $pad_b) / 2.0}]
  if {$distance >= $pitch - 1e-6 && $pad_gap >= $gap - 1e-6} { return "" }
  set kind [expr {$pad_gap < 0 ? "pads overlap" : "too close"}]
  format "%s: %s (%.3f, %.3f) pad %g and %s (%.3f, %.3f) pad %g, %.2f um apart, pads %.2f um apart" \
    $kind $net_a $x_a $y_a $pad_a $net_b $x_b $y_b $pad_b $distance $pad_gap
}

proc bump_map_faults {bumps pitch gap} {
  set faults {}
  set count [llength $bumps]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set fault [bump_pair_fault [lindex $bumps $i] [lindex $bumps $j] $pitch $gap]
      if {$fault ne ""} { lappend faults $fault }
    }
  }
  return $faults
}

proc report_bump_map {name bumps pitch gap} {
  set faults [bump_map_faults $bumps $pitch $gap]
  foreach fault $faults { puts "FAIL bump-spacing $name: $fault" }
  set nets {}
  foreach bump $bumps { dict incr nets [lindex $bump 0] }
  set counts [join [lmap {net count} $nets {format "%s %d" $net $count}] ", "]
  if {[llength $faults]} {
    puts [format "FAIL bump-spacing %s: %d pairs of bumps closer than %g um or with pads closer than %g um (%s)" \
      $name [llength $faults] $pitch $gap $counts]
    return 0
  }
  puts [format "PASS bump-spacing %s: %d bumps (%s), every two at least %g um apart with pads at least %g um apart" \
    $name [llength $bumps] $counts $pitch $gap]
  return 1
}

if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
  if {[llength $::argv] != 1} {
    puts stderr "usage: tclsh flow/simd_array/check_bumps.tcl TABLE"
    exit 2
  }
  source flow/simd_array/settings.tcl
  set table [lindex $::argv 0]
  if {[catch {open $table} source]} {
    puts "FAIL bump-spacing: cannot read $table"
    exit 1
  }
  set bumps {}
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 4 || [lindex $line 0] ni {VDD VSS}} {
      puts "FAIL bump-spacing: $table: not a bump: $line"
      exit 1
    }
    lappend bumps $line
  }
  close $source
  if {![llength $bumps]} {
    puts "FAIL bump-spacing: $table holds no bump"
    exit 1
  }
  exit [expr {[report_bump_map $table $bumps $bump_min_pitch $bump_min_gap] ? 0 : 1}]
}
