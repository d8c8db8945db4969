# lane_pair placement: global placement, scan chains, repair and legal placement

source flow/lane_pair/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/scan_stitch.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(FLOORPLAN)
read_kit_timing
read_sdc_strict $::env(SDC)
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density {*}$placement_seed

# Scan chains follow the first placement; the second pass takes in their wires.
scan_stitch clk $scan_chains $scan_chain_limit 0
global_placement -incremental -timing_driven -density $place_density {*}$placement_seed

# Port buffers
#
# Each switching port gets a buffer of its own beside its pin, so the top
# sees one known load and drive at every pin. They go in before repair and
# legal placement, so that both see them. The repairs here and at the clock
# tree keep them.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

check_macros_legal $sram_master
check_supplies_connected
check_grid
check_constrained

source flow/lane_pair/report.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
