# simd_array, functional mode

# Functional mode holds the scan enable low, which also leaves every clock gate
# to its functional enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/simd_array.sdc
