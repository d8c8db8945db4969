# lane_pair clock tree, then setup and hold repair against the built tree

source flow/lane_pair/settings.tcl
source flow/lane_pair/backend_settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/checks.tcl
source flow/lane_pair/stage_common.tcl

read_db $::env(PLACED)
read_corners {slow fast}
read_sdc_strict $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM column gap
#
# The floorplan stacks each lane's two SRAMs edge to edge. The upper macro's
# lowest pin (rd_out[0]) then lies 0.048 um above the lower macro's M4
# obstruction, where the wide-metal spacing asks for 0.072 um, so the router
# leaves a marker at every column. The lower SRAM moves down by one period of
# its M4 supply bars (0.768 um), so the grid's M4-M5 vias land on bars of
# their own net again. Only the vias of the old top bar row are left on the
# obstruction or in the gap, and they are removed. Rows end 1 um below the
# column, so no cell is in the way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  dict lappend columns [lindex [$inst getLocation] 0] $inst
}
dict for {x stack} $columns {
  set stack [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $stack]
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    if {$gap >= round($sram_stack_gap * $dbu)} continue
    lassign [$lower getLocation] lower_x lower_y
    $lower setPlacementStatus PLACED
    $lower setLocation $lower_x [expr {$lower_y - round($sram_bar_period * $dbu)}]
    $lower setPlacementStatus FIRM

    # Vias of the old top bar row
    set box [$lower getBBox]
    set removed 0
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} continue
          set via [$shape getBlockVia]
          if {$via eq "NULL"} { set via [$shape getTechVia] }
          if {[[$via getBottomLayer] getName] ne "M4"} continue
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMax] - round($sram_bar_period / 8 * $dbu) && $y < [[$upper getBBox] yMin]} {
            odb::dbSBox_destroy $shape
            incr removed
          }
        }
      }
    }
    puts [format "SRAM column gap: %s down by %.3f um, %d supply vias removed" [$lower getName] $sram_bar_period $removed]
  }
}

# Port buffers
#
# Each switching port gets a buffer of its own beside its pin, so the top
# sees one known load and drive at every pin. The repairs keep them.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement
global_connect

# The platform's clock wire value (51 ohm/um) is far above the M5 that the
# tree is routed on (19 ohm/um), and would make the tree deeper than needed.
set_wire_rc -clock -layer $clock_wire_layer

# Clock tree
#
# The SRAM clock pins stay on the clock net: the tree builder gives each SRAM
# a leaf of its own at the registers' latency, which keeps the hold buffers on
# the SRAM inputs few. The skew bound stops the builder from spending skew on
# setup, which the port budgets and the neighbor hops cannot take.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

read_tree_sdc $::env(SDC) {estimate_parasitics -placement}
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# Repair against the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

check_macros_legal $sram_master
check_supplies_connected

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_figures

write_db $::env(OUT).odb
write_def $::env(OUT).def
