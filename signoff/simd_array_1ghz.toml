# simd_array at the 1 GHz grade: the 900 MHz grade's function, synthesized
# from the patched copy, in the same L and at the same pins
include = ["signoff/simd_array_1ghz.limits.toml", "signoff/simd_array_common.toml"]
name = "simd_array_1ghz"
design = "build/1ghz/designs/simd_array.json"

[vars]
lane_pair_views = "build/1ghz/lane_pair"

[files]
synth = "build/1ghz/simd_array/1_synth.v"
def = "build/1ghz/simd_array/6_final.def"
gds = "build/1ghz/simd_array/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/simd_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/simd_array_shift.sdc"]

# The chip places this grade in the L that release 1.1 fills: outline,
# ports, pin shapes and pin order are held to release 1.1's final top
# (signoff/simd_array_pins.def). The placement and the clock tree are this
# grade's own.
[frozen]
start = "signoff/simd_array_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a speed grade of release 1.1 that drops into the same L: its own cells, placement and clock tree, with release 1.1's outline and pins"
