# lane_pair layout settings of the 1 GHz grade that differ from the 900 MHz
# grade's (flow/lane_pair/settings.tcl), by stage

# floorplan: the 900 MHz grade's outline (um), which fixes the L and the
# top's pins; at 54% the grade's netlist would ask for 78.19 x 112.32 um
set core_outline {77.76 112.32}
