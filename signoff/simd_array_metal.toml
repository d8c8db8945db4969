# simd_array of release 1.1 (900 MHz) after the metal-only ECO on its
# released ECO top: the nets along the partition edges routed again
# (flow/simd_array/metal_eco.tcl)
include = ["signoff/simd_array.limits.toml", "signoff/simd_array_common.toml"]
name = "simd_array-metal"
design = "build/simd_array_eco/src/design.json"

[vars]
lane_pair_views = "build/lane_pair"

[files]
synth = "build/simd_array_eco/1_synth.v"
def = "build/simd_array_metal/6_final.def"
gds = "build/simd_array_metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/simd_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/simd_array_shift.sdc"]

# Held to release 1.1's top as make rebuilds it. The router works on M2 to
# M7 and the vias V2 to V6 between them, so those are left out of layers,
# which lists the layers held unchanged: the pins' M1 and V1, and the grid's
# V7 to V9, M8 and M9. Cells, netlist, clock tree, fill and pins are held too.
[frozen]
start = "build/simd_array_eco/6_final.def"
keep = ["ports", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only ECO: the two nets at the M3 markers against the partitions' grid vias past their outline are routed again on M2 to M7 (build/simd_array_metal/6_final_changes.txt)"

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
