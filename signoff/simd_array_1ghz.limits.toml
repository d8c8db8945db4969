# simd_array, 1 GHz grade: the same top at a 1.000 ns core period, in the
# same L. Port budgets stay at the 900 MHz grade's picoseconds, since the
# neighboring tile's paths do not shrink with this block's clock.
kind = "block"
kit = "asap7"
# size-check ceiling: twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
ir_drop_pct = 2.4

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# op link in, op_ready out
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# reduction result out
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4 master to the NoC router
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite control slave on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.111]
output_ns = [0.0, 1.111]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput of the workload run
[[goal]]
figure = "bench_fma_per_cycle"
min = 16.0

[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

# the 900 MHz grade's L (524.88 x 244.08 um bounding box)
[[goal]]
figure = "die_area_um2"
max = 129000
