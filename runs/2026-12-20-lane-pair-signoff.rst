Partition sign-off
==================

The whole sign-off run of ``lane_pair`` gave SIGNOFF PASS on the layout
built from commit ``428c72f`` (``make final gds views``, then
``signoff run signoff/lane_pair.toml -j 8 --record``). The run before it
failed only because a pending row for unread broadcast bits no longer had
anything under it: those bits had been removed from the partition's port in
the RTL, so the row was deleted.

The run was repeated on commit ``f0a106c``, whose only RTL change is the
bank-conflict assertion's reset condition (the netlist and GDS came out
byte-identical), and gave SIGNOFF PASS again with the same figures.

The check verdicts of the first passing run, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  electrical   13 of 13 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 85 s
    PASS  corners      11 of 11 items passed, 85 s
    PASS  slack        36 of 36 items passed, 89 s
    PASS  lvs          7 of 7 items passed, 105 s
    PASS  routing      6 of 6 items passed, 197 s
    PASS  macros       7 of 7 items passed, 197 s
    PASS  crossings    2 of 2 items passed, 214 s
    PASS  rtl          6 of 6 items passed, 237 s
    PASS  bench        15 of 15 items passed, 258 s
    PASS  exceptions   3 of 3 items passed, 345 s
    PASS  constrained  19 of 19 items passed, 345 s
    PASS  clocks       10 of 10 items passed, 346 s
    PASS  sdc          20 of 20 items passed, 346 s
    PASS  coverage     3 of 3 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 479 s
    PASS  power        3 of 3 items passed, 503 s
    PASS  drc          3 of 3 items passed, 541 s
    PASS  ir           2 of 2 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 614 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Main figures (``runs/signoff.csv`` holds them all):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +49.6 ps
   * - hold slack, fast corner
     - +10.0 ps
   * - synthesized cells
     - 19,708
   * - cell area
     - 3,641 um2 in a core of 8,734 um2 (77.76 x 112.32 um)
   * - power at the workload
     - 31.7 mW, SRAMs at 3 mW each
   * - routed wire length
     - 157,340 um

Notes from the run: paths through the SRAMs and the SRAM power are
estimates, because ``fakeram7_128x64`` has a typical view only. ASAP7 has no
LVS deck, so LVS traced metal and vias to the cells' pins and extracted no
devices; the SRAM is a black box taken as its LEF pins. The DRC deck ran on
36 of the die's 96 windows, and 13,069 markers lie in rules that stock
blocks break too. One control mutant is left, which only writes a register
in the first cycle after reset (``tb/README.rst``).
