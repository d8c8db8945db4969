# Pin map of the final top for doc/pin_map.rst, by interface, from its DEF or database

set layout $::env(LAYOUT)
set out $::env(OUT)
set source_note $::env(SOURCE_NOTE)

if {[file extension $layout] eq ".def"} {
  foreach lef [concat $::env(LEFS) $::env(PARTITION_LEF)] { read_lef $lef }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc fixed {value} { format %.3f $value }

# Die outline and its edges
#
# An edge on the bounding box is named by its side; any other edge is one of
# the notch's inner edges.
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend outline [list [um $x] [um $y]]
}
set xs [lmap point $outline {lindex $point 0}]
set ys [lmap point $outline {lindex $point 1}]
set die_x1 [tcl::mathfunc::min {*}$xs]
set die_x2 [tcl::mathfunc::max {*}$xs]
set die_y1 [tcl::mathfunc::min {*}$ys]
set die_y2 [tcl::mathfunc::max {*}$ys]

set edges {}
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x1 y1
  lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
  if {$x1 == $x2} {
    if {$x1 == $die_x1} {
      set name west
    } elseif {$x1 == $die_x2} {
      set name east
    } else {
      set name "notch, x = [fixed $x1]"
    }
    lappend edges [list $name x $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  } else {
    if {$y1 == $die_y1} {
      set name south
    } elseif {$y1 == $die_y2} {
      set name north
    } else {
      set name "notch, y = [fixed $y1]"
    }
    lappend edges [list $name y $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
  }
}

# Nearest edge of a pin and the gap between the pin's outer side and it
proc nearest_edge {x1 y1 x2 y2} {
  set best {}
  foreach edge $::edges {
    lassign $edge name axis at low high
    if {$axis eq "x"} {
      set along [expr {($y1 + $y2) / 2}]
      set gap [expr {min(abs($x1 - $at), abs($x2 - $at))}]
    } else {
      set along [expr {($x1 + $x2) / 2}]
      set gap [expr {min(abs($y1 - $at), abs($y2 - $at))}]
    }
    if {$along < $low || $along > $high} continue
    if {![llength $best] || $gap < [lindex $best 1]} { set best [list $name $gap] }
  }
  return $best
}

# Pins
#
# Each port gets one row per bit: layer, centre, size, edge and gap.
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $shapes
    continue
  }
  if {[llength $shapes] != 1} { error "pin map: port $name has [llength $shapes] pin shapes, not one" }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  set edge [nearest_edge $x1 $y1 $x2 $y2]
  if {![llength $edge]} { error "pin map: port $name lies beside no edge of the die" }
  set direction [string tolower [$bterm getIoType]]
  dict set pins $name [list $direction $layer [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] \
    [expr {$x2 - $x1}] [expr {$y2 - $y1}] {*}$edge]
}
if {![dict size $pins]} { error "pin map: no signal port in $layout" }

# Ports by name, bits in order
proc port_of {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
  list $name -1
}

set ports {}
dict for {name pin} $pins {
  lassign [port_of $name] base bit
  dict lappend ports $base [list $bit $name]
}

# Interfaces in the order of the specification's port tables
set interfaces {
  "clocks and resets" {clk hclk rst_n hresetn axi_aresetn}
  "scan" {scan_*}
  "op link" {op_*}
  "result" {res_*}
  "AHB-Lite slave" {ahb_*}
  "AXI4 master" {axi_*}
}
set grouped {}
foreach {title patterns} $interfaces {
  set members {}
  foreach pattern $patterns {
    foreach base [lsort [dict keys $ports]] {
      if {[string match $pattern $base] && $base ni $members && ![dict exists $grouped $base]} {
        lappend members $base
      }
    }
  }
  foreach base $members { dict set grouped $base $title }
  dict set interface_ports $title $members
}
foreach base [dict keys $ports] {
  if {![dict exists $grouped $base]} { error "pin map: port $base belongs to no interface" }
}

# Port rows: layers, x, y of the lowest and highest bit, edge and least gap
proc port_row {base} {
  set bits [lsort -integer -index 0 [dict get $::ports $base]]
  set layers {}
  set xs {}
  set gaps {}
  set edges {}
  foreach entry $bits {
    lassign [dict get $::pins [lindex $entry 1]] direction layer x y width height edge gap
    if {$layer ni $layers} { lappend layers $layer }
    if {[fixed $x] ni $xs} { lappend xs [fixed $x] }
    if {$edge ni $edges} { lappend edges $edge }
    lappend gaps $gap
  }
  set first [dict get $::pins [lindex $bits 0 1]]
  set last [dict get $::pins [lindex $bits end 1]]
  set width [llength $bits]
  set label [expr {$width > 1 ? "${base}\[[lindex $bits end 0]:[lindex $bits 0 0]\]" : $base}]
  list $label [lindex $first 0] $width [join [lsort $layers] ", "] [join $edges "; "] [join $xs ", "] \
    [fixed [lindex $first 3]] [fixed [lindex $last 3]] [fixed [tcl::mathfunc::min {*}$gaps]]
}

proc table_rows {rows} {
  set text ""
  foreach row $rows {
    append text "   * - ``[lindex $row 0]``\n"
    foreach cell [lrange $row 1 end] { append text "     - $cell\n" }
  }
  return $text
}

# Summary figures
set layer_count {}
set sizes {}
set all_gaps {}
set all_y {}
dict for {name pin} $pins {
  lassign $pin direction layer x y width height edge gap
  dict incr layer_count $layer
  dict incr sizes "[fixed $width] x [fixed $height] um on $layer"
  lappend all_gaps $gap
  lappend all_y $y
}

set file [open $out w]
puts $file "Pin map of simd_array"
puts $file "====================="
puts $file ""
puts $file "This file is generated by ``make pin-map`` (``scripts/pin_map.tcl``) from"
puts $file "$source_note It is regenerated, not edited, whenever the top's"
puts $file "database changes."
puts $file ""
puts $file [format "Coordinates are in um in the array's own frame, with the origin at the"]
puts $file [format "lower-left corner of its bounding box (%s x %s um). The die has %d signal" \
  [fixed [expr {$die_x2 - $die_x1}]] [fixed [expr {$die_y2 - $die_y1}]] [dict size $pins]]
puts $file [format "pins between y = %s and %s um. A pin's gap is the distance from its" \
  [fixed [tcl::mathfunc::min {*}$all_y]] [fixed [tcl::mathfunc::max {*}$all_y]]]
puts $file "outer side to the die edge beside it. The full list of pins is at the end."
puts $file ""
puts $file ".. list-table:: Pin shapes"
puts $file "   :header-rows: 1"
puts $file ""
puts $file "   * - shape"
puts $file "     - pins"
dict for {size number} $sizes {
  puts $file "   * - $size"
  puts $file "     - $number"
}
puts $file ""
puts $file ".. list-table:: Die edges"
puts $file "   :header-rows: 1"
puts $file ""
puts $file "   * - edge"
puts $file "     - from (um)"
puts $file "     - to (um)"
foreach edge $edges {
  lassign $edge name axis at low high
  set other [expr {$axis eq "x" ? "y" : "x"}]
  puts $file "   * - $name"
  puts $file "     - $other = [fixed $low]"
  puts $file "     - $other = [fixed $high]"
}
puts $file ""

foreach {title patterns} $interfaces {
  set members [dict get $interface_ports $title]
  if {![llength $members]} continue
  set heading "[string toupper [string index $title 0]][string range $title 1 end]"
  puts $file $heading
  puts $file [string repeat - [string length $heading]]
  puts $file ""
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  puts $file "   * - port"
  foreach column {direction bits layers edge "x (um)" "y of the lowest bit (um)" "y of the highest bit (um)" "least gap (um)"} {
    puts $file "     - $column"
  }
  puts -nonewline $file [table_rows [lmap base $members {port_row $base}]]
  puts $file ""
}

puts $file "Supply pins"
puts $file "-----------"
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
puts $file "   * - net"
puts $file "     - layer"
puts $file "     - shapes"
puts $file "     - most shapes (um)"
puts $file "     - centres, x (um)"
puts $file "     - centres, y (um)"
dict for {name shapes} $supplies {
  set by_layer {}
  foreach shape $shapes { dict lappend by_layer [lindex $shape 0] $shape }
  foreach layer [lsort [dict keys $by_layer]] {
    set boxes [dict get $by_layer $layer]
    set sizes {}
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      dict incr sizes "[fixed [expr {$x2 - $x1}]] x [fixed [expr {$y2 - $y1}]]"
    }
    set common [lindex [lsort -integer -decreasing -stride 2 -index 1 $sizes] 0]
    set centre_x [lmap box $boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]
    set centre_y [lmap box $boxes {expr {([lindex $box 2] + [lindex $box 4]) / 2}}]
    puts $file "   * - ``$name``"
    puts $file "     - $layer"
    puts $file "     - [llength $boxes]"
    puts $file "     - $common"
    puts $file "     - [fixed [tcl::mathfunc::min {*}$centre_x]] to [fixed [tcl::mathfunc::max {*}$centre_x]]"
    puts $file "     - [fixed [tcl::mathfunc::min {*}$centre_y]] to [fixed [tcl::mathfunc::max {*}$centre_y]]"
  }
}
puts $file ""

# Every pin, from the top of the edge downwards
puts $file "All pins"
puts $file "--------"
puts $file ""
set order [lsort -real -decreasing -index 1 [lmap {name pin} $pins {list $name [lindex $pin 3]}]]
set name_width [tcl::mathfunc::max 4 {*}[lmap entry $order {expr {[string length [lindex $entry 0]] + 4}}]]
set rule [format "%s %s %s %s %s" [string repeat = $name_width] ===== ========= ========= =========]
puts $file $rule
puts $file [format "%-*s %-5s %-9s %-9s %-9s" $name_width pin layer "x (um)" "y (um)" direction]
puts $file $rule
foreach entry $order {
  lassign [dict get $pins [lindex $entry 0]] direction layer x y
  puts $file [format "%-*s %-5s %-9s %-9s %-9s" $name_width "``[lindex $entry 0]``" $layer [fixed $x] [fixed $y] $direction]
}
puts $file $rule
close $file

puts [format "pin map: %d signal pins in %d ports, layers %s, least gap to the edge %s um; wrote %s" \
  [dict size $pins] [dict size $ports] [join [lmap {layer number} $layer_count {format "%s %d" $layer $number}] ", "] \
  [fixed [tcl::mathfunc::min {*}$all_gaps]] $out]
