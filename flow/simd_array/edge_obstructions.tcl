# Partition supply shapes past the outline, as routing obstructions
#
# The grid vias on a partition's upper and lower rails stand up to 23 nm
# past its outline, where the abstract that the router reads has nothing,
# so a top wire could come closer to them than the spacing rules allow.
# Each routing stage blocks them for its session and takes the blocks out
# again before it writes the database.

source $::env(EDGE_SHAPES)

proc placed_box {inst box} {
  lassign $box x1 y1 x2 y2
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  switch [$inst getOrient] {
    R0 { set placed [list $x1 $y1 $x2 $y2] }
    MY { set placed [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
    MX { set placed [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
    R180 { set placed [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
    default { error "edge obstructions: [$inst getName] has orientation [$inst getOrient]" }
  }
  lassign $placed x1 y1 x2 y2
  list [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
}

proc block_partition_edges {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} continue
    foreach shape $::partition_edge_shapes {
      lassign $shape layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} { error "edge obstructions: no layer $layer_name" }
      lappend obstructions [odb::dbObstruction_create $block $layer {*}[placed_box $inst [list $x1 $y1 $x2 $y2]]]
    }
  }
  if {![llength $obstructions]} { error "edge obstructions: no partition shape was blocked" }
  puts "edge obstructions: [llength $obstructions] partition shapes past the outline blocked"
  return $obstructions
}

proc unblock_partition_edges {obstructions} {
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
}
