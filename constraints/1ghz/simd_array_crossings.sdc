# simd_array at the 1 GHz grade: clock-domain crossings and the asynchronous core reset (times in ps)
#
# clk and hclk are asynchronous. Every path between them ends either at a
# synchronizer's first stage or at a register that captures a held word only
# when a synchronized toggle says it is stable (the command and its answer in
# u_cross). Those paths get a bound of one core cycle, ignoring clock latency,
# so that the held word is never older than the toggle behind it, and no hold
# check, which has no meaning between unrelated clocks.

# clk to hclk: reset flag and echo, acknowledge toggle, held answer
set to_hclk [get_pins {u_reset.u_core_to_hclk.stage1*/D u_reset.u_fabric_echo.stage1*/D u_cross.u_acknowledge_sync.stage1*/D u_cross.answer_*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $to_hclk
set_false_path -hold -from [get_clocks clk] -to $to_hclk

# hclk to clk: reset flag and echo, request toggle, held command
set to_clk [get_pins {u_reset.u_core_echo.stage1*/D u_reset.u_fabric_to_clk.stage1*/D u_cross.u_request_sync.stage1*/D u_cross.cmd_*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $to_clk
set_false_path -hold -from [get_clocks hclk] -to $to_clk

# rst_n is asynchronous and enters the core only through its synchronizer;
# the bound keeps the wire to the first stage short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset.u_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports rst_n]
