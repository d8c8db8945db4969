# Typical timing view of the partition, which sign-off of the top needs for
# power and clock slew. The partition's own flow writes the slow and fast
# views; this one is written the same way, one corner in the session, from
# the constraints without their driving cell.

source flow/kit.tcl
source flow/strict_sdc.tcl

read_db $::env(FINAL)
define_corners typical
foreach lib $::env(LIBS_TT) { read_liberty -corner typical $lib }
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name lane_pair_typical -cell_name lane_pair $::env(OUT)
