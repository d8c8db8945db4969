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
