ECO: the bank-wait count on the routed top
==========================================

Release 1.1 adds WAIT_COUNT (``doc/interface.rst``) as an ECO on release
1.0.3's routed top (``doc/eco.rst``). This record is of the working build
at ``cd74784``, whose ECO stages are those of the release; the clean-checkout
run of the release is in ``runs/2026-12-21-release-1.1.rst``.

The start database was rebuilt first. Commit ``61e4037`` changed two
scripts that every stage reads (the router-report reading in
``flow/checks.tcl``, and a comment in ``flow/scan_stitch.tcl``), so both
levels were built again from synthesis. ``make stage-figures-compare``
against a build of the release commit ``90e7ef5`` passed with all 160
figures equal, and the final files are the same as release 1.0.3's: top
DEF ``3ad30f1adfb8``, netlist ``5dea4e4dbc29``, GDS ``289285bcee99``,
partition GDS ``ebbc2e39b467`` (sha256, first 12 digits)::

    simd_array  final         def_digest                               3ad30f1adfb8087a   3ad30f1adfb8087a
    simd_array  final         netlist_digest                           5dea4e4dbc294321   5dea4e4dbc294321
    simd_array  gds           digest 6_final.gds                       289285bcee99039e   289285bcee99039e
    PASS stage-figures: all 160 figures equal in build and /work/rel103/build

What the ECO did
----------------

``scripts/eco_cones.py`` compared the release's final netlist with the
patched synthesis: 52 register inputs changed (the AHB slave's state, kind,
ready, response and read data, and bits 13:1 of the held reply), 71
registers and one clock gate are new, and 370 cells of the new fan-in were
copied, back to the first nets that the routed netlist already carries. The
ECO's own estimate is 441 cells. 996 register inputs that synthesis had
restructured without a change kept their routed logic. The ECO stage then
removed 170 gates left without a load, put the new flops into nine chains
(runs of 6 and 7, every chain at 610 flops or fewer), hung the new gate's
32 flops on a clock buffer, and repaired the new paths with every start
cell and net held.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.3
     - ECO
   * - cells added, of which by repair
     - 
     - 457 (441 copied or new, 1 clock buffer, 15 by repair), goal 882
   * - cells removed, resized, moved
     - 
     - 170, 0, 0
   * - fill under new cells
     - 
     - 1,977 taken out; 239,536 of the hub put back by name
   * - nets routed again
     - 
     - 836 by the ECO stage; 2,134 whose wires differ at sign-off
   * - setup at SS, hold at FF (sign-off)
     - +53.0 ps, +9.1 ps
     - +53.6 ps, +9.1 ps
   * - setup at TT and FF, hold at SS and TT
     - 
     - +212.8 and +296.5 ps; +23.2 and +17.2 ps
   * - flat timing, setup SS and hold FF
     - +31.9 ps, +9.7 ps
     - +33.6 ps, +9.6 ps
   * - wire length
     - 623,703 um
     - 627,623 um
   * - top cell area
     - 4,232.5 um2
     - 4,275.6 um2
   * - power at the workload
     - 259.0 mW
     - 259.0 mW
   * - static drop
     - 1.18%
     - 1.18%
   * - scan chains of the top
     - 74, 268 to 603 flops
     - 74, 287 to 610 flops

Release 1.0.3's figures are those of its sign-off run at ``4fb79f7``
(``runs/signoff.csv``), whose layout files the rebuild above reproduced.
The ECO's are its sign-off run in ``build/signoff/simd_array_eco`` on the
working build, which passed every check but ``frozen`` and ``record``:
``frozen`` failed on an ``except`` list that named the new flops with
``?`` for their brackets, which the check reads literally (fixed in
``cd74784``), and ``record`` because ``runs/signoff.csv`` had no row for
the ECO before its first recorded run.

The ECO took 98 s for its layout stage, 5 s for synthesis, about 160 s
for the cone comparison, 2 s for the final stage and 17 s for the GDS,
about 4.7 minutes, where the top's own layout takes 662 s (floorplan to
GDS at ``90e7ef5``, of which 556 s is routing).

Drc windows
-----------

The drc check runs its deck on a sample of the die's 10 um windows, 265 of
1,325 a run, and ``--seed`` draws another sample. ``make`` rebuilds the
ECO's files byte for byte (the clean-checkout run gave the same DEF
``e2bd9d3f6e45``, netlist ``b59f83186ed9`` and GDS ``c67a974eeb0b``), so
draws on the working build judge the release's layout. ``scripts/drc_windows.py
--eco`` finds the windows that hold a cell that the ECO added or a wire of
a net that it routed again: 56. The ECO sign-off run's own draw covered 47
of them; seeds 1, 2 and 3 (``--only drc --seed N``) covered 50, 43 and 50,
and the four draws together covered all 56 (47, then 53, 54 and 56). Every draw
passed, with no marker beyond the rules that stock blocks break too::

    drc windows: all 4 runs: 503 distinct windows of 1325 (38.0%)
    drc windows: 1039 of the 1325 windows overlap the die's outline; the runs covered 48.4% of those
    drc windows: the ECO touched 56 windows; the runs covered 56, 0 not covered

What failed on the way
----------------------

A first comparison by structure alone flagged 1,020 registers and 8,114
cells to copy, because synthesis restructures logic far from the change.
Comparing values under random patterns then found only 46 changed inputs
and missed the AHB slave's state: its new decode (word 6 read) is taken
in about one pattern in 65,536. The registers that the change touches are
now named in ``eco/wait_count.registers``, random values only confirm that
the others are unchanged, and logic is reused only where its structure is
equal. Sign-off's ``equiv`` proves the result either way.

The patched synthesis built the 32-bit increment as a ripple of 30 gates,
174 ps short at SS before repair. Repair on the placement's estimates then
buffered long start nets, which the release had routed, and cut a scan
output path by 184 ps; with every net that has no new cell on it held as
well, repair changed 15 cells and the ECO came out at +43.0 ps on its own
extraction.
