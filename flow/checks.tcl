# Checks that stop a stage: illegal macros, open supplies, unconstrained endpoints

proc check_macros_legal {master_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $master_name} {
      puts "macro check: $name is an unexpected macro"
      incr faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro check: $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro check: $name lies outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro check: $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  if {$faults} { error "macro check: $faults faults" }
  puts "macro check: [expr {[llength $boxes] / 2}] macros inside the core, fixed, apart"
}

proc check_supplies_connected {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        if {$open < 20} { puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        incr open
      }
    }
  }
  if {$open} { error "supply check: $open supply pins are open" }
  puts "supply check: every supply pin is on its net"
}

proc check_grid {} {
  foreach net {VDD VSS} { check_power_grid -net $net }
}

# An endpoint that no constrained path reaches has no setup slack at all;
# registers loaded from a tie cell hold a constant and are left out.
proc tied_off {endpoint} {
  foreach net [get_nets -quiet -of_objects $endpoint] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
  }
  return 0
}

proc check_constrained {} {
  set open {}
  foreach endpoint [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $endpoint slack_max]
    if {($slack eq "INF" || $slack > 1e20) && ![tied_off $endpoint]} { lappend open [get_full_name $endpoint] }
  }
  if {[llength $open]} {
    foreach name [lrange $open 0 19] { puts "constraint check: $name is unconstrained" }
    error "constraint check: [llength $open] unconstrained endpoints"
  }
  puts "constraint check: every endpoint is constrained"
}

# Markers in a detailed router's report
#
# The router writes the report even when it finds nothing, so a missing file
# means that the step did not run. Each marker opens with its type line, and
# a report with text but no such line is in a form that this count can't read.
proc router_markers {report} {
  if {![file exists $report]} { error "router markers: no report $report" }
  set file [open $report]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {!$markers && [string trim $text] ne ""} { error "router markers: $report has no marker that this count can read" }
  puts "figure router_violations $markers"
  return $markers
}
