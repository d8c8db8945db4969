# simd_array at the 1 GHz grade, scan shift mode (times in ps, loads in fF)

# Shift mode holds the scan enable high: every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# shift clocks; each chain stays on one clock
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/1ghz/period.sdc
source constraints/1ghz/simd_array_crossings.sdc

# Port budgets: 40% of the shift period outside, on each port's own clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set fabric_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports {hresetn scan_in[73]}]]
set fabric_outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports {scan_out[73]}]]
set core_inputs [get_ports [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk hclk rst_n hresetn scan_in[73]} || [string match ahb_* $name]} continue
  set name
}]]
set core_outputs [get_ports [lmap port [all_outputs] {
  set name [get_full_name $port]
  if {$name eq "scan_out\[73\]" || [string match ahb_* $name]} continue
  set name
}]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
