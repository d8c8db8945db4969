# Cells that a stage inserts by hand (input buffers, clock delay buffers, the
# ECO's buffers) belong to no region, and legalisation keeps a cell of no
# region out of every region. Input buffers put at their pins on the hub's
# east edge were so moved up to 83 um, to the hub's top or west edge, and
# their ports drove that wire and back. Each inserted cell joins the region
# that all of its loads are in. It returns the region's name, or "" where
# the loads are in none or in several.

proc join_region_of_loads {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "regions: no cell $inst_name" }
  if {[$inst getGroup] ne "NULL"} { return [[$inst getGroup] getName] }
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst || [$load isOutputSignal]} continue
      set group [[$load getInst] getGroup]
      dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
    }
  }
  if {[dict size $groups] != 1 || [lindex [dict keys $groups] 0] eq ""} { return "" }
  set group [lindex [dict values $groups] 0]
  $group addInst $inst
  return [$group getName]
}

# Joins each cell named to its loads' region, and counts them by region in
# the stage's log.
proc join_regions {what names} {
  if {![llength $names]} {
    puts "regions: $what: none"
    return
  }
  set counts {}
  foreach name $names { dict incr counts [join_region_of_loads $name] }
  set parts [lmap {region count} $counts { format "%s %d" [expr {$region eq "" ? "none" : $region}] $count }]
  puts "regions: $what: [join $parts {, }]"
}
