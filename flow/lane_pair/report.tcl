# Figures of a placed stage: slack at the slow corner, cells, area, Vt share

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
puts [format "figure cells %d" $cells]
puts [format "figure cell_area_um2 %.1f" $cell_area]
puts [format "figure core_area_um2 %.1f" $core_area]
puts [format "figure utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "figure slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts [format "figure setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
