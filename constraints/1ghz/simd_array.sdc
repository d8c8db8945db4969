# simd_array at the 1 GHz grade, shared by synthesis, layout and the func mode (times in ps, loads in fF)

source constraints/1ghz/period.sdc

# core and fabric clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2222 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/1ghz/simd_array_crossings.sdc

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# op link and result port
set op_inputs [get_ports -filter "direction == input" op_*]
set core_outputs [get_ports -filter "direction == output" {op_* res_*}]
set_input_delay {*}$core -max 444 $op_inputs
set_input_delay {*}$core -min 0 $op_inputs
set_output_delay {*}$core -max 444 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4 master; axi_aresetn is synchronous to clk and is timed as an AXI input
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 500 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AHB-Lite slave on hclk; hresetn is released synchronously to hclk and is
# timed as an AHB input
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports hresetn]]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1111 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1111 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports take the op link's budget on clk. Chain 73 is the hclk chain and
# takes the AHB budget, and scan_en reaches flops of both clocks.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 73} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 444 [get_ports [concat $core_scan_in scan_en]]
set_input_delay {*}$core -min 0 [get_ports [concat $core_scan_in scan_en]]
set_output_delay {*}$core -max 444 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 1111 [get_ports {scan_in[73]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[73]}]
set_input_delay {*}$fabric -max 1111 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$fabric -max 1111 [get_ports {scan_out[73]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[73]}]

