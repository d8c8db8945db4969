Sign-off report excerpts
========================

Lines of the sign-off command's output and items of its ``report.json`` for
the runs recorded in ``signoff.csv``: ``lane_pair`` on the files of
``7c7e729`` and ``simd_array`` on those of ``1e1c134``, each run whole with
``-j 8`` (``-j 6`` for the partition) and ``--record``. The full reports
stay in ``build/signoff/NAME/`` of the build that made them.

lane_pair
---------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  lvs          7 of 7 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 91 s
    PASS  slack        36 of 36 items passed, 91 s
    PASS  corners      11 of 11 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  macros       7 of 7 items passed, 150 s
    PASS  crossings    2 of 2 items passed, 161 s
    PASS  exceptions   3 of 3 items passed, 209 s
    PASS  constrained  19 of 19 items passed, 209 s
    PASS  clocks       10 of 10 items passed, 209 s
    PASS  sdc          20 of 20 items passed, 209 s
    PASS  routing      6 of 6 items passed, 235 s
    PASS  rtl          6 of 6 items passed, 297 s
    PASS  bench        15 of 15 items passed, 324 s
    PASS  coverage     3 of 3 items passed, 389 s
    PASS  power        3 of 3 items passed, 393 s
    PASS  gatesim      24 of 24 items passed, 427 s
    PASS  ir           2 of 2 items passed, 428 s
    PASS  drc          3 of 3 items passed, 440 s
    PASS  mutants      2 of 2 items passed, 502 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

::

    slack setup/func/SS: 0.06425 ns (at least 0), u_lane_odd.red_value[0]$_DFF_P_/QN to u_red_node.data_out[31]$_DFF_P_/D
    slack hold/func/SS: 0.025411 ns (at least 0), rst_q$_DFF_P_/QN to bc_fields_q[27]$_DFF_P_/SI
    slack setup/func/FF: 0.31007 ns (at least 0), io_valid to u_io_gate.u_icg/ENA
    slack hold/func/FF: 0.009672 ns (at least 0), rst_q$_DFF_P_/QN to bc_fields_q[27]$_DFF_P_/SI
    slack note: paths that touch fakeram7_128x64 are estimates: the timing views are typical only
    clocks tree/func: 4342 clock pins
    clocks port_skew/func/SS/clk: 0.0082531 ns (at most 0.05555), u_lane_even.nb_out[21]$_DFF_P_/CLK at 0.2283, mean 0.22; 0 of 457 port registers over
    clocks slew/func/TT: 26.082 ps (at most 60), u_lane_even.u_regfile.g_reg[10].value[30]$_DFF_P_/CLK; 0 of 4338 pins over
    clocks port_skew/func/TT/clk: 0.0062156 ns (at most 0.05555), u_lane_even.nb_out[21]$_DFF_P_/CLK at 0.1691, mean 0.1628; 0 of 457 port registers over
    clocks port_skew/func/FF/clk: 0.004953 ns (at most 0.05555), u_lane_even.nb_out[21]$_DFF_P_/CLK at 0.1349, mean 0.13; 0 of 457 port registers over
    clocks tree/shift: 4342 clock pins
    clocks port_skew/shift/SS/clk: 0.0082531 ns (at most 0.5), u_lane_even.nb_out[21]$_DFF_P_/CLK at 0.2283, mean 0.22; 0 of 457 port registers over
    clocks slew/shift/TT: 26.082 ps (at most 60), u_lane_even.u_regfile.g_reg[10].value[30]$_DFF_P_/CLK; 0 of 4338 pins over
    clocks port_skew/shift/TT/clk: 0.0062156 ns (at most 0.5), u_lane_even.nb_out[21]$_DFF_P_/CLK at 0.1691, mean 0.1628; 0 of 457 port registers over
    clocks port_skew/shift/FF/clk: 0.004953 ns (at most 0.5), u_lane_even.nb_out[21]$_DFF_P_/CLK at 0.1349, mean 0.13; 0 of 457 port registers over
    ir drop/VDD: 0.28429 % (at most 0.6), 1.99 mV at u_lane_even.g_bank[0].u_bank.u_ram (8.36, 79.152)
    ir drop/VSS: 0.30114 % (at most 0.6), 2.11 mV at u_lane_odd.g_bank[1].u_bank.u_ram (69.4, 101.136)
    ir note: static, with ideal supplies: VDD over its 14 pin shapes on M5; VSS over its 14 pin shapes on M5
    drc gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    drc gds/cells: 0 cells differ between the GDS and the database
    drc deck: ran 258 rules; markers in build/signoff/lane_pair/drc/violations.txt
    drc note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64
    drc note: the deck ran on 36 of the die's 96 windows; --seed draws others
    drc note: 13348 markers lie in 9 rules that stock blocks break too, and are not judged
    size mapped: 0 cell types with no Liberty and no [[macro]] entry
    size cells: 19698 cells (at most 78000), buffers and ties aside; 52000 planned
    size note: the design has 19698 of the 52000 cells planned

simd_array
----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 27 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  placement    4 of 4 items passed, 138 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  rtl          6 of 6 items passed, 204 s
    PASS  parasitics   3 of 3 items passed, 209 s
    PASS  electrical   13 of 13 items passed, 210 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  corners      11 of 11 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  power        4 of 4 items passed, 214 s
    PASS  macros       7 of 7 items passed, 277 s
    PASS  gatesim      24 of 24 items passed, 283 s
    PASS  routing      6 of 6 items passed, 323 s
    PASS  lvs          7 of 7 items passed, 380 s
    PASS  exceptions   3 of 3 items passed, 390 s
    PASS  clocks       16 of 16 items passed, 391 s
    PASS  constrained  19 of 19 items passed, 391 s
    PASS  sdc          23 of 23 items passed, 396 s
    PASS  ir           2 of 2 items passed, 418 s
    PASS  mutants      2 of 2 items passed, 949 s
    PASS  drc          3 of 3 items passed, 1348 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS simd_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

::

    slack setup/func/SS: 0.000819 ns (at least 0), axi_rvalid to u_io.read_beats_open[7]$_DFF_P_/D
    slack hold/func/SS: 0.011098 ns (at least 0), u_issue.g_slot[4].entry[85]$_DFF_P_/QN to u_issue.wait_bank$_SDFF_PP0_/SI
    slack setup/func/FF: 0.24694 ns (at least 0), axi_rvalid to u_io.read_beats_open[7]$_DFF_P_/D
    slack hold/func/FF: 0.008932 ns (at least 0), u_iq_east.out_wdata[14]$_DFF_P_/QN to u_sc_east.out_data[42]$_DFF_P_/SI
    slack note: timed by the project's Liberty views as given, not flat: lane_pair
    electrical slew/func/SS: 0 pins over; worst _18069_/A 0.3034 ns (at most 0.32)
    electrical capacitance/func/SS: 0 pins over; worst hold17527/Y 5.774 fF (at most 23.04)
    electrical slew/func/TT: 0 pins over; worst _19890_/B1 0.2546 ns (at most 0.32)
    electrical capacitance/func/TT: 0 pins over; worst hold17527/Y 5.817 fF (at most 23.04)
    electrical slew/func/FF: 0 pins over; worst _19890_/B1 0.2492 ns (at most 0.32)
    electrical capacitance/func/FF: 0 pins over; worst hold17527/Y 5.885 fF (at most 23.04)
    electrical slew/shift/SS: 0 pins over; worst _18069_/A 0.3034 ns (at most 0.32)
    electrical capacitance/shift/SS: 0 pins over; worst hold17527/Y 5.774 fF (at most 23.04)
    electrical slew/shift/TT: 0 pins over; worst _19890_/B1 0.2546 ns (at most 0.32)
    electrical capacitance/shift/TT: 0 pins over; worst hold17527/Y 5.817 fF (at most 23.04)
    electrical slew/shift/FF: 0 pins over; worst _19890_/B1 0.2492 ns (at most 0.32)
    electrical capacitance/shift/FF: 0 pins over; worst hold17527/Y 5.885 fF (at most 23.04)
    electrical port_buffers: 0 ports meet logic with no buffer or pad between
    electrical note: neither Liberty nor the SDC limits fanout
    clocks tree/func: 5699 clock pins
    clocks port_skew/func/SS/hclk: 0.0054517 ns (at most 0.1111), u_cross.hold_clear[2]$_DFF_P_/CLK at 0.1795, mean 0.1741; 0 of 151 port registers over
    clocks port_skew/func/SS/clk: 0.017338 ns (at most 0.05555), u_io.u_write_channel.fifo_count[3]$_DFF_P_/CLK at 0.4173, mean 0.4347; 0 of 573 port registers over
    clocks slew/func/TT: 28.847 ps (at most 60), u_sc_east.out_data[38]$_DFF_P_/CLK; 0 of 5691 pins over
    clocks port_skew/func/TT/hclk: 0.0049148 ns (at most 0.1111), u_cross.hold_clear[2]$_DFF_P_/CLK at 0.1307, mean 0.1258; 0 of 151 port registers over
    clocks port_skew/func/TT/clk: 0.017082 ns (at most 0.05555), u_io.u_write_channel.fifo_count[3]$_DFF_P_/CLK at 0.3072, mean 0.3243; 0 of 573 port registers over
    clocks port_skew/func/FF/hclk: 0.0047932 ns (at most 0.1111), u_cross.hold_clear[2]$_DFF_P_/CLK at 0.1033, mean 0.09853; 0 of 151 port registers over
    clocks port_skew/func/FF/clk: 0.017325 ns (at most 0.05555), u_io.u_write_channel.fifo_count[3]$_DFF_P_/CLK at 0.2432, mean 0.2605; 0 of 573 port registers over
    clocks tree/shift: 5699 clock pins
    clocks port_skew/shift/SS/hclk: 0.0054517 ns (at most 0.5), u_cross.hold_clear[2]$_DFF_P_/CLK at 0.1795, mean 0.1741; 0 of 151 port registers over
    clocks port_skew/shift/SS/clk: 0.017338 ns (at most 0.5), u_io.u_write_channel.fifo_count[3]$_DFF_P_/CLK at 0.4173, mean 0.4347; 0 of 573 port registers over
    clocks slew/shift/TT: 28.847 ps (at most 60), u_sc_east.out_data[38]$_DFF_P_/CLK; 0 of 5691 pins over
    clocks port_skew/shift/TT/hclk: 0.0049148 ns (at most 0.5), u_cross.hold_clear[2]$_DFF_P_/CLK at 0.1307, mean 0.1258; 0 of 151 port registers over
    clocks port_skew/shift/TT/clk: 0.017082 ns (at most 0.5), u_io.u_write_channel.fifo_count[3]$_DFF_P_/CLK at 0.3072, mean 0.3243; 0 of 573 port registers over
    clocks port_skew/shift/FF/hclk: 0.0047932 ns (at most 0.5), u_cross.hold_clear[2]$_DFF_P_/CLK at 0.1033, mean 0.09853; 0 of 151 port registers over
    clocks port_skew/shift/FF/clk: 0.017325 ns (at most 0.5), u_io.u_write_channel.fifo_count[3]$_DFF_P_/CLK at 0.2432, mean 0.2605; 0 of 573 port registers over
    ir drop/VDD: 1.1266 % (at most 2.4), 7.89 mV at u_part6 (43.204, 74.869)
    ir drop/VSS: 1.1809 % (at most 2.4), 8.27 mV at u_part5 (43.288, 169.06)
    ir note: static, with ideal supplies: VDD at the 533 points of power.sources; VSS at the 430 points of power.sources
    drc gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    drc gds/cells: 0 cells differ between the GDS and the database
    drc deck: ran 258 rules; markers in build/signoff/simd_array/drc/violations.txt
    drc note: the deck ran on 265 of the die's 1325 windows; --seed draws others
    drc note: 103782 markers lie in 13 rules that stock blocks break too, and are not judged
    levels lane_pair: build/signoff/lane_pair/report.json says PASS
    size mapped: 0 cell types with no Liberty and no [[macro]] entry
    size cells: 15720 cells (at most 42000), buffers and ties aside; 28000 planned
    size note: cells inside lane_pair are not counted

Further draws of the top's drc windows on the same GDS::

    PASS  drc          3 of 3 items passed, 1208 s     (--seed 2)
    PASS  drc          3 of 3 items passed, 1176 s     (--seed 3)
    PASS  drc          3 of 3 items passed, 1440 s     (--seed 4)
