# Port timing of the final top by interface, and the load and slew at its
# clock pins, for the integration notes

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/simd_array/constraints.tcl

read_db $::env(LAYOUT)
read_top_corners
read_top_tree_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set tables $::env(TABLES)
file mkdir $tables

# Worst path of a kind from or to a set of ports, as slack, start and end
proc worst_path {ports side delay corner} {
  set paths [find_timing_paths -$side $ports -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return {- - -} }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  list [format %.1f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]
}

# Interfaces in the order of the specification's port tables. Scan paths are
# timed in the functional mode too, where scan_en holds them off.
set interfaces {
  "core reset" {rst_n}
  "op link" {op_*}
  "result" {res_*}
  "AXI4 master" {axi_*}
  "AHB-Lite slave" {ahb_* hresetn}
  "scan" {scan_in* scan_out*}
}

set out [open $tables/ports.tsv w]
puts $out "interface\tdirection\tports\tsetup_slow_ps\tsetup_from\tsetup_to\thold_fast_ps\thold_from\thold_to"
foreach {interface patterns} $interfaces {
  foreach direction {input output} side {from to} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} continue
    set setup [worst_path $ports $side max slow]
    set hold [worst_path $ports $side min fast]
    puts [format "port %-16s %-6s %4d ports, setup %8s ps (slow), hold %8s ps (fast)" \
      $interface $direction [llength $ports] [lindex $setup 0] [lindex $hold 0]]
    puts $out [join [list $interface $direction [llength $ports] {*}$setup {*}$hold] \t]
  }
}
close $out

# Clock pins: the wire and pin load that the chip's driver sees, and the
# fastest and slowest edge at the pin, over both corners, behind the
# constraints' driving cell
set out [open $tables/clock_pins.tsv w]
puts $out "clock\tload_ff\tslew_fastest_ps\tslew_slowest_ps\tfirst_cell"
foreach clock {clk hclk} {
  set port [get_ports $clock]
  with_output_to_variable text { report_net -digits 4 $clock }
  if {![regexp {Total capacitance: ([\d.]+)-([\d.]+)} $text -> load_low load_high]} {
    error "port report: no load reported for $clock"
  }
  set loads [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == input"]
  if {[llength $loads] != 1} { error "port report: $clock drives [llength $loads] pins, not one buffer" }
  set iterm [sta::sta_to_db_pin [lindex $loads 0]]
  set first "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  set slowest [get_property $port slew_max]
  set fastest [get_property $port slew_min]
  puts [format "clock pin %-5s load %.2f fF, slew %.1f to %.1f ps, into %s" $clock $load_high $fastest $slowest $first]
  puts $out [format "%s\t%.2f\t%.1f\t%.1f\t%s" $clock $load_high $fastest $slowest $first]
}
close $out
