# lane_pair, 1 GHz grade: the same partition at a 1.000 ns core period, in
# the same outline. Port budgets, uncertainty, IR share and layers are those
# of the 900 MHz grade; the SRAM's power scales with the clock.
kind = "block"
kit = "asap7"
# size-check ceiling: twice the planned 20,000 cells
cells = 40000

[limits]
ir_drop_pct = 0.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 3 mW at 900 MHz under full load, scaled to 1 GHz
[power]
macro_mw.fakeram7_128x64 = 3.34

# the 900 MHz grade's outline (77.76 x 112.32 um)
[[goal]]
figure = "die_area_um2"
max = 8800
