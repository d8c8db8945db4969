# Timing corners: Liberty of each, with the SRAM's typical view, and the kit's wire values

proc read_corners {corners} {
  set libraries {slow LIBS_SS typical LIBS_TT fast LIBS_FF}
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([dict get $libraries $corner]) { read_liberty -corner $corner $lib }
  }
  set_dont_use $::env(DONT_USE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Constraints for a stage behind the tree: at_mean_arrival then takes its
# reference pin from the built tree, with the wires that the stage gives.
# Reading constraints drops the parasitics, so they are made again after.
proc read_tree_sdc {file parasitics} {
  {*}$parasitics
  set ::clock_tree_built 1
  read_sdc_strict $file
  set_propagated_clock [all_clocks]
  {*}$parasitics
}

# Figures of a stage, with the parasitics in place: slack at both corners,
# cells without fill and taps, utilization with taps and SRAMs, SLVT share
proc report_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set fill 0
  set slvt 0
  set cell_area 0.0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  puts [format "figure cells %d" $cells]
  puts [format "figure cell_area_um2 %.1f" $cell_area]
  puts [format "figure fillers %d" $fill]
  puts [format "figure utilization_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
  puts [format "figure slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts [format "figure setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts [format "figure setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "figure hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
