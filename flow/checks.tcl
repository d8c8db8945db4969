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
# Each marker takes a type line, a line of its sources, an optional comment
# and its box, in that order. Sources are net:, inst:, iterm: and bterm:
# with a name, and obstruction: alone. A line in any other form, or a marker
# short of a line, stops the reading, so that no marker goes uncounted.
proc router_report {text} {
  set lines [split $text \n]
  if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
  set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
  set box_form "^\\s*bbox = \\(\\s*($number),\\s*($number)\\s*\\) - \\(\\s*($number),\\s*($number)\\s*\\) on Layer (\\S+)\$"
  set markers {}
  set marker {}
  set expected type
  set row 0
  foreach line $lines {
    incr row
    if {[regexp {^\s*violation type: *(\S.*)$} $line -> type]} {
      if {$expected ne "type"} { router_report_fault $expected $marker $row }
      set marker [dict create type [string trim $type] line $row sources {} comment ""]
      set expected sources
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> listed]} {
      if {$expected ne "sources"} { router_report_fault $expected $marker $row }
      set sources {}
      foreach source [regexp -all -inline {\S+} $listed] {
        if {$source eq "obstruction:"} {
          lappend sources [list obstruction ""]
        } elseif {[regexp {^(net|inst|iterm|bterm):(\S+)$} $source -> kind name]} {
          lappend sources [list $kind $name]
        } else {
          error "router report: line $row names a source in an unknown form: $source"
        }
      }
      dict set marker sources $sources
      set expected comment
    } elseif {[regexp {^\s*comment: ?(.*)$} $line -> comment]} {
      if {$expected ne "comment"} { router_report_fault $expected $marker $row }
      dict set marker comment $comment
      set expected box
    } elseif {[regexp $box_form $line -> x1 y1 x2 y2 layer]} {
      if {$expected ni {comment box}} { router_report_fault $expected $marker $row }
      dict set marker box [list $x1 $y1 $x2 $y2]
      dict set marker layer $layer
      lappend markers $marker
      set expected type
    } else {
      error "router report: line $row is in no form that this reading knows: $line"
    }
  }
  if {$expected ne "type"} { router_report_fault $expected $marker end }
  return $markers
}

# A line out of its place, or a marker short of a line
proc router_report_fault {expected marker row} {
  switch $expected {
    type { error "router report: line $row stands outside a marker" }
    sources { error "router report: the marker of line [dict get $marker line] has no srcs line" }
    default { error "router report: the marker of line [dict get $marker line] ends before its box" }
  }
}

# The router writes the report even when it finds nothing, so a missing file
# means that the step did not run.
proc read_router_report {report} {
  if {![file exists $report]} { error "router markers: no report $report" }
  set file [open $report]
  set text [read $file]
  close $file
  if {[catch {router_report $text} markers]} { error "$report: $markers" }
  return $markers
}

proc router_markers {report} {
  set markers [llength [read_router_report $report]]
  puts "figure router_violations $markers"
  return $markers
}

# Pin strip of the top's final stage
#
# The pins drawn out to the outline touch the notch, which the router takes
# as an obstruction, and those markers are expected. A marker that names no
# source can't be judged, and one between nets alone is a fault.
proc pin_strip_markers {report} {
  set markers [read_router_report $report]
  set notch 0
  set foreign {}
  foreach marker $markers {
    set sources [dict get $marker sources]
    if {![llength $sources]} { error "pin strip: the marker of line [dict get $marker line] in $report names no source" }
    if {"obstruction" in [lmap source $sources {lindex $source 0}]} {
      incr notch
    } else {
      lappend foreign $marker
    }
  }
  puts "pin strip: [llength $markers] markers, $notch against the notch, [llength $foreign] against other nets"
  foreach marker [lrange $foreign 0 19] {
    puts "pin strip: [dict get $marker type] of [join [lmap source [dict get $marker sources] {join $source :}]] at [dict get $marker box] on [dict get $marker layer]"
  }
  if {[llength $foreign]} { error "pin strip: [llength $foreign] of [llength $markers] markers lie against other nets" }
  return $notch
}
