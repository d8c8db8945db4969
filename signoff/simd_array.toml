# simd_array: the top level, with eight copies of the hardened lane_pair,
# from the patched copy of the sources
include = ["signoff/simd_array.limits.toml", "signoff/simd_array_common.toml"]
design = "build/source/src/design.json"

[vars]
lane_pair_views = "build/lane_pair"

[files]
synth = "build/simd_array/1_synth.v"
def = "build/simd_array/6_final.def"
gds = "build/simd_array/6_final.gds"

# modes, on the 900 MHz constraints
[[mode]]
name = "func"
sdc = ["constraints/simd_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/simd_array_shift.sdc"]

# The chip places the top in the L of release 1.1: outline, ports, pin shapes
# and pin order are held to that release's final top, whose outline and pins
# signoff/simd_array_pins.def keeps.
[frozen]
start = "signoff/simd_array_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the patched top that drops into release 1.1's L: its own cells, placement and clock tree, with release 1.1's outline and pins"
