# simd_array: the top level, with eight copies of the hardened lane_pair
include = ["signoff/simd_array.limits.toml", "signoff/simd_array_common.toml"]
design = "design.json"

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
