# simd_array metal-only ECO on the released top: the nets at each drc
# marker, and at each place where a top wire breaks a spacing rule against a
# partition's grid shapes past its outline, are routed again. Cells, their
# places and the netlist stay as they are.

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/simd_array/constraints.tcl
source flow/simd_array/metal_eco_settings.tcl
source $::env(EDGE_SHAPES)

read_db $::env(START)
read_top_corners
read_top_tree_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Start state
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

set start_wires {}
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_shapes $net]
}

# Partition shapes past the outline
#
# The router reads the partition's abstract, which ends at the outline, so
# the grid vias that stand past it on the top and bottom rails are put in as
# obstructions for this session. Each partition edge that has them gives a
# band for the router's check.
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
    default { error "metal eco: [$inst getName] has orientation [$inst getOrient]" }
  }
  lassign $placed x1 y1 x2 y2
  list [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
}

set obstructions {}
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set height [[$inst getMaster] getHeight]
  foreach shape $partition_edge_shapes {
    lassign $shape layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "metal eco: no layer $layer_name" }
    set box [placed_box $inst [list $x1 $y1 $x2 $y2]]
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
    set key [list [$inst getName] [expr {$y1 < 0 ? "bottom" : ($y2 > $height ? "top" : "side")}]]
    lassign $box x1 y1 x2 y2
    if {[dict exists $bands $key]} {
      lassign [dict get $bands $key] left bottom right top
      set x1 [expr {min($x1, $left)}]
      set y1 [expr {min($y1, $bottom)}]
      set x2 [expr {max($x2, $right)}]
      set y2 [expr {max($y2, $top)}]
    }
    dict set bands $key [list $x1 $y1 $x2 $y2]
  }
}
puts "metal eco: [llength $obstructions] partition shapes past the outline, [dict size $bands] partition edges"

# The router's check along every partition edge
#
# Markers against the obstructions between supply nets are the partition's
# own rails meeting the top's, and are counted apart. Every other marker
# must name a signal net.
proc edge_markers {tag} {
  set reach [expr {round($::edge_check_reach * $::dbu)}]
  set report $::env(OUT)_edges_$tag.rpt
  set text ""
  set index 0
  dict for {key box} $::bands {
    lassign $box x1 y1 x2 y2
    set part $::env(OUT)_edge.rpt
    drt::check_drc -box [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]] \
      -output_file $part -marker_name edge
    set file [open $part]
    append text [read $file]
    close $file
    file delete $part
  }
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  set signal {}
  set supply 0
  foreach marker [read_router_report $report] {
    set nets {}
    foreach source [dict get $marker sources] {
      lassign $source kind name
      if {$kind ne "net"} continue
      set net [$::block findNet $name]
      if {$net eq "NULL"} { error "metal eco: marker of line [dict get $marker line] names no net of the top: $name" }
      if {[$net getSigType] ni {POWER GROUND}} { lappend nets $name }
    }
    if {[llength $nets]} {
      lappend signal [dict replace $marker nets $nets]
    } else {
      incr supply
    }
  }
  puts "metal eco: $tag, [llength $signal] markers on signal nets and $supply between supplies along the partition edges"
  return $signal
}

set edge_found [edge_markers before]

# Nets at each marker
#
# A net is taken when one of its wires, or a via with a metal on the
# marker's layer, comes within marker_reach of the marker's box. The drc
# deck's markers come from drc_markers in the settings, the router's from
# its check above; each must find a net, and a router marker must find the
# nets that it names.
proc nets_at {marker_layer box} {
  set reach [expr {round($::marker_reach * $::dbu)}]
  lassign [lmap value $box {expr {round($value * $::dbu)}}] x1 y1 x2 y2
  set x1 [expr {$x1 - $reach}]
  set y1 [expr {$y1 - $reach}]
  set x2 [expr {$x2 + $reach}]
  set y2 [expr {$y2 + $reach}]
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bbox [$wire getBBox]
    if {[$bbox xMin] > $x2 || [$bbox xMax] < $x1 || [$bbox yMin] > $y2 || [$bbox yMax] < $y1} continue
    foreach shape [dict get $::start_wires [$net getName]] {
      lassign $shape layer left bottom right top
      if {$marker_layer ni $layer} continue
      if {$left <= $x2 && $right >= $x1 && $bottom <= $y2 && $top >= $y1} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

set rerouted {}
foreach marker $drc_markers {
  lassign $marker rule layer x1 y1 x2 y2
  set nets [nets_at $layer [list $x1 $y1 $x2 $y2]]
  if {![llength $nets]} { error "metal eco: no net at the $rule marker ($x1, $y1) - ($x2, $y2)" }
  puts "metal eco: $rule marker at ($x1, $y1) - ($x2, $y2): [join $nets {, }]"
  lappend rerouted {*}$nets
}
foreach marker $edge_found {
  set nets [nets_at [dict get $marker layer] [dict get $marker box]]
  foreach name [dict get $marker nets] {
    if {$name ni $nets} { error "metal eco: the place query at [dict get $marker box] misses $name, which the marker names" }
  }
  puts "metal eco: [dict get $marker type] at [dict get $marker box] on [dict get $marker layer]: [join $nets {, }]"
  lappend rerouted {*}$nets
}
set rerouted [lsort -unique $rerouted]
if {![llength $rerouted]} { error "metal eco: no marker, so nothing to route again" }

# Worst slack through the nets, on extracted wires
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
proc net_slacks {tag} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::env(OUT)_$tag.spef
  read_spef $::env(OUT)_$tag.spef
  set worst_setup ""
  set worst_hold ""
  foreach name $::rerouted {
    set net [get_nets [string map {[ \\[ ] \\]} $name]]
    set setup [lindex [find_timing_paths -through $net -path_delay max -corner slow] 0]
    set hold [lindex [find_timing_paths -through $net -path_delay min -corner fast] 0]
    set setup_slack [expr {$setup eq "" ? "none" : [format %.1f [get_property $setup slack]]}]
    set hold_slack [expr {$hold eq "" ? "none" : [format %.1f [get_property $hold slack]]}]
    puts "metal eco: $tag, $name setup $setup_slack ps, hold $hold_slack ps"
    if {$setup_slack ne "none" && ($worst_setup eq "" || $setup_slack < $worst_setup)} { set worst_setup $setup_slack }
    if {$hold_slack ne "none" && ($worst_hold eq "" || $hold_slack < $worst_hold)} { set worst_hold $hold_slack }
  }
  puts "figure ${tag}_rerouted_setup_ps $worst_setup"
  puts "figure ${tag}_rerouted_hold_ps $worst_hold"
  puts "figure ${tag}_setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
}

net_slacks before

# Ports back from the notch
#
# The final stage draws each port out to the outline, where it touches the
# notch. The router takes those contacts as markers and tears up the port
# nets to clear them, so while it runs each port stands port_setback inside
# the outline again, as in the route stage, and takes its drawn shape back
# afterwards.
set reach [expr {round($port_setback * $dbu)}]
set outline [[$block getDieAreaPolygon] getPoints]
set edges [lmap from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] {concat $from $to}]
set drawn_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set status [$bpin getPlacementStatus]
    lassign $shape left bottom right top
    set inner $shape
    foreach edge $edges {
      lassign $edge x1 y1 x2 y2
      if {$x1 == $x2 && $bottom >= min($y1, $y2) && $top <= max($y1, $y2)} {
        if {$x1 == $right} { lset inner 2 [expr {$right - $reach}] }
        if {$x1 == $left} { lset inner 0 [expr {$left + $reach}] }
      }
      if {$y1 == $y2 && $left >= min($x1, $x2) && $right <= max($x1, $x2)} {
        if {$y1 == $top} { lset inner 3 [expr {$top - $reach}] }
        if {$y1 == $bottom} { lset inner 1 [expr {$bottom + $reach}] }
      }
    }
    if {$inner eq $shape} continue
    lappend drawn_pins [list $bterm $layer $shape $status]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$inner
    $bpin setPlacementStatus $status
  }
}
puts "metal eco: [llength $drawn_pins] ports set back from the outline while routing"

# Other nets held
#
# Left free, the router tore up 118 neighbours of the first marker's net to
# clear the markers of its new route. Every other routed net is held: its
# wires and vias are copied as special wires, which the router takes as
# fixed, and the copies are removed once it is done. The nets' own wires are
# never changed.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getName] in $rerouted} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $copy $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
  lappend held $net
}
puts "metal eco: [llength $held] routed nets held as fixed while routing"

# Routing again
global_route -start_incremental
foreach name $rerouted {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental
# The router's own report counts each held via twice, as wire and copy, so
# the routed nets are checked again below once the copies are gone.
detailed_route -output_drc $::env(OUT)_route.rpt -verbose 1 {*}$routing_seed

foreach net $held {
  foreach copy [$net getSWires] { odb::dbSWire_destroy $copy }
  $net clearSpecial
}

# The router's check round every net routed again
set reach [expr {round($edge_check_reach * $dbu)}]
set text ""
foreach name $rerouted {
  set box [[[$block findNet $name] getWire] getBBox]
  drt::check_drc -box [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]] -output_file $::env(OUT)_net.rpt -marker_name net
  set file [open $::env(OUT)_net.rpt]
  append text [read $file]
  close $file
  file delete $::env(OUT)_net.rpt
}
set file [open $::env(OUT)_drc.rpt w]
puts -nonewline $file $text
close $file
if {[router_markers $::env(OUT)_drc.rpt]} { error "metal eco: the router's check finds markers round the nets routed again" }

foreach pin $drawn_pins {
  lassign $pin bterm layer shape status
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$shape
  $bpin setPlacementStatus $status
}

set edge_left [edge_markers after]
if {[llength $edge_left]} { error "metal eco: [llength $edge_left] markers stay along the partition edges" }
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
check_supplies_connected

# Cells, and the wires that changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { error "metal eco: cell $name was added" }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $start_cells $name]} { error "metal eco: cell $name changed from [dict get $start_cells $name] to $now" }
  dict unset start_cells $name
}
if {[dict size $start_cells]} { error "metal eco: [dict size $start_cells] cells were removed" }

set changed {}
foreach net [$block getNets] {
  if {[wire_shapes $net] ne [dict get $start_wires [$net getName]]} { lappend changed [$net getName] }
}
foreach name $changed {
  if {$name ni $rerouted} { puts "metal eco: the router also changed the wires of $name" }
}
set file [open $::env(OUT)_changes.txt w]
foreach name [lsort -unique [concat $rerouted $changed]] { puts $file "rerouted $name" }
close $file
puts "figure nets_marked [llength $rerouted]"
puts "figure nets_changed [llength $changed]"

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

net_slacks after
