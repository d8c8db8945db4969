# lane_pair detailed routing on the global routes

source flow/lane_pair/settings.tcl
source flow/lane_pair/backend_settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/lane_pair/stage_common.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(GLOBAL_ROUTE)
read_corners {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
read_tree_sdc $::env(SDC) {estimate_parasitics -global_routing}

detailed_route -output_drc $::env(OUT)_drc.rpt -droute_end_iter $route_end_iteration \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1 {*}$routing_seed

# Repair on extracted wires
#
# The repair extracts, repairs, routes the changes and keeps only the rounds
# that gain, so the few ps between global-route estimates and extraction are
# taken up here.
repair_extracted $::env(PLATFORM_DIR)/rcx_patterns.rules $routed_setup_margin $routed_hold_margin \
  [list -droute_end_iter $route_end_iteration]

wiring_check
detailed_route -check_only -output_drc $::env(OUT)_drc_check.rpt
router_markers $::env(OUT)_drc_check.rpt
global_connect
check_supplies_connected

write_db $::env(OUT).odb
write_def $::env(OUT).def
