# simd_array clock tree: core and fabric trees, then timing repair at both corners

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/simd_array/constraints.tcl

read_db $::env(PLACED)
read_top_corners
read_top_sdc $::env(SDC)
set_routing_layers -signal $signal_layers

# Clock trees
#
# clk enters at the inner corner; its sinks are the hub, the spine stations,
# the channel nodes and the partitions' clock pins on the spine's edges, so
# the tree's trunk runs along the spine. Each partition pin counts with the
# insertion delay of its timing view. Clock wires are estimated on M5, whose
# resistance is a third of the kit's default clock value.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Port budgets count from the built tree from here on.
read_top_tree_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

check_supplies_connected

estimate_parasitics -placement
source flow/simd_array/report.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
