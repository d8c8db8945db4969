# SLVT share of the cells and utilization of one level's final layout
#
# Environment: LEVEL, DEF, LEFS, SLVT_LIMIT_PCT, and START_UTIL_PCT for a
# partition. Fill, decap and tap cells have no logic and count in neither
# share; taps count in the utilization, as in the floorplan.

proc fail {text} {
  puts "FAIL slvt-share $::env(LEVEL): $text"
  exit 1
}

foreach name {LEVEL DEF LEFS SLVT_LIMIT_PCT} {
  if {![info exists ::env($name)]} { fail "no $name given" }
}
set level $::env(LEVEL)
foreach file [concat $::env(LEFS) $::env(DEF)] {
  if {![file exists $file]} { fail "no file $file" }
}

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $::env(DEF)" }

# cells by kind
set logic 0
set slvt 0
set taps 0
set macros 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr logic
    if {[string match *_SL $name]} { incr slvt }
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$logic == 0} { fail "no logic cells in $::env(DEF)" }

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} { fail "no core area in $::env(DEF)" }
set units [expr {double([$block getDefUnits]) ** 2}]

set share [expr {100.0 * $slvt / $logic}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "FIGURE %s_cells %d" $level $logic]
puts [format "FIGURE %s_slvt_cells %d" $level $slvt]
puts [format "FIGURE %s_slvt_pct %.2f" $level $share]
puts [format "FIGURE %s_core_area_um2 %.1f" $level [expr {$core_area / $units}]]
puts [format "FIGURE %s_utilization_pct %.2f" $level $utilization]
if {[info exists ::env(START_UTIL_PCT)]} {
  puts [format "%s utilization %.2f%% (cells %.1f um2, %d macros %.1f um2), against %s%% at the start" $level $utilization \
    [expr {$cell_area / $units}] $macros [expr {$macro_area / $units}] $::env(START_UTIL_PCT)]
}

if {$share > $::env(SLVT_LIMIT_PCT)} {
  fail [format "SLVT %.2f%% of %d cells, limit %s%%" $share $logic $::env(SLVT_LIMIT_PCT)]
}
puts [format "PASS slvt-share %s: SLVT %.2f%% of %d cells (limit %s%%)" $level $share $logic $::env(SLVT_LIMIT_PCT)]
