# lane_pair clock tree, then setup and hold repair against the built tree

source flow/lane_pair/settings.tcl
source flow/lane_pair/backend_settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/lane_pair/stage_common.tcl

read_db $::env(PLACED)
read_corners {slow fast}
read_sdc_strict $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers come from placement. The repairs here keep them.
set_opt_config -keep_port_buffers 1

# The platform's clock wire value (51 ohm/um) is far above the M5 that the
# tree is routed on (19 ohm/um), and would make the tree deeper than needed.
set_wire_rc -clock -layer $clock_wire_layer

# Clock tree
#
# The SRAM clock pins stay on the clock net: the tree builder gives each SRAM
# a leaf of its own at the registers' latency, which keeps the hold buffers on
# the SRAM inputs few. The skew bound stops the builder from spending skew on
# setup, which the port budgets and the neighbor hops cannot take.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

read_tree_sdc $::env(SDC) {estimate_parasitics -placement}
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# Repair against the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

check_macros_legal $sram_master
check_supplies_connected

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_figures

write_db $::env(OUT).odb
write_def $::env(OUT).def
