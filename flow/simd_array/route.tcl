# simd_array routing: global route, repair on its wires, detailed route

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/simd_array/constraints.tcl

read_db $::env(TREE)
read_top_corners
read_top_tree_sdc $::env(SDC)

# The partitions keep M1 to M5 under their outlines, so over them the buses
# have M6 and M7 alone; M8 and M9 carry the supply mesh only.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $::env(OUT)_congestion.rpt
estimate_parasitics -global_routing
source flow/simd_array/report.tcl

global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)_congestion_repaired.rpt
global_connect

detailed_route -output_drc $::env(OUT)_drc.rpt -verbose 1
set markers 0
if {[file exists $::env(OUT)_drc.rpt]} {
  set report [open $::env(OUT)_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match {*violation type*} $line]} { incr markers }
  }
  close $report
}
puts "figure router_violations $markers"

check_supplies_connected

write_db $::env(OUT).odb
write_def $::env(OUT).def

estimate_parasitics -global_routing
source flow/simd_array/report.tcl
