# simd_array placement: the top's own cells, scan chains, repair and legal placement

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/scan_stitch.tcl
source flow/simd_array/constraints.tcl

read_db $::env(GRID)
read_kit_timing
read_liberty $::env(PARTITION_LIB)
read_top_sdc $::env(SDC)
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density {*}$placement_seed

# Scan chains follow the first placement; the second pass takes in their
# wires. The top's core flops outnumber what 7 chains of 600 hold. Most of
# them sit behind clock gates, and chains stitched flop by flop crossed from
# gate to gate at almost every link, which took about 2,900 hold buffers at
# the tree stage, so the top's chains go clock net by clock net. A chain's
# last flop drives a scan output port, and the sweep left it at the far end
# of the band, where the tree reached it 57 to 66 ps after the mean of the
# port registers; the flop nearest the port ends the chain instead.
scan_stitch clk $scan_core_chains $scan_chain_limit $scan_core_first $scan_order 1
scan_stitch hclk 1 $scan_chain_limit $scan_fabric_chain $scan_order 1
global_placement -incremental -timing_driven -density $place_density {*}$placement_seed

# Constant outputs (axi_bready) are judged by their tie cell, ahead of the
# port buffers that repair puts behind it.
check_constrained

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
global_connect

check_macros_legal $partition_master
check_supplies_connected
check_grid


estimate_parasitics -placement
source flow/simd_array/report.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
