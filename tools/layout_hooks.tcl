# Layout steps that use laypnr's own commands. The stage scripts in flow/
# source this file through LAYOUT_HOOKS (tools.mk) and call only these procs,
# so another layout tool needs only its own version of this file.

# Trial changes, taken back after they are measured
proc trial_begin {} {
  begin_trial
}

proc trial_undo {} {
  end_trial -undo
}

# Repair on extracted wires: each round extracts, repairs, routes its edits
# and is kept only if it gains. An empty setup margin keeps the default.
proc repair_extracted {rules setup_margin hold_margin route_args} {
  set options [list -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin -route_args $route_args]
  if {$setup_margin ne ""} { lappend options -setup_margin $setup_margin }
  repair_routed_timing {*}$options
}

# Opens, shorts and dangling wires of the routed database
proc wiring_check {} {
  check_wiring
}
