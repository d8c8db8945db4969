# Synthesis of one level; make passes the design and the kit in the environment

set top $::env(TOP)
set out $::env(OUT)
set_thread_count $::env(THREADS)

foreach lib $::env(LIBS_SS) { read_liberty $lib }
set_dont_use $::env(DONT_USE)

# The RTL places its clock gates itself (rtl/clock_gate.sv), so the one kit
# gate that it names is let through the ICG* bar.
unset_dont_use ICGx2_ASAP7_75t_L

# A hardened partition stays an instance of its own.
set boxes {}
foreach box $::env(BLACKBOX) { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes {*}$::env(RTL)

# Registers stay as the RTL writes them: sign-off compares the final netlist
# with the RTL register by register, and the latency bench reads them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

file delete -force ${out}_stages
# The seed is the default, stated so that the netlist does not rest on it.
synthesize -seed 0 -stages ${out}_stages
report_results > ${out}_results.txt
report_cell_usage > ${out}_cells.txt
report_checks -path_count 20 > ${out}_paths.txt
write_netlist ${out}.v
