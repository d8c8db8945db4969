# lane_pair floorplan: core, SRAM columns, rows and taps, power grid, pins, scan swap

source flow/lane_pair/settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/scan_swap.tcl

read_kit_lefs
read_kit_timing
read_verilog $::env(NETLIST)
link_design lane_pair
read_sdc_strict $::env(SDC)

set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Core size
#
# Cell area counts each flop at its scan twin's size, so the core is sized for
# the netlist that placement will see. Width is a multiple of the site and the
# M5 pitch (0.432 um) and height of the row and the M4 pitch (2.16 um), which
# keeps the SRAM pins and the edge pins on tracks.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "" && $twin ne "NULL"} { set master $twin }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set height [expr {round(sqrt($core_area * $aspect) / 2.16) * 2.16}]
set width [expr {round($core_area / $height / 0.432) * 0.432}]

# A speed grade keeps the released outline, so that the top's L and pins stay.
if {[info exists core_outline]} { lassign $core_outline width height }
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $sram_area $width $height [expr {100.0 * ($cell_area + $sram_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM columns
#
# Each lane's two banks are stacked in a column in the north of the partition,
# the even lane's against the west edge and the odd lane's against the east
# edge. The macro's pins lie on its west edge, so the even column is mirrored
# (MY) to turn them inwards, towards the lane's logic.
#
# The lower macro sits one period of the M4 supply bars (0.768 um) below the
# upper one. Stacked edge to edge, the upper macro's lowest pin (rd_out[0])
# would lie 0.048 um above the lower one's M4 obstruction, where the wide-metal
# spacing asks for 0.072 um. A whole bar period keeps both macros' pins and
# bars on the same M4 tracks.
set even_srams {}
set odd_srams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  switch -glob -- [$inst getName] {
    u_lane_even* { lappend even_srams $inst }
    u_lane_odd* { lappend odd_srams $inst }
    default { error "floorplan: SRAM [$inst getName] belongs to neither lane" }
  }
}
if {[llength $even_srams] != 2 || [llength $odd_srams] != 2} {
  error "floorplan: expected two SRAMs a lane, found [llength $even_srams] and [llength $odd_srams]"
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set column_bottom [expr {$height - 2 * $sram_height - $sram_bar_period}]
foreach column {even odd} x [list 0.0 [expr {$width - $sram_width}]] orient {MY R0} {
  set y $column_bottom
  foreach inst [set ${column}_srams] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $sram_height + $sram_bar_period}]
  }
}

# Rows and taps
#
# Rows stop 1 um from the columns. The 8 um beside each column's pin edge is a
# soft blockage: global placement keeps logic out, while the pin escape and
# the SRAM inputs' hold buffers may use it.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_row_halo -halo_width_y $sram_row_halo

create_blockage -soft -region [list $sram_width $column_bottom [expr {$sram_width + $sram_channel}] $height]
create_blockage -soft -region [list [expr {$width - $sram_width - $sram_channel}] $column_bottom [expr {$width - $sram_width}] $height]

# Power grid
#
# M1 and M2 rails follow the rows, and M5 straps join them and cross every
# SRAM's M4 supply bars. The straps are the block's supply pins, so the top
# feeds the partition on M5 and nothing is drawn above it.
#
# The strap offset keeps every strap pair at least 1.8 um clear of both
# columns' pin edges and of the clock pin, with equal margins at the west and
# east edges. A strap over the east column's pin edge put its M4-M5 vias onto
# the SRAM's supply bars 33 nm from the pins that share their track (every
# third bar), where the kit asks for 40 nm. The router does not see it,
# because both shapes are fixed.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_master -halo [lrepeat 4 $sram_row_halo]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# Pins
#
# The south edge faces the spine in both rows of the array (FN above, FS
# below). The 64-bit halves of the I/O buses sit under their lanes, the
# broadcast, reduction and control pins between them, the clock in the middle.
# Neighbor pins face each other across the channel: slot k on the west edge
# and slot k on the east edge have the same height, so nb_hi_out[i] of one
# partition meets nb_lo_in[i] of the next on a straight wire.
proc bit_index {name} {
  regexp {\[(\d+)\]$} $name -> bit
  return $bit
}
proc bus_bits {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $names
}
proc bits_between {pattern low high} {
  lmap name [bus_bits $pattern] {
    set bit [bit_index $name]
    if {$bit < $low || $bit > $high} continue
    set name
  }
}

place_pin -pin_name clk -layer $bus_pin_layer -location [list [expr {$width / 2}] 0] -force_to_die_boundary

foreach side {west east} x [list 0 $width] groups {{nb_lo_in nb_lo_out} {nb_hi_out nb_hi_in}} {
  set slot 0
  foreach group $groups {
    foreach name [bus_bits "$group\[*\]"] {
      place_pin -pin_name $name -layer $side_pin_layer -force_to_die_boundary \
        -location [list $x [expr {$neighbor_pin_base + $slot * $neighbor_pin_pitch}]]
      incr slot
    }
  }
  if {$neighbor_pin_base + $slot * $neighbor_pin_pitch > $neighbor_pin_reach} { error "floorplan: neighbor pins reach past $neighbor_pin_reach um" }
}

set lane_span [expr {0.3 * $width}]
set even_region "bottom:[expr {0.02 * $width}]-$lane_span"
set odd_region "bottom:[expr {$width - $lane_span}]-[expr {0.98 * $width}]"
set middle_region "bottom:$lane_span-[expr {$width - $lane_span}]"
set even_data {}
set odd_data {}
foreach bus {io_wdata io_rdata} {
  lappend even_data {*}[bits_between "$bus\[*\]" 0 63]
  lappend odd_data {*}[bits_between "$bus\[*\]" 64 127]
}
set_io_pin_constraint -region $even_region -pin_names $even_data
set_io_pin_constraint -region $odd_region -pin_names $odd_data
set middle [get_ports {bc_* io_valid io_write io_part* io_bank io_row* io_rvalid red_* rst part_id* chain_* scan_*}]
set_io_pin_constraint -region $middle_region -pin_names [lmap port $middle {get_full_name $port}]
place_pins -hor_layers $side_pin_layer -ver_layers $bus_pin_layer

# Scan swap
scan_swap scan_en
global_connect

check_macros_legal $sram_master
check_supplies_connected

write_db $::env(OUT).odb
write_def $::env(OUT).def
