# Worst setup and hold slack of the top's paths by class, on a layout
# database at the slow (setup) and fast (hold) corners: top ports, hops into
# and out of the partitions, hops between partitions, the top's own
# register-to-register paths, and the crossings' bounded paths. Prints one
# line a class and the worst path of each.

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/simd_array/constraints.tcl

read_db $::env(LAYOUT)
read_top_corners
if {$::env(STAGE) eq "placed"} {
  read_top_sdc $::env(SDC)
  estimate_parasitics -placement
} else {
  read_top_tree_sdc $::env(SDC)
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  set start_partition [expr {!$start_port && [get_property [get_property $start instance] ref_name] eq "lane_pair"}]
  set end_partition [expr {!$end_port && [get_property [get_property $end instance] ref_name] eq "lane_pair"}]
  if {$start_port && $end_port} { return port_to_port }
  if {$start_port} { return top_input }
  if {$end_port} { return top_output }
  if {$start_partition && $end_partition} { return partition_to_partition }
  if {$end_partition} { return hop_into_partition }
  if {$start_partition} { return hop_out_of_partition }
  return top_internal
}

foreach {kind corner} {max slow min fast} {
  set worst [dict create]
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 200]
  foreach path $paths {
    set class [path_class $path]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock ne "" && $end_clock ne "" && [get_full_name $start_clock] ne [get_full_name $end_clock]} { set class crossing }
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    dict incr count $kind,$class
  }
  dict for {class entry} $worst {
    lassign $entry slack start end
    puts [format "class %s %-24s worst %8.1f ps  paths under 200 ps %6d  %s -> %s" $kind $class $slack \
      [dict get $count $kind,$class] $start $end]
  }
}
