# Flat timing of simd_array and its eight partitions, from the final netlists
# and extracted parasitics of both levels' sign-off runs, in one mode at the
# slow and fast corners. Any setup or hold miss fails the run.

source flow/simd_array/flat_design.tcl

set top_run $::env(TOP_RUN)
set partition_run $::env(PARTITION_RUN)
set mode $::env(MODE)
set sdc $::env(MODE_SDC)

set reports $::env(FLAT_REPORTS)
set corners {slow fast}

read_flat_design $top_run $partition_run $corners

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partition's own constraint on the SRAM's typical-only view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

read_flat_parasitics $top_run $partition_run $corners

# Summary and the worst paths of each corner
file mkdir $reports
set failed 0
foreach corner $corners {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set tns [total_negative_slack -corner $corner -max]
  set summary [format "flat %s %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $mode $corner $setup $tns $hold]
  puts $summary

  set report $reports/flat_timing_${mode}_$corner.rpt
  sta::redirect_file_begin $report
  puts $summary
  foreach delay {max min} check {setup hold} {
    puts "\n$check: the 20 worst endpoints of each path group, by slack"
    report_checks -corner $corner -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end
  }
  foreach delay {max min} check {setup hold} {
    puts "\n$check: the worst path of each path group"
    report_checks -corner $corner -path_delay $delay -format full_clock_expanded
  }
  sta::redirect_file_end
  puts "flat $mode $corner report: $report"

  if {$setup < 0 || $hold < 0} {
    report_checks -corner $corner -path_delay min_max -group_path_count 3
    incr failed
  }
}
if {$failed} {
  puts "flat $mode: FAIL at $failed corners"
  exit 1
}
puts "flat $mode: pass"
