# lane_pair hand-off views of one corner: Liberty timing model, and the LEF
# abstract with the slow corner

source flow/lane_pair/settings.tcl
source flow/lane_pair/backend_settings.tcl
source flow/kit.tcl
source flow/strict_sdc.tcl
source flow/lane_pair/stage_common.tcl

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold at the top.
read_db $::env(FINAL)
read_corners [list $::env(CORNER)]
read_tree_sdc $::env(SDC) [list read_spef $::env(SPEF)]

write_timing_model -library_name lane_pair_$::env(CORNER) -cell_name lane_pair $::env(OUT)

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
