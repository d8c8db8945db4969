# simd_array final views: fill, legal placement check, DEF, database and netlist

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/checks.tcl

read_db $::env(ROUTED)

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros_legal $partition_master
check_supplies_connected

# Pins to the notch's edge
#
# The ports stand port_setback inside the outline while routing, because the
# router takes the notch as an obstruction. Each pin is now drawn out to the
# edge that it faces, so that the controller tile's wires end on the outline.
# The router's check of the pin strip then flags the pins' contact with the
# notch itself, and must find nothing against another net
# (pin_strip_markers in flow/checks.tcl).
set block [ord::get_db_block]
set reach [expr {round($port_setback * [$block getDbUnitsPerMicron])}]
set outline [[$block getDieAreaPolygon] getPoints]
set edges [lmap from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] {concat $from $to}]
set drawn {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} { error "final: pin [$bterm getName] has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $shape left bottom right top
    set facing 0
    foreach edge $edges {
      lassign $edge x1 y1 x2 y2
      if {$x1 == $x2 && $bottom >= min($y1, $y2) && $top <= max($y1, $y2)} {
        if {$x1 >= $right && $x1 - $right <= $reach} { lset shape 2 $x1; incr facing }
        if {$x1 <= $left && $left - $x1 <= $reach} { lset shape 0 $x1; incr facing }
      }
      if {$y1 == $y2 && $left >= min($x1, $x2) && $right <= max($x1, $x2)} {
        if {$y1 >= $top && $y1 - $top <= $reach} { lset shape 3 $y1; incr facing }
        if {$y1 <= $bottom && $bottom - $y1 <= $reach} { lset shape 1 $y1; incr facing }
      }
    }
    if {!$facing} { error "final: pin [$bterm getName] stands more than port_setback inside the outline" }
    lappend drawn $shape
    if {$shape eq [list $left $bottom $right $top]} continue
    set layer [$box getTechLayer]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$shape
    $bpin setPlacementStatus $status
  }
}

set xs [concat {*}[lmap shape $drawn {list [lindex $shape 0] [lindex $shape 2]}]]
set ys [concat {*}[lmap shape $drawn {list [lindex $shape 1] [lindex $shape 3]}]]
set strip [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
drt::check_drc -box $strip -output_file $::env(OUT)_pins_drc.rpt -marker_name pins
puts "final: [llength $drawn] pins drawn to the outline"
pin_strip_markers $::env(OUT)_pins_drc.rpt

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
