# simd_array layout settings of the 1 GHz grade that differ from the 900 MHz
# grade's (flow/simd_array/settings.tcl), by stage

# clock tree: each partition is held to the middle of the arrivals at the
# stations and nodes on its own ports, which the boundary skew measures.
# Held to the median of all of them, u_part2 stood 34.6 ps before one of its
# own stations, over the grade's limit of 29.1 ps.
set partition_balance_reference own
