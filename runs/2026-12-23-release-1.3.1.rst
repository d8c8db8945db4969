Release 1.3.1: stations and nodes clocked level with their partitions
======================================================================

Release 1.3's 1 GHz top failed the project's boundary skew check (``make
GRADE=1ghz checks``): ``FIGURE boundary_station_skew_ps -70.1`` against the
specification's 29.1 ps. Release 1.3.1 mends the cause in the routed top's
ECO stage (``flow/simd_array/eco.tcl``, commits ``18121e7`` and
``9b28d0d``) and signs both tops off again. The RTL, the patches, the
partitions and every stage up to routing are release 1.3's; only the ECO,
final and stream stages ran again.

The cause
---------

The boundary skew of a station path is the clock arrival at the capturing
register less that at the launching one, with a partition's registers at
its clock pin's arrival plus its view's insertion delay. On release 1.3's
1 GHz top, at SS on sign-off's extraction:

* reduction node 1 (``u_red.g_pair[1].u_node``) stood at 368.4 ps and
  ``u_part2``'s registers at 438.4 ps, hence -70.1 ps on its
  ``valid_out``;
* the west stations stood at 400 to 421 ps and the west partitions at 450
  to 459 ps, hence +56 ps on ``u_bc_west`` into ``u_part3``;
* node 1 and the east stations that serve ``u_part2`` stood 68.6 ps apart,
  more than twice the 29.1 ps limit, so no position of ``u_part2`` alone
  could meet it.

The tree stage had balanced them on placement estimates: there the
stations' median was 443.7 ps and the partitions 418 to 451 ps. Timed
again stage by stage (a script of our own, not committed, on ``4_cts.odb``, ``5_route.odb``
with its extraction, ``5_eco.odb`` and ``6_final.odb``), the shift comes
all at routing: the stations' branches came 5 to 35 ps earlier than
estimated, and the partitions' clock pins 8 to 22 ps later. The walk of
the clock paths showed where: the two long trunk nets of about 290 um
(``clknet_0_clk`` and ``clknet_3_0_0_clk``), whose slew the estimate read
as 63 and 213 ps where the extraction gives 101 and 146 ps. Global-route
parasitics did not serve better: they read the stations 30 to 75 ps later
than the extraction. The balance is therefore done on the extracted tree.

The mend
--------

The ECO stage, after extracting the routed top, clocks each station and
reduction node on the partitions' bus ports at the middle of the partitions
that it serves. It adds delay only, one buffer at a time ahead of a station's
clock gate (moving every register behind it) or ahead of its ungated
registers on a leaf, each buffer of the size (``BUFx2`` to ``BUFx8``, LVT)
that the timer puts nearest the target; then it routes the changes,
extracts again and reads the balance again, up to three passes. Setup does
not suffer: the stations' launching paths into the hub had 240 ps and more
(the least, ``u_sc_east`` into ``u_sc_hub``, 242.4 ps), while the
partitions' outputs into the stations and nodes, which gain, were the tight
ones (14.5 to 31.8 ps).

The first version also delayed reduction node 3's gate, behind which the
first flop of scan chain 64 (``data_out[6]``, fed by ``scan_in[64]``)
stands. Sign-off's clocks check failed on it: ``port_skew/func/SS/clk:
0.06296 ns (at most 0.05) ... 1 of 577 port registers over``; the rest of
that run passed up to drc, which was stopped. Registers on the top's port
paths now stay out of the balance, and where one stands behind a gate that
is delayed it gets a copy of the gate (same cell, clock, enable and test
enable) on the undelayed branch. That register stays at 341 ps, about 110 ps
before its partitions, which is outside the boundary limit on the setup side;
sign-off's setup check passes its worst path at +43.8 ps (from
``u_part7``). ``signoff/pending`` lists it.

.. list-table::
   :header-rows: 1

   * - top
     - buffers added
     - passes routed
     - groups after the ECO, against their targets
   * - 900 MHz
     - 5 (``u_iq_east``, ``u_iq_west``, ``u_sc_west``)
     - 2
     - -7.8 to +10.2 ps
   * - 1 GHz
     - 32 and one gate copy
     - 1
     - -9.0 to +17.0 ps (the ungated registers of ``u_bc_east`` the latest)

The stage's own prediction leaves the new nets without wires until they are
routed, so the buffers land up to 17 ps past their targets; only delay is
added, so a second pass can mend a shortfall but not an overshoot.

A full rebuild of both tops from ``9b28d0d`` in a second build folder
(floorplan to stream, since ``flow/top.mk`` changed) gave byte-identical
DEFs and GDS: 900 MHz DEF ``edf359b96822`` and GDS ``bf8cda61ac92``, the
layout that the 900 MHz sign-off below took; the 1 GHz top was signed off
in that second build.

Sign-off
--------

Both tops were signed off with ``--record``; the partitions keep release
1.3's runs (``lane_pair`` PASS 29, ``lane_pair_1ghz`` PASS 29)::

    SIGNOFF PASS simd_array: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS simd_array_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top
     - setup / hold (ps)
     - drop, worst rail
     - power
     - clock at port registers
   * - ``simd_array`` (DEF ``edf359b96822``)
     - +58.8 / +9.7
     - 1.434% (share 2.4%)
     - 259.3 mW
     - 34.6 ps (limit 55.6 ps)
   * - ``simd_array_1ghz`` (DEF ``44bfd8be6bc5``)
     - +9.8 / +10.0
     - 1.537%
     - 285.9 mW
     - 39.7 ps (limit 50 ps)

The 1 GHz top's worst setup path is again ``scan_out[0]`` from
``u_part0`` (release 1.3 read +15.0 ps on it; the router's choices on that
chain moved it between -4 and +15 ps over earlier runs of an equal ECO).

Project checks (``make checks`` and ``make GRADE=1ghz checks``) all passed
at both grades:

.. list-table::
   :header-rows: 1

   * - check
     - 900 MHz
     - 1 GHz
   * - boundary skew, station paths / neighbor hops
     - 24.0 / -20.2 ps (limit 42.9 ps)
     - -24.7 / 20.7 ps (limit 29.1 ps)
   * - scan shift
     - 74 top chains of 287 to 609 flops, 8 of 542 to 543 a partition
     - the same
   * - SLVT share, top / array
     - 5.04% / 1.07%
     - 5.81% / 2.05%
   * - drop split, partition + top
     - 0.473% + 1.434% = 1.907%
     - 0.525% + 1.537% = 2.062%
   * - latency on the final netlist
     - broadcast 5, reduction 6 cycles
     - the same
   * - cells, top / array
     - 28,137 / 217,569
     - 29,741 / 219,429

Flat timing (``make top-flat-timing``), functional mode: 900 MHz setup
+30.9 ps at SS and hold +2.2 ps at FF; 1 GHz +21.9 ps and +8.5 ps. The drc check drew
265 of each top's 1,325 windows on its default draw (231 and 234 of them
holding shapes), with no marker in a judged rule. Three more draws of each
(``--only drc --seed`` 1, 2 and 3) added 119, 94 and 72 windows with shapes
at 900 MHz and 114, 88 and 72 at 1 GHz, all with no marker: together 516
and 508 of the 1,039 windows that overlap the outline (49.7% and 48.9%).
Of the windows that no run drew, 17 and 18 hold logic cells of the top (312
of 28,137 and 159 of 29,741 cells); the rest hold only fill, taps, wires
and the macros' shapes (``runs/drc_windows/simd_array_900_r131.txt`` and
``simd_array_1ghz_r131.txt``; ``make drc-draws-table`` lists every draw).

``make handoff`` and ``make GRADE=1ghz handoff`` passed: 18 files each,
both levels' abstracts checked against their designs, and the top's
Liberty arcs within 5 ps of flat timing (84 slacks, largest difference
0.60 ps and 1.12 ps). ``.ci/run`` passed on a clean clone of ``f1e4378``
with an empty ``HOME`` in 961 s.

Not run
-------

* ``make signoff`` from a clean clone and ``--release`` runs; the tops
  were signed off one at a time in the working builds.
* The mutant draws of seeds 2 and 3 on the final patched copy.
