# Scan chains stitched by location after global placement
#
# Flops of one clock are sorted by x and cut into bands of equal count, one
# chain a band, and the bands take their scan ports in the order of the
# ports' x. Each chain runs north up the west half of its band and back south
# down the east half, so it starts and ends at the band's south end, which
# suits the partition's scan pins along its south edge. The top's ports all
# stand on one x, on the hub's east edge, so its bands take them in index
# order, and each of its chains is then ended on the flop nearest its
# scan_out port (scan_end_near_port), where the output buffer is placed.
# SDFH has only QN, so every stage inverts the shifted data.
#
# With the order clock_net, a chain takes the flops of one clock net (one
# clock gate's, or the ungated ones) in a row before the next, in the same
# sweep up and down its band. A link between two clock nets meets the skew
# between two branches of the tree, and a link inside one does not, so this
# leaves far fewer shift paths for hold repair.

proc scan_clock_root {net} {
  set name [$net getName]
  if {[info exists ::scan_roots($name)]} { return $::scan_roots($name) }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set root [scan_clock_root [$pin getNet]]
          break
        }
      }
    }
  }
  set ::scan_roots($name) $root
  return $root
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  lindex [$bterm getFirstPinLocation] 1
}

# Cuts loose whatever drives the net now (the RTL ties scan outputs low) and
# removes cells that are left driving nothing.
proc scan_free_output {net} {
  set block [ord::get_db_block]
  set dropped {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dropped [$iterm getInst]
      $iterm disconnect
    }
  }
  while {[llength $dropped]} {
    set inst [lindex $dropped 0]
    set dropped [lrange $dropped 1 end]
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set out [$iterm getNet]
        if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} { set read 1 }
      }
    }
    if {$read} continue
    foreach iterm [$inst getITerms] {
      set in [$iterm getNet]
      if {$in eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      $iterm disconnect
      foreach other [$in getITerms] {
        if {[$other isOutputSignal] && [lsearch -exact $dropped [$other getInst]] < 0} { lappend dropped [$other getInst] }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# One band's flops in chain order: by y up the west half and down the east
# half, either flop by flop or clock net by clock net
proc scan_band_order {band order} {
  if {$order eq "location"} {
    set half [expr {[llength $band] / 2}]
    set band [lsort -integer -index 1 $band]
    return [concat [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]] \
                   [lsort -integer -decreasing -index 2 [lrange $band $half end]]]
  }
  if {$order ne "clock_net"} { error "scan stitch: no order $order" }
  set xs [lsort -integer [lmap entry $band {lindex $entry 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set groups {}
  foreach entry $band {
    dict lappend groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
  }
  set west {}
  set east {}
  dict for {net members} $groups {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / $count}]
    if {$x < $middle} {
      lappend west [list [$net getName] $y [lsort -integer -index 2 $members]]
    } else {
      lappend east [list [$net getName] $y [lsort -integer -decreasing -index 2 $members]]
    }
  }
  set chain {}
  foreach group [lsort -real -index 1 [lsort -index 0 $west]] { lappend chain {*}[lindex $group 2] }
  foreach group [lsort -real -decreasing -index 1 [lsort -index 0 $east]] { lappend chain {*}[lindex $group 2] }
  return $chain
}

# The flop of a chain nearest its scan output port moves to the chain's end,
# so that the register on the port path sits by the port.
proc scan_end_near_port {chain port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "scan stitch: no port $port" }
  lassign [$bterm getFirstPinLocation] found px py
  set best ""
  foreach inst $chain {
    if {[string match *stage1* [$inst getName]]} continue
    lassign [scan_center $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {$best eq ""} { return $chain }
  set inst [lindex $best 1]
  set at [lsearch -exact $chain $inst]
  concat [lreplace $chain $at $at] [list $inst]
}

proc scan_stitch {clock chain_count limit first_chain {order location} {end_near_port 0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clk [[$inst findITerm CLK] getNet]
    if {$clk eq "NULL" || [scan_clock_root $clk] ne $clock} continue
    lappend flops [list $inst {*}[scan_center $inst]]
  }
  set count [llength $flops]
  set length [expr {($count + $chain_count - 1) / $chain_count}]
  if {$length > $limit} { error "scan stitch: $count flops on $clock need chains of $length, over $limit" }

  set ports {}
  for {set k $first_chain} {$k < $first_chain + $chain_count} {incr k} {
    lappend ports [list $k [scan_port_x "scan_in\[$k\]"]]
  }
  set ports [lsort -real -index 1 $ports]

  set flops [lsort -integer -index 1 $flops]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  for {set c 0} {$c < $chain_count} {incr c} {
    set band [lrange $flops [expr {$c * $count / $chain_count}] [expr {($c + 1) * $count / $chain_count - 1}]]
    set chain [lmap entry [scan_band_order $band $order] {lindex $entry 0}]
    set k [lindex $ports $c 0]
    if {$end_near_port} { set chain [scan_end_near_port $chain "scan_out\[$k\]"] }

    # A chain must not end on a synchronizer's first stage: the last flop that
    # is none moves to the end.
    set last [llength $chain]
    while {$last > 0 && [string match *stage1* [[lindex $chain $last-1] getName]]} { incr last -1 }
    if {$last == 0} { error "scan stitch: chain of synchronizer first stages only" }
    set chain [concat [lreplace $chain $last-1 $last-1] [lindex $chain $last-1]]

    set previous [$block findNet "scan_in\[$k\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $qn connect $previous
      }
    }

    set out [[$block findBTerm "scan_out\[$k\]"] getNet]
    scan_free_output $out
    set tail [[lindex $chain end] getBBox]
    set drive [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
    [$drive findITerm A] connect $previous
    [$drive findITerm Y] connect $out
    $drive setLocation [$tail xMin] [$tail yMin]
    $drive setPlacementStatus PLACED
    puts "scan stitch: chain $k on $clock, [llength $chain] flops"
  }
  return $count
}
