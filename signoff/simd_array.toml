# simd_array: the top level, with eight copies of the hardened lane_pair
include = "signoff/simd_array.limits.toml"
design = "design.json"

[vars]
lane_pair_views = "build/lane_pair"

[files]
synth = "build/simd_array/1_synth.v"
def = "build/simd_array/6_final.def"
gds = "build/simd_array/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/simd_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/simd_array_shift.sdc"]

# Budgets of the ports that the specification's table leaves out: hresetn is
# an AHB input, and the scan ports take the op link's budget (chain 73 the
# AHB one, which is looser).
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.111]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks and the asynchronous core reset take the same driver as the rest.
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Shift mode: 40% of the 10 ns shift period outside, on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# The partition's views come from its own layout: its abstract, its GDS and a
# timing view for each corner, written one corner a session. Before the
# partition is routed, -D lane_pair_views=FOLDER points them elsewhere.
[[macro]]
name = "lane_pair"
lef = "$lane_pair_views/lane_pair.lef"
gds = "$lane_pair_views/6_final.gds"
lib = { slow = "$lane_pair_views/lane_pair_ss.lib", typical = "$lane_pair_views/lane_pair_tt.lib", fast = "$lane_pair_views/lane_pair_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin enters the core only through u_reset.u_rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizer's flops are scan stages; the reset path is the functional one, judged in func"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_rst_flag", "u_reset.fabric_rst_flag", "u_reset.core_rst_hclk", "u_reset.fabric_rst_clk"]
reason = "reset flags and their echoes between clk and hclk, each held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_cross.request", "u_cross.acknowledge"]
reason = "request and acknowledge toggles of the command handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cross.hold_*", "u_cross.reply_*"]
reason = "command word and answer held stable while their toggle crosses, captured by a gate enabled from the synchronized toggle"

# Flip-chip bumps on M9, from build/simd_array/power_sources.toml (make top-bumps):
# each rail on its own 50 um grid, and a row of VDD and VSS bumps over every
# SRAM column of the partitions.
[power]
sources.VDD = [
  ["M9", 27.000, 25.000],
  ["M9", 27.000, 75.000],
  ["M9", 27.000, 125.000],
  ["M9", 27.000, 175.000],
  ["M9", 27.000, 225.000],
  ["M9", 77.000, 25.000],
  ["M9", 77.000, 75.000],
  ["M9", 77.000, 125.000],
  ["M9", 77.000, 175.000],
  ["M9", 77.000, 225.000],
  ["M9", 127.000, 25.000],
  ["M9", 127.000, 75.000],
  ["M9", 127.000, 125.000],
  ["M9", 127.000, 175.000],
  ["M9", 127.000, 225.000],
  ["M9", 177.000, 25.000],
  ["M9", 177.000, 75.000],
  ["M9", 177.000, 125.000],
  ["M9", 177.000, 175.000],
  ["M9", 177.000, 225.000],
  ["M9", 227.000, 25.000],
  ["M9", 227.000, 75.000],
  ["M9", 227.000, 125.000],
  ["M9", 227.000, 175.000],
  ["M9", 227.000, 225.000],
  ["M9", 257.000, 25.000],
  ["M9", 257.000, 75.000],
  ["M9", 277.000, 125.000],
  ["M9", 277.000, 175.000],
  ["M9", 277.000, 225.000],
  ["M9", 327.000, 125.000],
  ["M9", 327.000, 175.000],
  ["M9", 327.000, 225.000],
  ["M9", 377.000, 125.000],
  ["M9", 377.000, 175.000],
  ["M9", 377.000, 225.000],
  ["M9", 427.000, 125.000],
  ["M9", 427.000, 175.000],
  ["M9", 427.000, 225.000],
  ["M9", 477.000, 125.000],
  ["M9", 477.000, 175.000],
  ["M9", 477.000, 225.000],
  ["M9", 517.000, 201.960],
  ["M9", 517.000, 223.560],
  ["M9", 447.000, 201.960],
  ["M9", 447.000, 223.560],
  ["M9", 427.000, 201.960],
  ["M9", 427.000, 223.560],
  ["M9", 367.000, 201.960],
  ["M9", 367.000, 223.560],
  ["M9", 337.000, 201.960],
  ["M9", 337.000, 223.560],
  ["M9", 277.000, 201.960],
  ["M9", 277.000, 223.560],
  ["M9", 247.000, 201.960],
  ["M9", 247.000, 223.560],
  ["M9", 187.000, 201.960],
  ["M9", 187.000, 223.560],
  ["M9", 157.000, 201.960],
  ["M9", 157.000, 223.560],
  ["M9", 97.000, 201.960],
  ["M9", 97.000, 223.560],
  ["M9", 77.000, 201.960],
  ["M9", 77.000, 223.560],
  ["M9", 17.000, 201.960],
  ["M9", 17.000, 223.560],
  ["M9", 17.000, 9.744],
  ["M9", 17.000, 31.344],
  ["M9", 77.000, 9.744],
  ["M9", 77.000, 31.344],
  ["M9", 97.000, 9.744],
  ["M9", 97.000, 31.344],
  ["M9", 157.000, 9.744],
  ["M9", 157.000, 31.344],
]
sources.VSS = [
  ["M9", 52.000, 50.000],
  ["M9", 52.000, 100.000],
  ["M9", 52.000, 150.000],
  ["M9", 52.000, 200.000],
  ["M9", 102.000, 50.000],
  ["M9", 102.000, 100.000],
  ["M9", 102.000, 150.000],
  ["M9", 102.000, 200.000],
  ["M9", 152.000, 50.000],
  ["M9", 152.000, 100.000],
  ["M9", 152.000, 150.000],
  ["M9", 152.000, 200.000],
  ["M9", 202.000, 50.000],
  ["M9", 202.000, 100.000],
  ["M9", 202.000, 150.000],
  ["M9", 202.000, 200.000],
  ["M9", 252.000, 50.000],
  ["M9", 252.000, 100.000],
  ["M9", 252.000, 150.000],
  ["M9", 252.000, 200.000],
  ["M9", 302.000, 150.000],
  ["M9", 302.000, 200.000],
  ["M9", 352.000, 150.000],
  ["M9", 352.000, 200.000],
  ["M9", 402.000, 150.000],
  ["M9", 402.000, 200.000],
  ["M9", 452.000, 150.000],
  ["M9", 452.000, 200.000],
  ["M9", 502.000, 150.000],
  ["M9", 502.000, 200.000],
  ["M9", 512.000, 212.760],
  ["M9", 512.000, 234.360],
  ["M9", 452.000, 212.760],
  ["M9", 452.000, 234.360],
  ["M9", 422.000, 212.760],
  ["M9", 422.000, 234.360],
  ["M9", 362.000, 212.760],
  ["M9", 362.000, 234.360],
  ["M9", 332.000, 212.760],
  ["M9", 332.000, 234.360],
  ["M9", 272.000, 212.760],
  ["M9", 272.000, 234.360],
  ["M9", 252.000, 212.760],
  ["M9", 252.000, 234.360],
  ["M9", 192.000, 212.760],
  ["M9", 192.000, 234.360],
  ["M9", 162.000, 212.760],
  ["M9", 162.000, 234.360],
  ["M9", 102.000, 212.760],
  ["M9", 102.000, 234.360],
  ["M9", 72.000, 212.760],
  ["M9", 72.000, 234.360],
  ["M9", 12.000, 212.760],
  ["M9", 12.000, 234.360],
  ["M9", 12.000, 20.544],
  ["M9", 12.000, 42.144],
  ["M9", 72.000, 20.544],
  ["M9", 72.000, 42.144],
  ["M9", 102.000, 20.544],
  ["M9", 102.000, 42.144],
  ["M9", 162.000, 20.544],
  ["M9", 162.000, 42.144],
]
