# simd_array hand-off views of one corner: Liberty timing model, and the LEF
# abstract with the slow corner

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/simd_array/constraints.tcl

# One corner a session, with the partition's view of the same corner
read_db $::env(FINAL)
set corner $::env(CORNER)
define_corners $corner
set kit_libs [dict get {slow LIBS_SS typical LIBS_TT fast LIBS_FF} $corner]
foreach lib $::env($kit_libs) { read_liberty -corner $corner $lib }
read_liberty -corner $corner $::env(PARTITION_LIB)

# Port budgets count from the mean arrival at this session's own corner.
read_spef $::env(SPEF)
set ::clock_tree_built 1
port_reference_corner $corner
read_top_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name simd_array_$corner -cell_name simd_array $::env(OUT)

# LEF abstract
#
# The abstract blocks every layer in use over the L and leaves the notch free
# for the controller tile. write_abstract_lef blocks the bounding box, so each
# obstruction is replaced by the L's two rectangles: the full-width upper part
# and the arm left of the notch.
if {[info exists ::env(ABSTRACT)]} {
  set unclipped $::env(ABSTRACT).unclipped
  write_abstract_lef -bloat_occupied_layers $unclipped

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corners [lmap point [[$block getDieAreaPolygon] getPoints] {
    lmap value $point {expr {double($value) / $dbu}}
  }]
  set xs [lsort -real -unique [lmap point $corners {lindex $point 0}]]
  set ys [lsort -real -unique [lmap point $corners {lindex $point 1}]]
  if {[llength $corners] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
    error "abstract: the die is not an L of six corners: $corners"
  }
  lassign $xs left notch_x right
  lassign $ys bottom notch_y top
  if {[list $notch_x $bottom] ni $corners || [list $right $notch_y] ni $corners} {
    error "abstract: the notch is not at the lower right: $corners"
  }
  set arm [list $left $bottom $notch_x $notch_y]
  set upper [list $left $notch_y $right $top]

  set source [open $unclipped]
  set target [open $::env(ABSTRACT) w]
  set in_obstruction 0
  set layer_done 0
  set layers 0
  while {[gets $source line] >= 0} {
    if {[regexp {^  OBS$} $line]} { set in_obstruction 1 }
    if {[regexp {^  END$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER } $line]} { set layer_done 0 }
    if {$in_obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
      if {$layer_done} continue
      set line [join [lmap box [list $upper $arm] {format "%sRECT  %g %g %g %g ;" $indent {*}$box}] \n]
      set layer_done 1
      incr layers
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $unclipped
  puts "abstract: obstructions of $layers layers drawn as the L"
}

# The input ports' setup and hold tables from the timer (flow/view_constraints.tcl
# gives the reason). rst_n keeps the model writer's: its one path is bounded
# by a maximum delay that leaves clock latency out
# (constraints/simd_array_crossings.sdc), which no setup arc can carry.
# VIEW_TABLES=writer leaves the writer's tables, for the check's bad input
# (make handoff-liberty-writer) only.
source flow/view_constraints.tcl
if {[info exists ::env(VIEW_TABLES)] && $::env(VIEW_TABLES) eq "writer"} {
  puts "view constraints: the model writer's tables are left as written"
} else {
  view_constraints::rewrite $::env(OUT) {rst_n}
}

