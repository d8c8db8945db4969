# lane_pair layout settings, by stage

# floorplan
set utilization 0.54
set aspect 1.45
set sram_master fakeram7_128x64
set sram_channel 8.0
set sram_row_halo 1.0
set sram_bar_period 0.768
set tap_distance 25
set bus_pin_layer M5
set side_pin_layer M4
set neighbor_pin_reach 10.0
set neighbor_pin_pitch 0.096
set neighbor_pin_base 0.492

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 3.6

# scan
set scan_chains 8
set scan_chain_limit 600

# placement
set place_density 0.70
set port_buffer BUFx2_ASAP7_75t_L
set routing_layers M1-M5
set signal_layers M2-M5

# a speed grade's own values, read last
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS)/lane_pair/settings.tcl }
