# simd_array layout settings of the 1 GHz grade that differ from the 900 MHz
# grade's (flow/simd_array/settings.tcl), by stage
