# simd_array release 1.1: the bank-wait count as an ECO on release 1.0.3's
# routed top, held to the same limits (doc/eco.rst)
include = ["signoff/simd_array.limits.toml", "signoff/simd_array_common.toml"]
name = "simd_array-eco"
design = "build/simd_array_eco/src/design.json"

[vars]
lane_pair_views = "build/lane_pair"

[files]
synth = "build/simd_array_eco/1_synth.v"
def = "build/simd_array_eco/6_final.def"
gds = "build/simd_array_eco/6_final.gds"

# The release's final top as make rebuilds it. Fill is not compared; the ECO
# puts the hub's fill back by name wherever no new cell stands.
[frozen]
start = "build/simd_array/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the count's 32 flops, its clock gate and that gate's clock buffer, and 38 bits of the held reply and answer, to the clock tree; and it removes the gates of the changed registers' old cones that no longer drive anything (build/simd_array_eco/5_eco_changes.txt)"
# except: written by scripts/eco_frozen.py
# except: end

# Goals of the ECO: no start cell moves, and the cells added stay within
# twice the ECO's own estimate of 441 cells from the patched synthesis
# (build/simd_array_eco/cones.log). The die area goal is the limits file's.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 882
