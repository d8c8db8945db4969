# lane_pair global routing, and repair on the routed wires

source flow/lane_pair/settings.tcl
source flow/lane_pair/backend_settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/lane_pair/stage_common.tcl

read_db $::env(CTS)
read_corners {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
read_tree_sdc $::env(SDC) {estimate_parasitics -placement}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUT)_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)_congestion_repaired.rpt
check_placement -verbose
global_connect

check_supplies_connected

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures

write_db $::env(OUT).odb
