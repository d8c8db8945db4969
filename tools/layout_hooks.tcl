# Layout steps that use laypnr's own commands. The stage scripts in flow/
# source this file through LAYOUT_HOOKS (tools.mk) and call only these procs,
# so another layout tool needs only its own version of this file.

# Seeds of the placer and the router
#
# Both equal laypnr's defaults. They are stated so that a build does not rest
# on a default that another version may change; every global placement and
# detailed route of the flow, and the routes of the repair, take them.
set placement_seed {-random_seed 1}
set routing_seed {-or_seed 0}

# Trial changes, taken back after they are measured
proc trial_begin {} {
  begin_trial
}

proc trial_undo {} {
  end_trial -undo
}

# Repair on extracted wires: each round extracts, repairs, routes its edits
# and is kept only if it gains. An empty setup margin keeps the default.
# Design margins go to the design repair of slews and loads, and an exact
# extraction prices every net rather than those that decide timing and a
# sample.
proc repair_extracted {rules setup_margin hold_margin route_args {design_margins {}} {exact 0}} {
  set extract [list -ext_model_file $rules]
  if {$exact} { lappend extract -exact }
  set options [list -extract_args $extract -hold_margin $hold_margin -route_args [concat $route_args $::routing_seed]]
  if {$setup_margin ne ""} { lappend options -setup_margin $setup_margin }
  if {[llength $design_margins]} {
    lassign $design_margins slew load
    lappend options -design_args [list -slew_margin $slew -cap_margin $load]
  }
  repair_routed_timing {*}$options
}

# Opens, shorts and dangling wires of the routed database
proc wiring_check {} {
  check_wiring
}

# Port budgets from one corner's clock arrivals
#
# The constraints take the reference register for port budgets from the
# helper that sign-off gives them, which with several corners loaded picks
# the register nearest the mean arrival at all of them at once. Sign-off reads
# one corner a session, so its reference sits nearer the slow corner's mean,
# where setup binds. After this call, each time the helper is sourced its
# pick is made at the named corner alone.
proc port_reference_corner {corner} {
  set ::port_reference_corner $corner
  unset -nocomplain ::port_reference_kept
  if {[lsearch -exact [trace info execution source] {leave port_reference_install}] < 0} {
    trace add execution source leave port_reference_install
  }
}

# A stage that reads the constraints again can keep earlier picks: after
# port_reference_keep with the list of clocks and register clock pins that
# port_reference_picks gave, each clock named takes that pin again.
# port_reference_corner drops the list.
proc port_reference_picks {} {
  array get ::port_reference_taken
}

proc port_reference_keep {picks} {
  set ::port_reference_kept $picks
}

proc port_reference_install {command code result op} {
  if {![string match */signoff/sdc.tcl [lindex $command end]]} return
  if {[info commands ::clock_arrival::sinks] eq ""} { error "port budgets: the helper has no clock_arrival::sinks" }
  proc ::at_mean_arrival {clock} {
    if {[info exists ::port_reference_kept] && [dict exists $::port_reference_kept $clock]} {
      set pin [dict get $::port_reference_kept $clock]
      puts "port budgets: $clock from [get_full_name $pin], kept"
      return [list -clock $clock -reference_pin $pin]
    }
    set found [::clock_arrival::sinks $clock]
    if {![dict size $found]} { return [list -clock $clock] }
    set corner $::port_reference_corner
    if {![dict exists $found $corner]} { error "port budgets: no arrivals of $clock at corner $corner" }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts [format "port budgets: %s from %s, %.1f ps from the mean at %s" $clock [lindex $reference 1] \
      [lindex $reference 0] $corner]
    set ::port_reference_taken($clock) [lindex $reference 2]
    list -clock $clock -reference_pin [lindex $reference 2]
  }
}
