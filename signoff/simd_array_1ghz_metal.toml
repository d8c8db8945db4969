# simd_array at the 1 GHz grade after the metal-only ECO on its released
# top: the nets at the drc markers and along the partition edges routed
# again (flow/simd_array/metal_eco.tcl)
include = ["signoff/simd_array_1ghz.limits.toml", "signoff/simd_array_common.toml"]
name = "simd_array_1ghz_metal"
design = "build/1ghz/designs/simd_array.json"

[vars]
lane_pair_views = "build/1ghz/lane_pair"

[files]
synth = "build/1ghz/simd_array/1_synth.v"
def = "build/1ghz/simd_array_metal/6_final.def"
gds = "build/1ghz/simd_array_metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/simd_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/simd_array_shift.sdc"]

# Held to the released top as make rebuilds it. The router works on M2 to
# M7 and the vias V2 to V6 between them, so those are left out of layers,
# which lists the layers held unchanged: the pins' M1 and V1, and the grid's
# V7 to V9, M8 and M9. Cells, netlist, clock tree, fill and pins are held too.
[frozen]
start = "build/1ghz/simd_array/6_final.def"
keep = ["ports", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only ECO: the two nets at the M3 markers against the partitions' grid vias past their outline are routed again on M2 to M7 (build/1ghz/simd_array_metal/6_final_changes.txt)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
