# simd_array sign-off settings that both grades' tops and release 1.1's ECO
# share: port budgets, the partition's views, crossings and the bump map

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

# Ports that the interface fixes or leaves unread
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "bursts are 16-byte aligned and carry 1 to 16 beats, so axi_*addr[3:0] and axi_*len[7:4] are always 0 (doc/interface.rst)"

[[allow]]
what = "constant_output"
names = ["axi_bready"]
reason = "the master takes every write response at once, so axi_bready is held high"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the AHB slave decodes word offsets (ahb_haddr[7:2]) and treats NONSEQ and SEQ alike, so only ahb_htrans[1] tells a transfer"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "SLVERR and DECERR both set the error bit, and the master makes no exclusive access, so only bit 1 of a response is read"

[[allow]]
what = "unread_input"
names = ["op_data[58]", "op_data[59]", "op_data[60]", "op_data[61]", "op_data[62]", "op_data[63]"]
reason = "op bits 63:58 are reserved and must be zero (doc/interface.rst)"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin enters the core only through u_reset.u_rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_rst_flag", "u_reset.fabric_rst_flag", "u_reset.u_core_to_hclk.stage2", "u_reset.u_fabric_to_clk.stage2"]
reason = "reset flags and their echoes between clk and hclk, each held until the other side has seen it; an echo is the synchronized flag sent back"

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
# SRAM column of the partitions. Each bump is given by its pad's footprint,
# points 2 um apart along the M9 straps of its net under the pad (16 um pads
# on the grids, 8 um over the SRAM columns).
[power]
sources.VDD = [
  ["M9", 27.000, 17.000],
  ["M9", 27.000, 19.000],
  ["M9", 27.000, 21.000],
  ["M9", 27.000, 23.000],
  ["M9", 27.000, 25.000],
  ["M9", 27.000, 27.000],
  ["M9", 27.000, 29.000],
  ["M9", 27.000, 31.000],
  ["M9", 27.000, 33.000],
  ["M9", 27.000, 67.000],
  ["M9", 27.000, 69.000],
  ["M9", 27.000, 71.000],
  ["M9", 27.000, 73.000],
  ["M9", 27.000, 75.000],
  ["M9", 27.000, 77.000],
  ["M9", 27.000, 79.000],
  ["M9", 27.000, 81.000],
  ["M9", 27.000, 83.000],
  ["M9", 27.000, 117.000],
  ["M9", 27.000, 119.000],
  ["M9", 27.000, 121.000],
  ["M9", 27.000, 123.000],
  ["M9", 27.000, 125.000],
  ["M9", 27.000, 127.000],
  ["M9", 27.000, 129.000],
  ["M9", 27.000, 131.000],
  ["M9", 27.000, 133.000],
  ["M9", 27.000, 167.000],
  ["M9", 27.000, 169.000],
  ["M9", 27.000, 171.000],
  ["M9", 27.000, 173.000],
  ["M9", 27.000, 175.000],
  ["M9", 27.000, 177.000],
  ["M9", 27.000, 179.000],
  ["M9", 27.000, 181.000],
  ["M9", 27.000, 183.000],
  ["M9", 27.000, 217.000],
  ["M9", 27.000, 219.000],
  ["M9", 27.000, 221.000],
  ["M9", 27.000, 223.000],
  ["M9", 27.000, 225.000],
  ["M9", 27.000, 227.000],
  ["M9", 27.000, 229.000],
  ["M9", 27.000, 231.000],
  ["M9", 27.000, 233.000],
  ["M9", 77.000, 17.000],
  ["M9", 77.000, 19.000],
  ["M9", 77.000, 21.000],
  ["M9", 77.000, 23.000],
  ["M9", 77.000, 25.000],
  ["M9", 77.000, 27.000],
  ["M9", 77.000, 29.000],
  ["M9", 77.000, 31.000],
  ["M9", 77.000, 33.000],
  ["M9", 77.000, 67.000],
  ["M9", 77.000, 69.000],
  ["M9", 77.000, 71.000],
  ["M9", 77.000, 73.000],
  ["M9", 77.000, 75.000],
  ["M9", 77.000, 77.000],
  ["M9", 77.000, 79.000],
  ["M9", 77.000, 81.000],
  ["M9", 77.000, 83.000],
  ["M9", 77.000, 117.000],
  ["M9", 77.000, 119.000],
  ["M9", 77.000, 121.000],
  ["M9", 77.000, 123.000],
  ["M9", 77.000, 125.000],
  ["M9", 77.000, 127.000],
  ["M9", 77.000, 129.000],
  ["M9", 77.000, 131.000],
  ["M9", 77.000, 133.000],
  ["M9", 77.000, 167.000],
  ["M9", 77.000, 169.000],
  ["M9", 77.000, 171.000],
  ["M9", 77.000, 173.000],
  ["M9", 77.000, 175.000],
  ["M9", 77.000, 177.000],
  ["M9", 77.000, 179.000],
  ["M9", 77.000, 181.000],
  ["M9", 77.000, 183.000],
  ["M9", 77.000, 217.000],
  ["M9", 77.000, 219.000],
  ["M9", 77.000, 221.000],
  ["M9", 77.000, 223.000],
  ["M9", 77.000, 225.000],
  ["M9", 77.000, 227.000],
  ["M9", 77.000, 229.000],
  ["M9", 77.000, 231.000],
  ["M9", 77.000, 233.000],
  ["M9", 127.000, 17.000],
  ["M9", 127.000, 19.000],
  ["M9", 127.000, 21.000],
  ["M9", 127.000, 23.000],
  ["M9", 127.000, 25.000],
  ["M9", 127.000, 27.000],
  ["M9", 127.000, 29.000],
  ["M9", 127.000, 31.000],
  ["M9", 127.000, 33.000],
  ["M9", 127.000, 67.000],
  ["M9", 127.000, 69.000],
  ["M9", 127.000, 71.000],
  ["M9", 127.000, 73.000],
  ["M9", 127.000, 75.000],
  ["M9", 127.000, 77.000],
  ["M9", 127.000, 79.000],
  ["M9", 127.000, 81.000],
  ["M9", 127.000, 83.000],
  ["M9", 127.000, 117.000],
  ["M9", 127.000, 119.000],
  ["M9", 127.000, 121.000],
  ["M9", 127.000, 123.000],
  ["M9", 127.000, 125.000],
  ["M9", 127.000, 127.000],
  ["M9", 127.000, 129.000],
  ["M9", 127.000, 131.000],
  ["M9", 127.000, 133.000],
  ["M9", 127.000, 167.000],
  ["M9", 127.000, 169.000],
  ["M9", 127.000, 171.000],
  ["M9", 127.000, 173.000],
  ["M9", 127.000, 175.000],
  ["M9", 127.000, 177.000],
  ["M9", 127.000, 179.000],
  ["M9", 127.000, 181.000],
  ["M9", 127.000, 183.000],
  ["M9", 127.000, 217.000],
  ["M9", 127.000, 219.000],
  ["M9", 127.000, 221.000],
  ["M9", 127.000, 223.000],
  ["M9", 127.000, 225.000],
  ["M9", 127.000, 227.000],
  ["M9", 127.000, 229.000],
  ["M9", 127.000, 231.000],
  ["M9", 127.000, 233.000],
  ["M9", 177.000, 17.000],
  ["M9", 177.000, 19.000],
  ["M9", 177.000, 21.000],
  ["M9", 177.000, 23.000],
  ["M9", 177.000, 25.000],
  ["M9", 177.000, 27.000],
  ["M9", 177.000, 29.000],
  ["M9", 177.000, 31.000],
  ["M9", 177.000, 33.000],
  ["M9", 177.000, 67.000],
  ["M9", 177.000, 69.000],
  ["M9", 177.000, 71.000],
  ["M9", 177.000, 73.000],
  ["M9", 177.000, 75.000],
  ["M9", 177.000, 77.000],
  ["M9", 177.000, 79.000],
  ["M9", 177.000, 81.000],
  ["M9", 177.000, 83.000],
  ["M9", 177.000, 117.000],
  ["M9", 177.000, 119.000],
  ["M9", 177.000, 121.000],
  ["M9", 177.000, 123.000],
  ["M9", 177.000, 125.000],
  ["M9", 177.000, 127.000],
  ["M9", 177.000, 129.000],
  ["M9", 177.000, 131.000],
  ["M9", 177.000, 133.000],
  ["M9", 177.000, 167.000],
  ["M9", 177.000, 169.000],
  ["M9", 177.000, 171.000],
  ["M9", 177.000, 173.000],
  ["M9", 177.000, 175.000],
  ["M9", 177.000, 177.000],
  ["M9", 177.000, 179.000],
  ["M9", 177.000, 181.000],
  ["M9", 177.000, 183.000],
  ["M9", 177.000, 217.000],
  ["M9", 177.000, 219.000],
  ["M9", 177.000, 221.000],
  ["M9", 177.000, 223.000],
  ["M9", 177.000, 225.000],
  ["M9", 177.000, 227.000],
  ["M9", 177.000, 229.000],
  ["M9", 177.000, 231.000],
  ["M9", 177.000, 233.000],
  ["M9", 227.000, 17.000],
  ["M9", 227.000, 19.000],
  ["M9", 227.000, 21.000],
  ["M9", 227.000, 23.000],
  ["M9", 227.000, 25.000],
  ["M9", 227.000, 27.000],
  ["M9", 227.000, 29.000],
  ["M9", 227.000, 31.000],
  ["M9", 227.000, 33.000],
  ["M9", 227.000, 67.000],
  ["M9", 227.000, 69.000],
  ["M9", 227.000, 71.000],
  ["M9", 227.000, 73.000],
  ["M9", 227.000, 75.000],
  ["M9", 227.000, 77.000],
  ["M9", 227.000, 79.000],
  ["M9", 227.000, 81.000],
  ["M9", 227.000, 83.000],
  ["M9", 227.000, 117.000],
  ["M9", 227.000, 119.000],
  ["M9", 227.000, 121.000],
  ["M9", 227.000, 123.000],
  ["M9", 227.000, 125.000],
  ["M9", 227.000, 127.000],
  ["M9", 227.000, 129.000],
  ["M9", 227.000, 131.000],
  ["M9", 227.000, 133.000],
  ["M9", 227.000, 167.000],
  ["M9", 227.000, 169.000],
  ["M9", 227.000, 171.000],
  ["M9", 227.000, 173.000],
  ["M9", 227.000, 175.000],
  ["M9", 227.000, 177.000],
  ["M9", 227.000, 179.000],
  ["M9", 227.000, 181.000],
  ["M9", 227.000, 183.000],
  ["M9", 227.000, 217.000],
  ["M9", 227.000, 219.000],
  ["M9", 227.000, 221.000],
  ["M9", 227.000, 223.000],
  ["M9", 227.000, 225.000],
  ["M9", 227.000, 227.000],
  ["M9", 227.000, 229.000],
  ["M9", 227.000, 231.000],
  ["M9", 227.000, 233.000],
  ["M9", 257.000, 17.000],
  ["M9", 257.000, 19.000],
  ["M9", 257.000, 21.000],
  ["M9", 257.000, 23.000],
  ["M9", 257.000, 25.000],
  ["M9", 257.000, 27.000],
  ["M9", 257.000, 29.000],
  ["M9", 257.000, 31.000],
  ["M9", 257.000, 33.000],
  ["M9", 257.000, 67.000],
  ["M9", 257.000, 69.000],
  ["M9", 257.000, 71.000],
  ["M9", 257.000, 73.000],
  ["M9", 257.000, 75.000],
  ["M9", 257.000, 77.000],
  ["M9", 257.000, 79.000],
  ["M9", 257.000, 81.000],
  ["M9", 257.000, 83.000],
  ["M9", 277.000, 119.000],
  ["M9", 277.000, 121.000],
  ["M9", 277.000, 123.000],
  ["M9", 277.000, 125.000],
  ["M9", 277.000, 127.000],
  ["M9", 277.000, 129.000],
  ["M9", 277.000, 131.000],
  ["M9", 277.000, 133.000],
  ["M9", 277.000, 167.000],
  ["M9", 277.000, 169.000],
  ["M9", 277.000, 171.000],
  ["M9", 277.000, 173.000],
  ["M9", 277.000, 175.000],
  ["M9", 277.000, 177.000],
  ["M9", 277.000, 179.000],
  ["M9", 277.000, 181.000],
  ["M9", 277.000, 183.000],
  ["M9", 277.000, 217.000],
  ["M9", 277.000, 219.000],
  ["M9", 277.000, 221.000],
  ["M9", 277.000, 223.000],
  ["M9", 277.000, 225.000],
  ["M9", 277.000, 227.000],
  ["M9", 277.000, 229.000],
  ["M9", 277.000, 231.000],
  ["M9", 277.000, 233.000],
  ["M9", 327.000, 119.000],
  ["M9", 327.000, 121.000],
  ["M9", 327.000, 123.000],
  ["M9", 327.000, 125.000],
  ["M9", 327.000, 127.000],
  ["M9", 327.000, 129.000],
  ["M9", 327.000, 131.000],
  ["M9", 327.000, 133.000],
  ["M9", 327.000, 167.000],
  ["M9", 327.000, 169.000],
  ["M9", 327.000, 171.000],
  ["M9", 327.000, 173.000],
  ["M9", 327.000, 175.000],
  ["M9", 327.000, 177.000],
  ["M9", 327.000, 179.000],
  ["M9", 327.000, 181.000],
  ["M9", 327.000, 183.000],
  ["M9", 327.000, 217.000],
  ["M9", 327.000, 219.000],
  ["M9", 327.000, 221.000],
  ["M9", 327.000, 223.000],
  ["M9", 327.000, 225.000],
  ["M9", 327.000, 227.000],
  ["M9", 327.000, 229.000],
  ["M9", 327.000, 231.000],
  ["M9", 327.000, 233.000],
  ["M9", 377.000, 119.000],
  ["M9", 377.000, 121.000],
  ["M9", 377.000, 123.000],
  ["M9", 377.000, 125.000],
  ["M9", 377.000, 127.000],
  ["M9", 377.000, 129.000],
  ["M9", 377.000, 131.000],
  ["M9", 377.000, 133.000],
  ["M9", 377.000, 167.000],
  ["M9", 377.000, 169.000],
  ["M9", 377.000, 171.000],
  ["M9", 377.000, 173.000],
  ["M9", 377.000, 175.000],
  ["M9", 377.000, 177.000],
  ["M9", 377.000, 179.000],
  ["M9", 377.000, 181.000],
  ["M9", 377.000, 183.000],
  ["M9", 377.000, 217.000],
  ["M9", 377.000, 219.000],
  ["M9", 377.000, 221.000],
  ["M9", 377.000, 223.000],
  ["M9", 377.000, 225.000],
  ["M9", 377.000, 227.000],
  ["M9", 377.000, 229.000],
  ["M9", 377.000, 231.000],
  ["M9", 377.000, 233.000],
  ["M9", 427.000, 119.000],
  ["M9", 427.000, 121.000],
  ["M9", 427.000, 123.000],
  ["M9", 427.000, 125.000],
  ["M9", 427.000, 127.000],
  ["M9", 427.000, 129.000],
  ["M9", 427.000, 131.000],
  ["M9", 427.000, 133.000],
  ["M9", 427.000, 167.000],
  ["M9", 427.000, 169.000],
  ["M9", 427.000, 171.000],
  ["M9", 427.000, 173.000],
  ["M9", 427.000, 175.000],
  ["M9", 427.000, 177.000],
  ["M9", 427.000, 179.000],
  ["M9", 427.000, 181.000],
  ["M9", 427.000, 183.000],
  ["M9", 427.000, 217.000],
  ["M9", 427.000, 219.000],
  ["M9", 427.000, 221.000],
  ["M9", 427.000, 223.000],
  ["M9", 427.000, 225.000],
  ["M9", 427.000, 227.000],
  ["M9", 427.000, 229.000],
  ["M9", 427.000, 231.000],
  ["M9", 427.000, 233.000],
  ["M9", 477.000, 119.000],
  ["M9", 477.000, 121.000],
  ["M9", 477.000, 123.000],
  ["M9", 477.000, 125.000],
  ["M9", 477.000, 127.000],
  ["M9", 477.000, 129.000],
  ["M9", 477.000, 131.000],
  ["M9", 477.000, 133.000],
  ["M9", 477.000, 167.000],
  ["M9", 477.000, 169.000],
  ["M9", 477.000, 171.000],
  ["M9", 477.000, 173.000],
  ["M9", 477.000, 175.000],
  ["M9", 477.000, 177.000],
  ["M9", 477.000, 179.000],
  ["M9", 477.000, 181.000],
  ["M9", 477.000, 183.000],
  ["M9", 477.000, 217.000],
  ["M9", 477.000, 219.000],
  ["M9", 477.000, 221.000],
  ["M9", 477.000, 223.000],
  ["M9", 477.000, 225.000],
  ["M9", 477.000, 227.000],
  ["M9", 477.000, 229.000],
  ["M9", 477.000, 231.000],
  ["M9", 477.000, 233.000],
  ["M9", 517.000, 197.960],
  ["M9", 517.000, 199.960],
  ["M9", 517.000, 201.960],
  ["M9", 517.000, 203.960],
  ["M9", 517.000, 205.960],
  ["M9", 517.000, 219.560],
  ["M9", 517.000, 221.560],
  ["M9", 517.000, 223.560],
  ["M9", 517.000, 225.560],
  ["M9", 517.000, 227.560],
  ["M9", 447.000, 197.960],
  ["M9", 447.000, 199.960],
  ["M9", 447.000, 201.960],
  ["M9", 447.000, 203.960],
  ["M9", 447.000, 205.960],
  ["M9", 447.000, 219.560],
  ["M9", 447.000, 221.560],
  ["M9", 447.000, 223.560],
  ["M9", 447.000, 225.560],
  ["M9", 447.000, 227.560],
  ["M9", 427.000, 197.960],
  ["M9", 427.000, 199.960],
  ["M9", 427.000, 201.960],
  ["M9", 427.000, 203.960],
  ["M9", 427.000, 205.960],
  ["M9", 427.000, 219.560],
  ["M9", 427.000, 221.560],
  ["M9", 427.000, 223.560],
  ["M9", 427.000, 225.560],
  ["M9", 427.000, 227.560],
  ["M9", 367.000, 197.960],
  ["M9", 367.000, 199.960],
  ["M9", 367.000, 201.960],
  ["M9", 367.000, 203.960],
  ["M9", 367.000, 205.960],
  ["M9", 367.000, 219.560],
  ["M9", 367.000, 221.560],
  ["M9", 367.000, 223.560],
  ["M9", 367.000, 225.560],
  ["M9", 367.000, 227.560],
  ["M9", 337.000, 197.960],
  ["M9", 337.000, 199.960],
  ["M9", 337.000, 201.960],
  ["M9", 337.000, 203.960],
  ["M9", 337.000, 205.960],
  ["M9", 337.000, 219.560],
  ["M9", 337.000, 221.560],
  ["M9", 337.000, 223.560],
  ["M9", 337.000, 225.560],
  ["M9", 337.000, 227.560],
  ["M9", 277.000, 197.960],
  ["M9", 277.000, 199.960],
  ["M9", 277.000, 201.960],
  ["M9", 277.000, 203.960],
  ["M9", 277.000, 205.960],
  ["M9", 277.000, 219.560],
  ["M9", 277.000, 221.560],
  ["M9", 277.000, 223.560],
  ["M9", 277.000, 225.560],
  ["M9", 277.000, 227.560],
  ["M9", 247.000, 197.960],
  ["M9", 247.000, 199.960],
  ["M9", 247.000, 201.960],
  ["M9", 247.000, 203.960],
  ["M9", 247.000, 205.960],
  ["M9", 247.000, 219.560],
  ["M9", 247.000, 221.560],
  ["M9", 247.000, 223.560],
  ["M9", 247.000, 225.560],
  ["M9", 247.000, 227.560],
  ["M9", 187.000, 197.960],
  ["M9", 187.000, 199.960],
  ["M9", 187.000, 201.960],
  ["M9", 187.000, 203.960],
  ["M9", 187.000, 205.960],
  ["M9", 187.000, 219.560],
  ["M9", 187.000, 221.560],
  ["M9", 187.000, 223.560],
  ["M9", 187.000, 225.560],
  ["M9", 187.000, 227.560],
  ["M9", 157.000, 197.960],
  ["M9", 157.000, 199.960],
  ["M9", 157.000, 201.960],
  ["M9", 157.000, 203.960],
  ["M9", 157.000, 205.960],
  ["M9", 157.000, 219.560],
  ["M9", 157.000, 221.560],
  ["M9", 157.000, 223.560],
  ["M9", 157.000, 225.560],
  ["M9", 157.000, 227.560],
  ["M9", 97.000, 197.960],
  ["M9", 97.000, 199.960],
  ["M9", 97.000, 201.960],
  ["M9", 97.000, 203.960],
  ["M9", 97.000, 205.960],
  ["M9", 97.000, 219.560],
  ["M9", 97.000, 221.560],
  ["M9", 97.000, 223.560],
  ["M9", 97.000, 225.560],
  ["M9", 97.000, 227.560],
  ["M9", 77.000, 197.960],
  ["M9", 77.000, 199.960],
  ["M9", 77.000, 201.960],
  ["M9", 77.000, 203.960],
  ["M9", 77.000, 205.960],
  ["M9", 77.000, 219.560],
  ["M9", 77.000, 221.560],
  ["M9", 77.000, 223.560],
  ["M9", 77.000, 225.560],
  ["M9", 77.000, 227.560],
  ["M9", 17.000, 197.960],
  ["M9", 17.000, 199.960],
  ["M9", 17.000, 201.960],
  ["M9", 17.000, 203.960],
  ["M9", 17.000, 205.960],
  ["M9", 17.000, 219.560],
  ["M9", 17.000, 221.560],
  ["M9", 17.000, 223.560],
  ["M9", 17.000, 225.560],
  ["M9", 17.000, 227.560],
  ["M9", 17.000, 5.744],
  ["M9", 17.000, 7.744],
  ["M9", 17.000, 9.744],
  ["M9", 17.000, 11.744],
  ["M9", 17.000, 13.744],
  ["M9", 17.000, 27.344],
  ["M9", 17.000, 29.344],
  ["M9", 17.000, 31.344],
  ["M9", 17.000, 33.344],
  ["M9", 17.000, 35.344],
  ["M9", 77.000, 5.744],
  ["M9", 77.000, 7.744],
  ["M9", 77.000, 9.744],
  ["M9", 77.000, 11.744],
  ["M9", 77.000, 13.744],
  ["M9", 77.000, 27.344],
  ["M9", 77.000, 29.344],
  ["M9", 77.000, 31.344],
  ["M9", 77.000, 33.344],
  ["M9", 77.000, 35.344],
  ["M9", 97.000, 5.744],
  ["M9", 97.000, 7.744],
  ["M9", 97.000, 9.744],
  ["M9", 97.000, 11.744],
  ["M9", 97.000, 13.744],
  ["M9", 97.000, 27.344],
  ["M9", 97.000, 29.344],
  ["M9", 97.000, 31.344],
  ["M9", 97.000, 33.344],
  ["M9", 97.000, 35.344],
  ["M9", 157.000, 5.744],
  ["M9", 157.000, 7.744],
  ["M9", 157.000, 9.744],
  ["M9", 157.000, 11.744],
  ["M9", 157.000, 13.744],
  ["M9", 157.000, 27.344],
  ["M9", 157.000, 29.344],
  ["M9", 157.000, 31.344],
  ["M9", 157.000, 33.344],
  ["M9", 157.000, 35.344],
]
sources.VSS = [
  ["M9", 52.000, 42.000],
  ["M9", 52.000, 44.000],
  ["M9", 52.000, 46.000],
  ["M9", 52.000, 48.000],
  ["M9", 52.000, 50.000],
  ["M9", 52.000, 52.000],
  ["M9", 52.000, 54.000],
  ["M9", 52.000, 56.000],
  ["M9", 52.000, 58.000],
  ["M9", 52.000, 92.000],
  ["M9", 52.000, 94.000],
  ["M9", 52.000, 96.000],
  ["M9", 52.000, 98.000],
  ["M9", 52.000, 100.000],
  ["M9", 52.000, 102.000],
  ["M9", 52.000, 104.000],
  ["M9", 52.000, 106.000],
  ["M9", 52.000, 108.000],
  ["M9", 52.000, 142.000],
  ["M9", 52.000, 144.000],
  ["M9", 52.000, 146.000],
  ["M9", 52.000, 148.000],
  ["M9", 52.000, 150.000],
  ["M9", 52.000, 152.000],
  ["M9", 52.000, 154.000],
  ["M9", 52.000, 156.000],
  ["M9", 52.000, 158.000],
  ["M9", 52.000, 192.000],
  ["M9", 52.000, 194.000],
  ["M9", 52.000, 196.000],
  ["M9", 52.000, 198.000],
  ["M9", 52.000, 200.000],
  ["M9", 52.000, 202.000],
  ["M9", 52.000, 204.000],
  ["M9", 52.000, 206.000],
  ["M9", 52.000, 208.000],
  ["M9", 102.000, 42.000],
  ["M9", 102.000, 44.000],
  ["M9", 102.000, 46.000],
  ["M9", 102.000, 48.000],
  ["M9", 102.000, 50.000],
  ["M9", 102.000, 52.000],
  ["M9", 102.000, 54.000],
  ["M9", 102.000, 56.000],
  ["M9", 102.000, 58.000],
  ["M9", 102.000, 92.000],
  ["M9", 102.000, 94.000],
  ["M9", 102.000, 96.000],
  ["M9", 102.000, 98.000],
  ["M9", 102.000, 100.000],
  ["M9", 102.000, 102.000],
  ["M9", 102.000, 104.000],
  ["M9", 102.000, 106.000],
  ["M9", 102.000, 108.000],
  ["M9", 102.000, 142.000],
  ["M9", 102.000, 144.000],
  ["M9", 102.000, 146.000],
  ["M9", 102.000, 148.000],
  ["M9", 102.000, 150.000],
  ["M9", 102.000, 152.000],
  ["M9", 102.000, 154.000],
  ["M9", 102.000, 156.000],
  ["M9", 102.000, 158.000],
  ["M9", 102.000, 192.000],
  ["M9", 102.000, 194.000],
  ["M9", 102.000, 196.000],
  ["M9", 102.000, 198.000],
  ["M9", 102.000, 200.000],
  ["M9", 102.000, 202.000],
  ["M9", 102.000, 204.000],
  ["M9", 102.000, 206.000],
  ["M9", 102.000, 208.000],
  ["M9", 152.000, 42.000],
  ["M9", 152.000, 44.000],
  ["M9", 152.000, 46.000],
  ["M9", 152.000, 48.000],
  ["M9", 152.000, 50.000],
  ["M9", 152.000, 52.000],
  ["M9", 152.000, 54.000],
  ["M9", 152.000, 56.000],
  ["M9", 152.000, 58.000],
  ["M9", 152.000, 92.000],
  ["M9", 152.000, 94.000],
  ["M9", 152.000, 96.000],
  ["M9", 152.000, 98.000],
  ["M9", 152.000, 100.000],
  ["M9", 152.000, 102.000],
  ["M9", 152.000, 104.000],
  ["M9", 152.000, 106.000],
  ["M9", 152.000, 108.000],
  ["M9", 152.000, 142.000],
  ["M9", 152.000, 144.000],
  ["M9", 152.000, 146.000],
  ["M9", 152.000, 148.000],
  ["M9", 152.000, 150.000],
  ["M9", 152.000, 152.000],
  ["M9", 152.000, 154.000],
  ["M9", 152.000, 156.000],
  ["M9", 152.000, 158.000],
  ["M9", 152.000, 192.000],
  ["M9", 152.000, 194.000],
  ["M9", 152.000, 196.000],
  ["M9", 152.000, 198.000],
  ["M9", 152.000, 200.000],
  ["M9", 152.000, 202.000],
  ["M9", 152.000, 204.000],
  ["M9", 152.000, 206.000],
  ["M9", 152.000, 208.000],
  ["M9", 202.000, 42.000],
  ["M9", 202.000, 44.000],
  ["M9", 202.000, 46.000],
  ["M9", 202.000, 48.000],
  ["M9", 202.000, 50.000],
  ["M9", 202.000, 52.000],
  ["M9", 202.000, 54.000],
  ["M9", 202.000, 56.000],
  ["M9", 202.000, 58.000],
  ["M9", 202.000, 92.000],
  ["M9", 202.000, 94.000],
  ["M9", 202.000, 96.000],
  ["M9", 202.000, 98.000],
  ["M9", 202.000, 100.000],
  ["M9", 202.000, 102.000],
  ["M9", 202.000, 104.000],
  ["M9", 202.000, 106.000],
  ["M9", 202.000, 108.000],
  ["M9", 202.000, 142.000],
  ["M9", 202.000, 144.000],
  ["M9", 202.000, 146.000],
  ["M9", 202.000, 148.000],
  ["M9", 202.000, 150.000],
  ["M9", 202.000, 152.000],
  ["M9", 202.000, 154.000],
  ["M9", 202.000, 156.000],
  ["M9", 202.000, 158.000],
  ["M9", 202.000, 192.000],
  ["M9", 202.000, 194.000],
  ["M9", 202.000, 196.000],
  ["M9", 202.000, 198.000],
  ["M9", 202.000, 200.000],
  ["M9", 202.000, 202.000],
  ["M9", 202.000, 204.000],
  ["M9", 202.000, 206.000],
  ["M9", 202.000, 208.000],
  ["M9", 252.000, 42.000],
  ["M9", 252.000, 44.000],
  ["M9", 252.000, 46.000],
  ["M9", 252.000, 48.000],
  ["M9", 252.000, 50.000],
  ["M9", 252.000, 52.000],
  ["M9", 252.000, 54.000],
  ["M9", 252.000, 56.000],
  ["M9", 252.000, 58.000],
  ["M9", 252.000, 92.000],
  ["M9", 252.000, 94.000],
  ["M9", 252.000, 96.000],
  ["M9", 252.000, 98.000],
  ["M9", 252.000, 100.000],
  ["M9", 252.000, 102.000],
  ["M9", 252.000, 104.000],
  ["M9", 252.000, 106.000],
  ["M9", 252.000, 108.000],
  ["M9", 252.000, 142.000],
  ["M9", 252.000, 144.000],
  ["M9", 252.000, 146.000],
  ["M9", 252.000, 148.000],
  ["M9", 252.000, 150.000],
  ["M9", 252.000, 152.000],
  ["M9", 252.000, 154.000],
  ["M9", 252.000, 156.000],
  ["M9", 252.000, 158.000],
  ["M9", 252.000, 192.000],
  ["M9", 252.000, 194.000],
  ["M9", 252.000, 196.000],
  ["M9", 252.000, 198.000],
  ["M9", 252.000, 200.000],
  ["M9", 252.000, 202.000],
  ["M9", 252.000, 204.000],
  ["M9", 252.000, 206.000],
  ["M9", 252.000, 208.000],
  ["M9", 302.000, 142.000],
  ["M9", 302.000, 144.000],
  ["M9", 302.000, 146.000],
  ["M9", 302.000, 148.000],
  ["M9", 302.000, 150.000],
  ["M9", 302.000, 152.000],
  ["M9", 302.000, 154.000],
  ["M9", 302.000, 156.000],
  ["M9", 302.000, 158.000],
  ["M9", 302.000, 192.000],
  ["M9", 302.000, 194.000],
  ["M9", 302.000, 196.000],
  ["M9", 302.000, 198.000],
  ["M9", 302.000, 200.000],
  ["M9", 302.000, 202.000],
  ["M9", 302.000, 204.000],
  ["M9", 302.000, 206.000],
  ["M9", 302.000, 208.000],
  ["M9", 352.000, 142.000],
  ["M9", 352.000, 144.000],
  ["M9", 352.000, 146.000],
  ["M9", 352.000, 148.000],
  ["M9", 352.000, 150.000],
  ["M9", 352.000, 152.000],
  ["M9", 352.000, 154.000],
  ["M9", 352.000, 156.000],
  ["M9", 352.000, 158.000],
  ["M9", 352.000, 192.000],
  ["M9", 352.000, 194.000],
  ["M9", 352.000, 196.000],
  ["M9", 352.000, 198.000],
  ["M9", 352.000, 200.000],
  ["M9", 352.000, 202.000],
  ["M9", 352.000, 204.000],
  ["M9", 352.000, 206.000],
  ["M9", 352.000, 208.000],
  ["M9", 402.000, 142.000],
  ["M9", 402.000, 144.000],
  ["M9", 402.000, 146.000],
  ["M9", 402.000, 148.000],
  ["M9", 402.000, 150.000],
  ["M9", 402.000, 152.000],
  ["M9", 402.000, 154.000],
  ["M9", 402.000, 156.000],
  ["M9", 402.000, 158.000],
  ["M9", 402.000, 192.000],
  ["M9", 402.000, 194.000],
  ["M9", 402.000, 196.000],
  ["M9", 402.000, 198.000],
  ["M9", 402.000, 200.000],
  ["M9", 402.000, 202.000],
  ["M9", 402.000, 204.000],
  ["M9", 402.000, 206.000],
  ["M9", 402.000, 208.000],
  ["M9", 452.000, 142.000],
  ["M9", 452.000, 144.000],
  ["M9", 452.000, 146.000],
  ["M9", 452.000, 148.000],
  ["M9", 452.000, 150.000],
  ["M9", 452.000, 152.000],
  ["M9", 452.000, 154.000],
  ["M9", 452.000, 156.000],
  ["M9", 452.000, 158.000],
  ["M9", 452.000, 192.000],
  ["M9", 452.000, 194.000],
  ["M9", 452.000, 196.000],
  ["M9", 452.000, 198.000],
  ["M9", 452.000, 200.000],
  ["M9", 452.000, 202.000],
  ["M9", 452.000, 204.000],
  ["M9", 452.000, 206.000],
  ["M9", 452.000, 208.000],
  ["M9", 502.000, 142.000],
  ["M9", 502.000, 144.000],
  ["M9", 502.000, 146.000],
  ["M9", 502.000, 148.000],
  ["M9", 502.000, 150.000],
  ["M9", 502.000, 152.000],
  ["M9", 502.000, 154.000],
  ["M9", 502.000, 156.000],
  ["M9", 502.000, 158.000],
  ["M9", 502.000, 192.000],
  ["M9", 502.000, 194.000],
  ["M9", 502.000, 196.000],
  ["M9", 502.000, 198.000],
  ["M9", 502.000, 200.000],
  ["M9", 502.000, 202.000],
  ["M9", 502.000, 204.000],
  ["M9", 502.000, 206.000],
  ["M9", 502.000, 208.000],
  ["M9", 512.000, 208.760],
  ["M9", 512.000, 210.760],
  ["M9", 512.000, 212.760],
  ["M9", 512.000, 214.760],
  ["M9", 512.000, 216.760],
  ["M9", 512.000, 230.360],
  ["M9", 512.000, 232.360],
  ["M9", 512.000, 234.360],
  ["M9", 512.000, 236.360],
  ["M9", 512.000, 238.360],
  ["M9", 452.000, 208.760],
  ["M9", 452.000, 210.760],
  ["M9", 452.000, 212.760],
  ["M9", 452.000, 214.760],
  ["M9", 452.000, 216.760],
  ["M9", 452.000, 230.360],
  ["M9", 452.000, 232.360],
  ["M9", 452.000, 234.360],
  ["M9", 452.000, 236.360],
  ["M9", 452.000, 238.360],
  ["M9", 422.000, 208.760],
  ["M9", 422.000, 210.760],
  ["M9", 422.000, 212.760],
  ["M9", 422.000, 214.760],
  ["M9", 422.000, 216.760],
  ["M9", 422.000, 230.360],
  ["M9", 422.000, 232.360],
  ["M9", 422.000, 234.360],
  ["M9", 422.000, 236.360],
  ["M9", 422.000, 238.360],
  ["M9", 362.000, 208.760],
  ["M9", 362.000, 210.760],
  ["M9", 362.000, 212.760],
  ["M9", 362.000, 214.760],
  ["M9", 362.000, 216.760],
  ["M9", 362.000, 230.360],
  ["M9", 362.000, 232.360],
  ["M9", 362.000, 234.360],
  ["M9", 362.000, 236.360],
  ["M9", 362.000, 238.360],
  ["M9", 332.000, 208.760],
  ["M9", 332.000, 210.760],
  ["M9", 332.000, 212.760],
  ["M9", 332.000, 214.760],
  ["M9", 332.000, 216.760],
  ["M9", 332.000, 230.360],
  ["M9", 332.000, 232.360],
  ["M9", 332.000, 234.360],
  ["M9", 332.000, 236.360],
  ["M9", 332.000, 238.360],
  ["M9", 272.000, 208.760],
  ["M9", 272.000, 210.760],
  ["M9", 272.000, 212.760],
  ["M9", 272.000, 214.760],
  ["M9", 272.000, 216.760],
  ["M9", 272.000, 230.360],
  ["M9", 272.000, 232.360],
  ["M9", 272.000, 234.360],
  ["M9", 272.000, 236.360],
  ["M9", 272.000, 238.360],
  ["M9", 252.000, 208.760],
  ["M9", 252.000, 210.760],
  ["M9", 252.000, 212.760],
  ["M9", 252.000, 214.760],
  ["M9", 252.000, 216.760],
  ["M9", 252.000, 230.360],
  ["M9", 252.000, 232.360],
  ["M9", 252.000, 234.360],
  ["M9", 252.000, 236.360],
  ["M9", 252.000, 238.360],
  ["M9", 192.000, 208.760],
  ["M9", 192.000, 210.760],
  ["M9", 192.000, 212.760],
  ["M9", 192.000, 214.760],
  ["M9", 192.000, 216.760],
  ["M9", 192.000, 230.360],
  ["M9", 192.000, 232.360],
  ["M9", 192.000, 234.360],
  ["M9", 192.000, 236.360],
  ["M9", 192.000, 238.360],
  ["M9", 162.000, 208.760],
  ["M9", 162.000, 210.760],
  ["M9", 162.000, 212.760],
  ["M9", 162.000, 214.760],
  ["M9", 162.000, 216.760],
  ["M9", 162.000, 230.360],
  ["M9", 162.000, 232.360],
  ["M9", 162.000, 234.360],
  ["M9", 162.000, 236.360],
  ["M9", 162.000, 238.360],
  ["M9", 102.000, 208.760],
  ["M9", 102.000, 210.760],
  ["M9", 102.000, 212.760],
  ["M9", 102.000, 214.760],
  ["M9", 102.000, 216.760],
  ["M9", 102.000, 230.360],
  ["M9", 102.000, 232.360],
  ["M9", 102.000, 234.360],
  ["M9", 102.000, 236.360],
  ["M9", 102.000, 238.360],
  ["M9", 72.000, 208.760],
  ["M9", 72.000, 210.760],
  ["M9", 72.000, 212.760],
  ["M9", 72.000, 214.760],
  ["M9", 72.000, 216.760],
  ["M9", 72.000, 230.360],
  ["M9", 72.000, 232.360],
  ["M9", 72.000, 234.360],
  ["M9", 72.000, 236.360],
  ["M9", 72.000, 238.360],
  ["M9", 12.000, 208.760],
  ["M9", 12.000, 210.760],
  ["M9", 12.000, 212.760],
  ["M9", 12.000, 214.760],
  ["M9", 12.000, 216.760],
  ["M9", 12.000, 230.360],
  ["M9", 12.000, 232.360],
  ["M9", 12.000, 234.360],
  ["M9", 12.000, 236.360],
  ["M9", 12.000, 238.360],
  ["M9", 12.000, 16.544],
  ["M9", 12.000, 18.544],
  ["M9", 12.000, 20.544],
  ["M9", 12.000, 22.544],
  ["M9", 12.000, 24.544],
  ["M9", 12.000, 38.144],
  ["M9", 12.000, 40.144],
  ["M9", 12.000, 42.144],
  ["M9", 12.000, 44.144],
  ["M9", 12.000, 46.144],
  ["M9", 72.000, 16.544],
  ["M9", 72.000, 18.544],
  ["M9", 72.000, 20.544],
  ["M9", 72.000, 22.544],
  ["M9", 72.000, 24.544],
  ["M9", 72.000, 38.144],
  ["M9", 72.000, 40.144],
  ["M9", 72.000, 42.144],
  ["M9", 72.000, 44.144],
  ["M9", 72.000, 46.144],
  ["M9", 102.000, 16.544],
  ["M9", 102.000, 18.544],
  ["M9", 102.000, 20.544],
  ["M9", 102.000, 22.544],
  ["M9", 102.000, 24.544],
  ["M9", 102.000, 38.144],
  ["M9", 102.000, 40.144],
  ["M9", 102.000, 42.144],
  ["M9", 102.000, 44.144],
  ["M9", 102.000, 46.144],
  ["M9", 162.000, 16.544],
  ["M9", 162.000, 18.544],
  ["M9", 162.000, 20.544],
  ["M9", 162.000, 22.544],
  ["M9", 162.000, 24.544],
  ["M9", 162.000, 38.144],
  ["M9", 162.000, 40.144],
  ["M9", 162.000, 42.144],
  ["M9", 162.000, 44.144],
  ["M9", 162.000, 46.144],
]
