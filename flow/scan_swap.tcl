# Scan swap: each plain flop becomes its scan twin in place (SDFH for DFFHQN),
# with SE on the scan enable and SI left open until the chains are stitched.
# odb's swapMaster refuses masters with more pins, so the flop is rebuilt.

proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} { return "" }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set enable [$block findNet $scan_enable]
  if {$enable eq "NULL"} { error "scan swap: no net $scan_enable" }

  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "" || $twin eq "NULL"} continue

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }

  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
      incr plain
    }
  }
  if {$plain} { error "scan swap: $plain flops left without scan" }
  puts "scan swap: $swapped flops now scan flops"
  return $swapped
}
