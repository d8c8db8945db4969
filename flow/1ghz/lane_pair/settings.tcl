# lane_pair layout settings of the 1 GHz grade that differ from the 900 MHz
# grade's (flow/lane_pair/settings.tcl), by stage
