# simd_array at the 1 GHz grade, as synthesis and layout read it: the shared
# timing and the cut of scan_en between the clocks
source constraints/1ghz/simd_array.sdc

# scan_en between the clocks
#
# The 1000 ps core period does not divide the 2222 ps fabric period, so the
# two clocks' edges come as close as 2 ps apart (an hclk edge at 19,998 ps
# and a clk edge at 20,000 ps), and scan_en timed on one clock's budget would
# have those few picoseconds to reach the other clock's flops.
# Each flop takes scan_en on its own clock's budget; the other clock's
# budget is cut. Sign-off holds scan_en by case analysis in both modes, where
# these paths do not exist, so its modes read the shared file alone.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
