# lane_pair at the 1 GHz grade, shared by synthesis, layout and the func mode (times in ps, loads in fF)

source constraints/1ghz/period.sdc

# core clock
create_clock -name clk -period $core_period [get_ports clk]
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

# Port budgets
#
# Every input but the straps goes straight into a register beside its pin and
# every output leaves one. The partition keeps 400 ps of each port path, and
# the top gets 1000 - 33 - 400 = 567 ps as the port delay. A neighbor hop
# leaves 1000 - 33 - 800 = 167 ps for the top's wire between two partitions'
# pins. The straps (part_id, chain_*_end) are tied at the top and get the
# same budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay {*}$outside -max $partition_outside $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $partition_outside [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
