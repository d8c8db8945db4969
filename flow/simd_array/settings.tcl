# simd_array layout settings, by stage

# floorplan
set partition_master lane_pair
set edge_margin 4.32
set partition_channel 9.936
set spine_height 10.8
set station_span 80.0
set node_depth 40.0
set tap_distance 25
set partition_halo 1.0
set hub_pin_layers {M4 M6}
set hub_step 0.144
set port_setback 0.1

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set mesh_m8_width 1.0
# The partitions' M5 straps take their supply only where an M8 strap of the
# same net crosses them. At a 10.8 um pitch the drop along the straps to the
# SRAMs' pins was 0.86% (0.95% at 1 GHz) against the partition's 0.6%, and
# half the pitch cuts that part of the drop about fourfold. Offset 4.6 keeps
# every strap centre at least 1.33 um from the pin edges.
set mesh_m8_pitch 5.4
set mesh_m8_offset 4.6
set mesh_m9_width 1.6
set mesh_m9_pitch 10.0
set mesh_m9_offset 2.0
set stack_cut_pitch 0.078
# Two cut rows a stack, so that the doubled stacks take about as many M6
# tracks over the partitions as four rows did at the 10.8 um pitch.
set stack_rows 2
set mesh_cut_pitch 0.114
set bump_pitch 50.0
set bump_pad 16.0
set sram_bump_pad 8.0
set bump_point_step 2.0
# Fine-pitch bumps: centres at least 25 um apart, which is also the spacing of
# the two 50 um grids along each axis, and pads at least 8 um apart.
set bump_min_pitch 25.0
set bump_min_gap 8.0

# scan
set scan_core_chains 9
set scan_core_first 64
set scan_fabric_chain 73
# The reduction stations brought the core clock to 5,423 flops, 603 for each
# of the nine chains that the scan ports leave it, within the about 600 that
# the specification asks for.
set scan_chain_limit 610
set scan_order clock_net

# placement
set place_density 0.55
set slew_margin 20
set cap_margin 10
set signal_layers M2-M7

# clock tree and repair
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skews {30 45 63 80}
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_balance_tolerance 30
set partition_balance_tolerance 15
set partition_balance_reference stations
set hold_margin 10
set routed_setup_margin 20
# The routed ECO sizes, in place, every path under this setup slack
# (flow/simd_array/eco.tcl): flat timing counts port budgets from a reference
# 23.8 ps after the top's own (c694c0d), and aims at 15 ps.
set eco_setup_margin 40
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set clock_layers M4-M7
set route_adjustments {M2 0.3 M3 0.3 M4 0.3 M5 0.3 M6 0.3 M7 0.3}
set port_buffer BUFx3_ASAP7_75t_L
set eco_buffer BUFx4_ASAP7_75t_L

# final
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# a speed grade's own values, read last
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS)/simd_array/settings.tcl }
