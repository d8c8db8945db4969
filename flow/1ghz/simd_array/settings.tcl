# simd_array layout settings of the 1 GHz grade that differ from the 900 MHz
# grade's (flow/simd_array/settings.tcl), by stage

# clock tree: each partition is held to the middle of the arrivals at the
# stations and nodes on its own ports, which the boundary skew measures.
# Held to the median of all of them, u_part2 stood 34.6 ps before one of its
# own stations, over the grade's limit of 29.1 ps.
set partition_balance_reference own

# routed ECO: output chains under this setup slack are laid again west of
# the port strip's column (flow/simd_array/eco.tcl). scan_out[0] missed by
# 29 ps at sign-off on a chain whose last net the router led round that
# column; laid again 14 um west of the strip it missed by 9.9 ps, and a
# trial 20 um west read 10 ps better in the stage's own timing.
set port_chain_margin 10
set port_chain_inset 20.0
set port_chain_step 60.0
set port_chain_buffer BUFx12f_ASAP7_75t_SL
