# simd_array routing: global route, repair on its wires, detailed route

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/simd_array/constraints.tcl
source flow/simd_array/regions.tcl
source flow/simd_array/edge_obstructions.tcl

read_db $::env(TREE)
read_top_corners
read_top_tree_sdc $::env(SDC)
set edge_obstructions [block_partition_edges]

# The partitions keep M1 to M5 under their outlines, so over them the buses
# have M6 and M7 alone; M8 and M9 carry the supply mesh only. The congestion
# map's crowded edges lie in the spine stations and over the top row (M7),
# and all of them keep free tracks with 0.3 held back on every layer.
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::env(OUT)_congestion.rpt
estimate_parasitics -global_routing
source flow/simd_array/report.tcl

global_route -start_incremental
repair_timing -setup

# Hold repair alone may use the kit's delay cells, which the synthesis list
# bars. Freed for every repair, they became slow slew buffers on long wires.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

# Input buffers
#
# Every input that switches must meet a buffer before any logic or register.
# Hold repair has put one on most of them; the rest get one here, at the pin,
# so that the port drives no long wire. A buffer on every port at placement
# put 250 cells at the inner corner, and global routing overflowed there.
set clock_ports [lmap port [get_ports {clk hclk}] {get_full_name $port}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_buffers 0
set input_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set pin [$bterm getBBox]
  set location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer \
    -location $location
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} { error "input buffers: [$bterm getName] drives [llength $loads] pins after its buffer" }
  lappend input_buffers [[[lindex $loads 0] getInst] getName]
  incr port_buffers
}
puts "input buffers: $port_buffers"
join_regions "input buffers" $input_buffers

detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)_congestion_repaired.rpt
global_connect

detailed_route -output_drc $::env(OUT)_drc.rpt -verbose 1 {*}$routing_seed

# Repair on extracted wires
#
# Extraction found hold 40 ps short on a few scan and crossing paths that the
# estimates had met, and slews up to 15% over the limit where weak station
# flops drive the long hops. The repair routes its edits and extracts again.
# Every net is extracted exactly, and slews, loads and setup keep a margin:
# sign-off found an AXI input path 18 ps short that the repair had met.
# Station flops that still drive a slow wire are sized up by the ECO stage.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_extracted $rules $routed_setup_margin $hold_margin [list -output_drc $::env(OUT)_drc.rpt] \
  [list $slew_margin $cap_margin] 1

router_markers $::env(OUT)_drc.rpt

check_supplies_connected

unblock_partition_edges $edge_obstructions
write_db $::env(OUT).odb
write_def $::env(OUT).def

extract_parasitics -ext_model_file $rules
source flow/simd_array/report.tcl
