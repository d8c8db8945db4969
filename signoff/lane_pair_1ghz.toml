# lane_pair at the 1 GHz grade: the same partition at a 1.000 ns core period
include = ["signoff/lane_pair_1ghz.limits.toml", "signoff/lane_pair_1ghz_supply_$row.toml"]
name = "lane_pair_1ghz"
design = "build/1ghz/designs/lane_pair.json"

# The drop analysis feeds the partition where the top's via stacks land on its
# M5 straps (make partition-supply). The array's two rows are mirrored against
# each other, so their copies see the stacks at other heights. The north row's
# points give the larger drop, and -D row=south runs the other row's.
[vars]
row = "north"

[files]
synth = "build/1ghz/lane_pair/1_synth.v"
def = "build/1ghz/lane_pair/6_final.def"
gds = "build/1ghz/lane_pair/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/lane_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_pair_shift.sdc"]

# Port budgets as derived in constraints/1ghz/lane_pair.sdc: 400 ps inside
# the partition, the rest less the setup uncertainty outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.567]
output_ns = [0.0, 0.567]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.967]
output_ns = [0.0, 5.967]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow; the RTL ties scan_out low"
