# lane_pair settings of the 1 GHz grade from the clock tree on that differ
# from the 900 MHz grade's (flow/lane_pair/backend_settings.tcl), by stage
