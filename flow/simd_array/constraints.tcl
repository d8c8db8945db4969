# Constraints of the layout stages

source $::env(LAYOUT_HOOKS)

# Both sign-off modes hold scan_en by case analysis, so no path from it is
# timed there. The shared SDC gives it a budget on each clock, and the hclk one
# leaves nothing for the core flops (1111 ps in a 1111 ps cycle), so the layout
# times the core flops' scan enable by its clk budget alone.
#
# scan_en changes only between shift and capture, which the tester separates
# by at least one shift cycle of 10 ns, so the layout gives its buffer tree
# the whole core cycle. With the op link's 444 ps it reached the far
# partitions 45 to 130 ps late, and repair spent SLVT cells on a net that no
# mode times.
proc read_top_sdc {file} {
  read_sdc_strict $file
  set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival hclk] -max 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# Behind the tree the clocks are propagated and at_mean_arrival takes its
# reference pin from the built tree, at the slow corner as sign-off does for
# setup. With both corners the reference had sat 13 to 20 ps nearer the AXI
# input registers' arrival than sign-off's, so repair saw margin that sign-off
# did not.
proc read_top_tree_sdc {file} {
  set ::clock_tree_built 1
  port_reference_corner slow
  read_top_sdc $file
  set_propagated_clock [all_clocks]
}

# Slow and fast corners, each with the partition's own view
proc read_top_corners {} {
  define_corners slow fast
  foreach corner {slow fast} kit {LIBS_SS LIBS_FF} view {PARTITION_LIB PARTITION_LIB_FF} {
    foreach lib $::env($kit) { read_liberty -corner $corner $lib }
    if {$::env($view) eq ""} { error "no $corner timing view of the partition" }
    read_liberty -corner $corner $::env($view)
  }
  set_dont_use $::env(DONT_USE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}
