# simd_array final views: fill, legal placement check, DEF, database and netlist

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/checks.tcl

read_db $::env(ROUTED)

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros_legal $partition_master
check_supplies_connected

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
