# lane_pair settings from the clock tree to the hand-off views

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set clock_wire_layer M5
set clock_layers M2-M5

# timing repair, in ps
set setup_margin 10
set hold_margin 5

# global routing: share of each layer's tracks held back
set layer_adjustments {M2 0.4 M3 0.3 M4 0.15 M5 0.2}

# detailed routing, and repair on extracted wires (ps)
set route_end_iteration 64
set routed_setup_margin 10
set routed_hold_margin 8

# fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# views: supply straps stated as pin pieces of this length in the abstract
set strap_layer M5
set strap_pin_piece 5.6

# a speed grade's own values, read last
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS)/lane_pair/backend_settings.tcl }
