# lane_pair hand-off views of one corner: Liberty timing model, and the LEF
# abstract with the slow corner

source flow/lane_pair/settings.tcl
source flow/lane_pair/backend_settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/lane_pair/stage_common.tcl

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold at the top.
read_db $::env(FINAL)
read_corners [list $::env(CORNER)]
read_tree_sdc $::env(SDC) [list read_spef $::env(SPEF)]

write_timing_model -library_name lane_pair_$::env(CORNER) -cell_name lane_pair $::env(OUT)

# LEF abstract
#
# The abstract blocks every layer in use over the bounding box of all shapes.
# The supply straps stand up to 23 nm past the south and north edges, so the
# M5 obstruction would cover the strip below the bus pins and no wire of the
# top could reach them. The obstructions are clipped to the outline.
#
# The top's drop analysis feeds a partition's current into the centre of each
# rectangle of its supply pins, so a full-height strap took its whole share at
# its midpoint, several microns of thin strap away from the mesh's stacks
# (7.96% at the top). Each M5 strap is therefore stated as a column of
# abutting rectangles of about 5.6 um, which spreads the current along the
# strap as the partition's cells draw it. The metal is the same.
if {[info exists ::env(ABSTRACT)]} {
  set unclipped $::env(ABSTRACT).unclipped
  write_abstract_lef -bloat_occupied_layers $unclipped

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

  set source [open $unclipped]
  set target [open $::env(ABSTRACT) w]
  set in_obstruction 0
  set supply_pin 0
  set layer ""
  set clipped 0
  set split 0
  while {[gets $source line] >= 0} {
    if {[regexp {^  OBS$} $line]} { set in_obstruction 1 }
    if {[regexp {^  END$} $line]} { set in_obstruction 0 }
    if {[regexp {^  PIN (\S+)$} $line -> pin]} { set supply_pin [expr {$pin in {VDD VSS}}] }
    if {[regexp {^  END (\S+)$} $line]} { set supply_pin 0 }
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    set is_rect [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
    if {$in_obstruction && $is_rect} {
      lassign $outline left bottom right top
      set line [format "%sRECT  %g %g %g %g ;" $indent [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
        [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
      incr clipped
    } elseif {$supply_pin && $is_rect && $layer eq $strap_layer && $y2 - $y1 > 2 * $strap_pin_piece} {
      set pieces [expr {int(round(($y2 - $y1) / $strap_pin_piece))}]
      set rows {}
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set from [expr {$y1 + ($y2 - $y1) * $piece / $pieces}]
        set to [expr {$piece == $pieces - 1 ? $y2 : $y1 + ($y2 - $y1) * ($piece + 1) / $pieces}]
        lappend rows [format "%sRECT  %s %.3f %s %.3f ;" $indent $x1 $from $x2 $to]
      }
      set line [join $rows \n]
      incr split
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $unclipped
  puts "abstract: $clipped obstruction rectangles clipped to the outline, $split supply straps in pieces"
}
