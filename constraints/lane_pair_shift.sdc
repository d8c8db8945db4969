# lane_pair, scan shift mode (times in ps, loads in fF)

# Shift mode holds the scan enable high: every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays get 10% either way on top.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets: the same 40% share inside the partition as in functional mode,
# 10000 - 33 - 4000 = 5967 ps outside, for the scan ports and all others alike.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay {*}$outside -max 5967 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5967 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
