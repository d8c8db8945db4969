# lane_pair: one hardened partition of two lanes, placed eight times in simd_array
kind = "block"
kit = "asap7"
# size-check ceiling: twice the planned 20,000 cells, the first synthesis at the
# largest accepted register-file depth (the estimate of 26,000 was high)
cells = 40000

[limits]
ir_drop_pct = 0.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_128x64 = 3.0

# outline at 54% starting utilization (77.76 x 112.32 um), frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 8800
