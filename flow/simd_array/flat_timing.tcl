# Flat timing of simd_array and its eight partitions, from the final netlists
# and extracted parasitics of both levels' sign-off runs, in one mode at the
# slow and fast corners. Any setup or hold miss fails the run.

set top_run $::env(TOP_RUN)
set partition_run $::env(PARTITION_RUN)
set mode $::env(MODE)
set sdc $::env(MODE_SDC)

foreach lef $::env(LEFS) { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} kit {LIBS_SS LIBS_FF} {
  foreach lib $::env($kit) { read_liberty -corner $corner $lib }
}

# The partition is read as its netlist, not as a block, so its cells and
# wires are timed with the top's.
read_verilog $partition_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design -hier simd_array

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partition's own constraint on the SRAM's typical-only view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Parasitics: the top's, then each partition's under its instance
set netlist [open $top_run/layout/final.v]
set partitions [lmap {match name} [regexp -all -inline {\mlane_pair\s+(\S+)\s*\(} [read $netlist]] {set name}]
close $netlist
if {[llength $partitions] != 8} { error "flat timing: found [llength $partitions] partitions, not 8" }
foreach corner {slow fast} role_pattern {{*SS*.spef *slow*.spef} {*FF*.spef *fast*.spef}} {
  set found {}
  foreach run [list $top_run $partition_run] {
    set files {}
    foreach pattern $role_pattern { lappend files {*}[glob -nocomplain $run/parasitics/$pattern] }
    if {[llength $files] != 1} { error "flat timing: expected one $corner SPEF in $run/parasitics, found [llength $files]" }
    dict set found $run [lindex $files 0]
  }
  read_spef -corner $corner [dict get $found $top_run]
  foreach inst $partitions {
    read_spef -corner $corner -path $inst [dict get $found $partition_run]
  }
}

set failed 0
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set tns [total_negative_slack -corner $corner -max]
  puts [format "flat %s %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $mode $corner $setup $tns $hold]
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
