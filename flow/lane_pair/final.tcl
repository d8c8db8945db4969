# lane_pair final database: fill, checks, hand-off netlist, extracted timing

source flow/lane_pair/settings.tcl
source flow/lane_pair/backend_settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/lane_pair/stage_common.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(ROUTED)
read_corners {slow fast}

# Fill
#
# Every row gap gets a filler of its neighbours' threshold implant. The kit's
# fillers carry only the M1 rails, so the routed wires stay as they are.
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(OUT)_drc.rpt
router_markers $::env(OUT)_drc.rpt
wiring_check

check_macros_legal $sram_master
check_supplies_connected
check_grid

# The router's patches are lost in extraction, so the database and its DEF
# are written first.
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# Timing on extracted parasitics
#
# The timer takes the extraction through its SPEF. The constraints are read
# once the parasitics are in, as at sign-off, so that the port budgets count
# from the register nearest the routed tree's mean arrival.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).spef
read_tree_sdc $::env(SDC) [list read_spef $::env(OUT).spef]
write_sdc $::env(OUT).sdc
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scene $corner -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -scene $corner -group_path_count 3 -format full_clock_expanded
  report_clock_skew -scenes $corner
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_figures
