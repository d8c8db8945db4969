# simd_array power grid: rails and M5 straps for the top's own cells, an M8/M9
# mesh over the whole L, joined to the partitions' M5 straps

source flow/simd_array/settings.tcl
source flow/kit.tcl
source flow/checks.tcl

read_db $::env(FLOORPLAN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells and mesh
#
# M6 and M7 carry the long buses, so they get no straps: the mesh reaches the
# M5 straps through stacked vias, held to a few cuts so that each stack takes
# few M6 and M7 tracks. The cut pitches keep the V6 and V8 arrays at the
# spacing that the kit's rules ask for.
#
# The M8 offset keeps every M8 strap at least 1.3 um from the partitions' pin
# edges, which lie midway between two straps of the mesh. A strap over a pin edge
# put its stacks between the pins and the spine, and the router could reach
# those pins only through vias that overlap the partition. The grid adds a
# power strap of its own along the die's lower edge for the margin rows that
# the bottom partitions cut off from the mesh, and the first ground strap
# must stay 1 um clear of it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -pitch $mesh_m8_pitch -offset $mesh_m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -pitch $mesh_m9_pitch -offset $mesh_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Partitions
#
# A partition's supply pins are its M5 straps, which run its full height; the
# mesh above drops onto them wherever an M8 strap of the same net crosses.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows

pdngen
global_connect

check_supplies_connected
check_grid

write_db $::env(OUT).odb
write_def $::env(OUT).def
