# Settings of the metal-only ECO on the released top (flow/simd_array/metal_eco.tcl)

# drc deck markers, as rule, layer and box in um; the grade's settings give its own
set drc_markers {}

# A net is routed again where one of its wires or vias lies this close to a
# marker's box, in um. Markers of spacing rules span the gap between the two
# shapes, so a few nanometres take only the shapes that meet there.
set marker_reach 0.005

# The router's check reaches this far past the partition shapes along each edge, in um
set edge_check_reach 0.2

# a speed grade's own values, read last
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS)/simd_array/metal_eco_settings.tcl }
