# Figures of a stage: slack at the slow corner, cells and area of the top's own logic

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt 0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
set points [[$block getDieAreaPolygon] getPoints]
set die_area 0.0
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] ax ay
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] bx by
  set die_area [expr {$die_area + double($ax) * $by - double($bx) * $ay}]
}
set die_area [expr {abs($die_area) / 2 / $dbu / $dbu}]
set free_area [expr {$die_area - $partition_area}]

puts [format "figure cells %d" $cells]
puts [format "figure cell_area_um2 %.1f" $cell_area]
puts [format "figure die_area_um2 %.1f" $die_area]
puts [format "figure utilization_outside_partitions_pct %.1f" [expr {100.0 * $cell_area / $free_area}]]
puts [format "figure slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts [format "figure setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "figure hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
