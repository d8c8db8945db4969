# lane_pair grid shapes past the outline, for the top's metal-only ECO
#
# The grid's vias on the rails at the top and bottom edges reach up to
# 23 nm past the outline, but the abstract that the top's router reads ends
# at the outline, so the router can place a wire closer to them than the
# rules allow. This lists every supply shape, metal and cut, that stands
# past the outline, in the partition's own coordinates, for the top to block.

read_db $::env(FINAL)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# The parts of one box past each edge of the outline
proc outside_parts {layer box} {
  lassign $::die_box left bottom right top
  lassign $box x1 y1 x2 y2
  set parts {}
  if {$y1 < $bottom} { lappend parts [list $layer $x1 $y1 $x2 [expr {min($y2, $bottom)}]] }
  if {$y2 > $top} { lappend parts [list $layer $x1 [expr {max($y1, $top)}] $x2 $y2] }
  if {$x1 < $left} { lappend parts [list $layer $x1 [expr {max($y1, $bottom)}] [expr {min($x2, $left)}] [expr {min($y2, $top)}]] }
  if {$x2 > $right} { lappend parts [list $layer [expr {max($x1, $right)}] [expr {max($y1, $bottom)}] $x2 [expr {min($y2, $top)}]] }
  return $parts
}

set shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set boxes [$sbox getViaBoxes]
      } else {
        set boxes [list $sbox]
      }
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        lappend shapes {*}[outside_parts $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}
set shapes [lsort -unique $shapes]

# Signal wires must end inside the outline
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lassign [list [[$wire getBBox] xMin] [[$wire getBBox] yMin] [[$wire getBBox] xMax] [[$wire getBBox] yMax]] x1 y1 x2 y2
  if {$x1 < [lindex $die_box 0] || $y1 < [lindex $die_box 1] || $x2 > [lindex $die_box 2] || $y2 > [lindex $die_box 3]} {
    error "edge shapes: the wire of [$net getName] runs past the outline"
  }
}

set counts {}
foreach shape $shapes { dict incr counts [lindex $shape 0] }
set file [open $::env(OUT) w]
puts $file "# Supply shapes of lane_pair past its outline, in database units of its own"
puts $file "# origin; written by flow/lane_pair/edge_shapes.tcl from $::env(FINAL)"
puts $file "set partition_edge_shapes \{"
foreach shape $shapes { puts $file "  \{$shape\}" }
puts $file "\}"
close $file
puts "edge shapes: [llength $shapes] shapes past the outline ([join [lmap {layer count} $counts {list $layer $count}] {, }])"
