# simd_array at the 1 GHz grade, functional mode

# Functional mode holds the scan enable low, which also leaves every clock gate
# to its functional enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/1ghz/simd_array.sdc
