1 GHz grade: both levels at 1.000 ns, sign-off on the working build
===================================================================

After the trial (``runs/2026-12-21-1ghz-trial.rst``) the grade was built
with ``make GRADE=1ghz`` in ``build/1ghz/`` and judged at both levels on
the working build. This record gives what changed from the trial, what
failed on the way, and the figures of the working build; the clean-checkout
run of release 1.2 is in its own record.

What the grade changes
----------------------

Nothing in the RTL, the outline or the pins. The grade has its own
constraints (``constraints/1ghz/``, the core period and the partition's
400 ps share in ``period.sdc``), the partition's outline as a setting
(``flow/1ghz/lane_pair/settings.tcl``), and a flow SDC for the top's
synthesis and layout (``constraints/1ghz/simd_array_flow.sdc``) that cuts
``scan_en`` between the two clocks. Every other setting is the 900 MHz
grade's. The top is synthesized from release 1.1's patched copy, so it
carries WAIT_COUNT.

Two attempts at more margin changed little and were taken back. Raising
the routed ECO's sizing margin from 40 to 60 ps gave the same final DEF.
Raising the routed repair's setup margin from 20 to 35 ps moved the
routed ECO's worst path from -5.6 to -4.0 ps in the flow. The tightest
paths are the scan ports of chains 0 to 63 in the functional mode, whose
wires to the far partitions are bound by their length, not by the drive of
their cells.

What failed on the way
----------------------

- The first partition sized its core from its netlist and came out 0.43 um
  wider than the released one, which would have moved the top's pins. The
  grade now states the outline.
- The first top synthesis missed its clock by 1,090 ps on ``scan_en``
  between the clocks, whose edges come 2 ps apart at 1,000 and 2,222 ps.
- The first sign-off of the top failed only its ``exceptions`` check: the
  two ``scan_en`` cuts matched no path, because both sign-off modes hold
  ``scan_en`` constant. The cuts moved to the flow SDC, which synthesis and
  layout read, and the layout came out the same (DEF ``2c61a48bee4a``, GDS
  ``554ca701eb9d``).
- ``make GRADE=1ghz port-skew`` failed on the limit that the review's DR-36
  derived for the grade (below).

Sign-off of the working build
-----------------------------

The partition's sign-off run (``--record``) passed every check::

    SIGNOFF PASS lane_pair_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.041016 hold_slack_ns=0.008442 power_mw=35.096 synth_cells=19831 die_area_um2=8734

The top's run passed every check but ``exceptions`` (above), with setup
+6.2 ps at SS, hold +9.9 ps at FF, power 285.7 mW, the frozen check of
ports, pins, pin order and outline against release 1.1's final top, bench,
coverage, mutants, drc and lvs::

    SIGNOFF FAIL simd_array_1ghz (not signed off): 29 passed; failed: exceptions; not applicable: antenna, rebuilt, faults, record
    setup_slack_ns=0.006196 hold_slack_ns=0.009924 power_mw=285.7 synth_cells=16094 wire_length_um=6.1564e+05

The project's checks on the grade's final layouts::

    flat func slow setup_wns_ps 4.5 tns_ps 0.0 hold_wns_ps 26.1
    flat func fast setup_wns_ps 197.2 tns_ps 0.0 hold_wns_ps 8.5
    PASS scan shift: 8 chains, 542 to 543 flops
    PASS scan shift: 74 chains, 287 to 609 flops
    PASS reset-x simd_array: 10 control outputs known from cycle 2 to 317
    PASS reset-x lane_pair: 2 control outputs known from cycle 3 to 317
    PASS latency-netlist: broadcast 5 cycles (bound 6, all 16 lanes in one cycle), reduction 6 cycles (bound 8), on build/1ghz/simd_array/6_final.v
    PASS slvt-share: SLVT 1.88% of the array's cells, and each level within 32%
    PASS ir-split: partition 0.334% (share 0.6%), top 1.303% (share 2.4%), sum 1.637% (limit 3.0%)
    boundary skew limit 29.1 ps: red_data[2] changes 31.5 ps after the registers at FF (169.6 ps less 138.1 ps of insertion)
    FIGURE boundary_neighbor_skew_ps -20.4
    FIGURE boundary_station_skew_ps -34.6
    FAIL port-skew boundary: station path -34.6 ps over the specification's 29.1 ps

The 900 MHz grade after the shared changes
------------------------------------------

The grade reads its settings through a line at the end of each 900 MHz
settings file, and ``flow/top.mk`` and ``flow/lane_pair/floorplan.tcl``
changed with it, so every stage of both 900 MHz levels and of the ECO was
run again on the working build (``41dbd39``, and the floorplan stage again
at ``a3d68cb``). The files came out the same as release 1.1's: top DEF
``3ad30f1adfb8``, netlist ``5dea4e4dbc29``, GDS ``289285bcee99``, partition
GDS ``ebbc2e39b467``, ECO DEF ``e2bd9d3f6e45``, netlist ``b59f83186ed9``,
GDS ``c67a974eeb0b`` and database ``74af5d8f599b``, and every stage
figure equals the release build's::

    simd_array  final         netlist_digest                           5dea4e4dbc294321   5dea4e4dbc294321
    simd_array  gds           digest 6_final.gds                       289285bcee99039e   289285bcee99039e
    PASS stage-figures: all 160 figures equal in build and the release 1.1 build

A finding on release 1.1's hand-off
-----------------------------------

``make handoff`` copied the top's SPEF from the release 1.0.3 top's
sign-off run, not from the ECO top's, so release 1.1's hand-off holds
release 1.0.3's parasitics (``4a0432f14a9f``) beside the ECO top's netlist,
whose own extraction is ``d31b73cec6ef``. The hand-off now takes the SPEF
from the sign-off run of the top that it hands off, at both grades.

The boundary skew
-----------------

``make GRADE=1ghz port-skew`` failed on the grade's first layout: a station
path of ``u_part2`` read -34.6 ps against the grade's limit of 29.1 ps
(DR-36). The tree holds each partition's registers to the median arrival
of all stations and nodes, within 15 ps, and ``u_part2`` stood 9 ps before
that median at the tree stage, so it got no delay buffer. On the signed-off
parasitics its two launching stations arrived 18.1 and 34.6 ps after its
registers, and the nodes that capture from it 18.1 to 23.3 ps after.

Three runs followed, each on a build folder of its own with the sign-off
command's timing on the result.

.. list-table::
   :header-rows: 1

   * - run
     - station path, neighbor hop (ps)
     - top setup, hold at sign-off (ps)
     - flat setup (ps)
   * - 900 MHz tree (the first layout)
     - -34.6, -20.4
     - +6.2, +9.9
     - +4.5
   * - partitions within 8 ps of the stations' median
     - -29.5 (``u_part3``), -17.3
     - +10.8, +9.0
     - +2.7
   * - each partition to the mean of its own stations and nodes
     - the same tree as the first
     - 
     - 
   * - each partition to the middle of its own stations and nodes (kept)
     - -13.1, -27.7
     - +5.4, +10.0
     - +0.1

The mean of a partition's own registers is set by its 130 capturing nodes,
so it did not move; the middle of their range answers the check, which
takes the worst either way. With it, ``u_part2`` got one delay buffer
(registers at 527.6 ps at the tree stage against 501.9 ps) and nothing
else changed. The setting is ``partition_balance_reference own`` in
``flow/1ghz/simd_array/settings.tcl``; the 900 MHz grade keeps the median,
and its files came out the same in release 1.2's run. The cost is margin:
flat timing keeps +0.1 ps, on ``axi_wdata[26]``.
