Runs
====

Each row is one run of a level's flow; the records beside this file give the
cause and fix of the runs that decided something. Slack is at the slow
corner on the stage's own parasitics (placement estimates, global routes),
hold at the fast corner. Area is the level's own cell area, without the
partitions' or the taps'.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area (um2)
   * - ``2026-12-20-first-synthesis`` (NUM_REGS 16)
     - ``lane_pair``
     - synthesis
     - -36 (estimate)
     - not timed
     - not timed
     - not placed
     - not routed
     - 4,078
   * - ``2026-12-20-first-synthesis`` (NUM_REGS 24)
     - ``lane_pair``
     - synthesis
     - -73 (estimate)
     - not timed
     - not timed
     - not placed
     - not routed
     - 4,338
   * - trial placement (``make place``, NUM_REGS 24)
     - ``lane_pair``
     - placement
     - 41.5
     - 0
     - not timed
     - not routed
     - not routed
     - 3,359
   * - ``2026-12-20-top-first-layout`` (placement)
     - ``simd_array``
     - placement
     - -55.6
     - -779
     - -7.4
     - not routed
     - not routed
     - 3,942
   * - ``2026-12-20-top-first-layout`` (clock tree)
     - ``simd_array``
     - clock tree
     - -73.1
     - -203
     - -58.5
     - not routed
     - not routed
     - 4,448
   * - ``2026-12-20-top-first-layout`` (global route)
     - ``simd_array``
     - global route, before repair
     - -152.7
     - -7,257
     - -47.7
     - 0 (3,758 gcell edges over the adjusted capacity, none over the full)
     - not routed
     - 4,448
   * - ``2026-12-20-top-first-layout`` (detailed route)
     - ``simd_array``
     - detailed route, not clean
     - -38.1
     - -83
     - 6.2
     - 0
     - 17,253
     - 4,813
   * - ``2026-12-20-lane-pair-first-routing`` (first clock tree)
     - ``lane_pair``
     - clock tree, SRAM clocks hung on a leaf
     - 0.6
     - 0
     - -15.8
     - not routed
     - not routed
     - 3,807
   * - ``2026-12-20-lane-pair-first-routing`` (no column gap)
     - ``lane_pair``
     - detailed route
     - 32.6 (global route)
     - 0
     - 7.3 (global route)
     - 0 (10 gcell edges over the adjusted capacity, none over the full)
     - 2
     - 3,632
   * - ``2026-12-20-lane-pair-first-routing`` (global route)
     - ``lane_pair``
     - global route, after repair
     - 26.1
     - 0
     - 7.7
     - 0 (17 gcell edges over the adjusted capacity, none over the full)
     - not routed
     - 3,598
   * - ``2026-12-20-lane-pair-first-routing`` (final)
     - ``lane_pair``
     - final database, extracted
     - 37.7
     - 0
     - 10.7
     - 0
     - 0
     - 3,629
   * - ``2026-12-20-lane-pair-first-routing`` (first sign-off)
     - ``lane_pair``
     - sign-off, failed on port buffers and unread inputs
     - 47.9
     - 0
     - 9.9
     - 0
     - 0
     - 3,605
   * - ``2026-12-20-lane-pair-first-routing`` (sign-off)
     - ``lane_pair``
     - sign-off, failed on unread inputs only
     - 45.4
     - 0
     - 10.6
     - 0
     - 0
     - 3,629
   * - ``2026-12-20-top-routing-closure`` (clipped abstract)
     - ``simd_array``
     - detailed route, earlier netlist
     - 20.4 (global route)
     - 0
     - 10.4 (global route)
     - 0
     - 2
     - 4,576
   * - ``2026-12-20-top-routing-closure`` (M8 at 2.8 um)
     - ``simd_array``
     - detailed route, earlier netlist
     - -61.2 (global route)
     - -727
     - 10.3 (global route)
     - 0
     - 96
     - 4,418
   * - ``2026-12-20-top-routing-closure`` (placement)
     - ``simd_array``
     - placement
     - -226.2
     - -3,013
     - -7.3
     - not routed
     - not routed
     - 3,794
   * - ``2026-12-20-top-routing-closure`` (clock tree)
     - ``simd_array``
     - clock tree, skew limit tried, gated branches balanced
     - 4.8
     - 0
     - 10.0
     - not routed
     - not routed
     - 4,035
   * - ``2026-12-20-top-routing-closure`` (global route)
     - ``simd_array``
     - global route, before repair
     - -107.0
     - -8,966
     - -13.6
     - 0 (4,512 gcell edges over the adjusted capacity, none over the full)
     - not routed
     - 4,035
   * - ``2026-12-20-top-routing-closure`` (detailed route)
     - ``simd_array``
     - detailed route, repaired on extracted wires
     - -39.2
     - -358
     - 10.8
     - 0
     - 0
     - 4,264
   * - ``2026-12-20-top-routing-closure`` (sign-off)
     - ``simd_array``
     - sign-off, failed on slack, slew, drop, one DRC rule and the record
     - -41.9
     - -181.6
     - 9.3
     - 0
     - 14 (M4.S.2, inside two partitions)
     - 4,264
   * - ``2026-12-20-lane-pair-signoff``
     - ``lane_pair``
     - sign-off, SIGNOFF PASS
     - 49.6
     - 0
     - 10.0
     - 0
     - 0
     - 3,641
   * - ``2026-12-20-top-ir`` (trial, strap pins in 20 pieces)
     - ``simd_array``
     - detailed route, sign-off's ir check only (VDD 1.21%, VSS 1.35%)
     - 0.1
     - 0
     - 10.4
     - 0 (4,643 gcell edges over the adjusted capacity, none over the full)
     - 0
     - not read
   * - ``2026-12-20-lane-pair-drc-and-views`` (port buffers before the second placement pass)
     - ``lane_pair``
     - sign-off, SIGNOFF PASS, not kept
     - 39.8
     - 0
     - 10.2
     - 0
     - 0
     - 3,651
   * - ``2026-12-20-lane-pair-drc-and-views``
     - ``lane_pair``
     - sign-off, SIGNOFF PASS, recorded
     - 64.3
     - 0
     - 9.7
     - 0
     - 0
     - 3,648
   * - ``2026-12-20-top-station-and-ports`` (design repair on global routes)
     - ``simd_array``
     - global route, stopped by congestion at the inner corner after repair
     - -103.5
     - -2,020
     - -19.7
     - 0 before repair (3,284 gcell edges over the adjusted capacity), stopped after it
     - not routed
     - 4,116
   * - ``2026-12-20-top-station-and-ports`` (ports on the hub's edge)
     - ``simd_array``
     - global route, stopped the same way
     - -141.9
     - -23,262
     - -33.9
     - 0 before repair (2,226 edges over the adjusted capacity), stopped after it
     - not routed
     - 4,310
   * - ``2026-12-20-top-station-and-ports`` (old partition views)
     - ``simd_array``
     - detailed route, repaired on extracted wires
     - 1.3
     - 0
     - 10.2
     - 0 (1,731 edges over the adjusted capacity)
     - 0
     - 4,546
   * - ``2026-12-20-top-station-and-ports``
     - ``simd_array``
     - detailed route, repaired on extracted wires
     - 1.7
     - 0
     - 10.0
     - 0 (3,028 edges over the adjusted capacity, none over the full)
     - 0
     - 4,440
   * - ``2026-12-20-top-station-and-ports`` (sign-off)
     - ``simd_array``
     - sign-off, failed on gate-level runs, one setup path and 22 slews
     - -17.6
     - -29.7
     - 9.6
     - 0
     - 0
     - 4,440
   * - ``2026-12-20-lane-pair-drc-and-views`` (RTL of ``30f1000``)
     - ``lane_pair``
     - sign-off, SIGNOFF PASS, recorded
     - 64.3
     - 0
     - 9.7
     - 0
     - 0
     - 3,648
   * - ``2026-12-20-top-station-and-ports`` (slew ECO, ``1e1c134``)
     - ``simd_array``
     - detailed route, repaired on extracted wires, then the slew ECO
     - 22.0
     - 0
     - 10.1
     - 0
     - 0
     - 4,431
   * - ``2026-12-20-top-station-and-ports`` (sign-off, ``1e1c134``)
     - ``simd_array``
     - sign-off, SIGNOFF PASS, recorded
     - 0.8
     - 0
     - 8.9
     - 0
     - 0
     - 4,431
   * - ``2026-12-21-handoff-and-flat-timing`` (flat timing, ``f8176cc``)
     - ``simd_array`` with its partitions as netlists
     - flat timing of the signed-off databases, func mode
     - 23.6
     - 0
     - 9.0
     - as signed off
     - as signed off
     - as signed off
   * - ``2026-12-21-repeatability`` (``42064bc``, two clean builds)
     - ``lane_pair``
     - final database, GDS and views; both builds equal in every figure
     - 53.6
     - 0
     - 9.9
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 3,648
   * - ``2026-12-21-repeatability`` (``42064bc``, two clean builds)
     - ``simd_array``
     - slew ECO and final GDS; both builds equal in every figure
     - 22.0
     - 0
     - 10.1
     - 0 (3,028 edges over the adjusted capacity)
     - 0
     - 4,431
   * - ``2026-12-21-repeatability`` (``42064bc``, one ``make top-final``)
     - ``simd_array``
     - placement without the partition's timing view, stopped at the clock tree
     - -76.9
     - -1,747
     - -7.4
     - not routed
     - not routed
     - 3,253
   * - ``2026-12-21-top-clock-tree`` (branch balance)
     - ``simd_array``
     - detailed route, repaired on extracted wires; the slew ECO stopped on 6 shorts
     - 21.7
     - 0
     - 10.2
     - 0 (2,030 congested gcells reported, 2,171 on ``1e1c134``)
     - 0
     - 4,460
   * - ``2026-12-21-top-clock-tree`` (``--only slack,clocks,electrical``)
     - ``simd_array``
     - sign-off, slack and clocks passed, electrical failed on 42 slews (no slew ECO)
     - 20.2
     - 0
     - 9.3
     - 0
     - not run
     - 4,460
   * - ``2026-12-21-top-setup-margin`` (``c057e04``, sign-off slack, clocks, electrical)
     - ``simd_array``
     - slew ECO and final GDS
     - +32.8 (sign-off)
     - 0
     - +10.0 (sign-off)
     - not read
     - 0
     - 4,488
   * - ``2026-12-21-top-scan-and-tree`` (chains by clock net, ``scan_en`` on 444 ps)
     - ``simd_array``
     - routing; stopped at the ECO
     - -30.9
     - -399.6
     - +10.2
     - not read
     - 0
     - 4,354
   * - ``2026-12-21-top-scan-and-tree`` (chains by clock net, ``scan_en`` over the cycle)
     - ``simd_array``
     - slew ECO and final GDS; port skew and slew failed at sign-off
     - +18.7 (sign-off)
     - 0
     - +10.0 (sign-off)
     - not read
     - 0
     - 4,244
   * - ``2026-12-21-top-scan-and-tree`` (chains by location, ``scan_en`` over the cycle)
     - ``simd_array``
     - slew ECO and final GDS; port skew failed at sign-off
     - +18.8 (sign-off)
     - 0
     - +8.3 (sign-off)
     - not read
     - 0
     - 4,460
   * - ``2026-12-21-top-scan-and-tree`` (chains by clock net, ends by their ports, ``05e4854``)
     - ``simd_array``
     - slew ECO and final GDS; slack, clocks and electrical pass
     - +21.0 (sign-off)
     - 0
     - +9.7 (sign-off)
     - not read
     - 0
     - 4,234
   * - ``2026-12-21-release-1.0`` (``05e4854``, clean checkout, sign-off and release run)
     - ``lane_pair``
     - signed off, release run passed
     - +64.3 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 3,648
   * - ``2026-12-21-release-1.0`` (``05e4854``, clean checkout, sign-off and release run)
     - ``simd_array``
     - signed off, release run passed
     - +21.0 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0 (2,051 edges over the adjusted capacity)
     - 0
     - 4,234
   * - ``2026-12-21-input-buffers`` (``c694c0d``, input buffers in the hub)
     - ``simd_array``
     - signed off (working build)
     - +31.6 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0 (2,118 edges over the adjusted capacity)
     - 0
     - 4,232
   * - ``2026-12-21-input-buffers`` (hold repair with a setup margin of 35 ps, not taken)
     - ``simd_array``
     - final GDS; drc failed at sign-off (M3.S.6), boundary skew -48.5 ps
     - +40.8 (sign-off)
     - 0
     - +9.4 (sign-off)
     - not read
     - 0
     - 4,212
   * - ``2026-12-21-release-1.0.1`` (``a96dee5``, clean checkout, sign-off and release run)
     - ``lane_pair``
     - signed off, release run passed
     - +64.3 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 3,648
   * - ``2026-12-21-release-1.0.1`` (``a96dee5``, clean checkout, sign-off and release run)
     - ``simd_array``
     - signed off, release run passed
     - +31.6 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0 (2,118 edges over the adjusted capacity)
     - 0
     - 4,232
   * - ``2026-12-21-flat-margin`` (``a89b409``, the ECO sizes paths under 40 ps)
     - ``simd_array``
     - signed off (working build)
     - +53.0 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0 (route stage of ``c694c0d``)
     - 0
     - 4,232
   * - ``2026-12-21-release-1.0.2`` (``a89b409``, clean checkout, sign-off and release run)
     - ``lane_pair``
     - signed off, release run passed
     - +64.3 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 3,648
   * - ``2026-12-21-release-1.0.2`` (``a89b409``, clean checkout, sign-off and release run)
     - ``simd_array``
     - signed off, release run passed
     - +53.0 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0 (2,118 edges over the adjusted capacity)
     - 0
     - 4,232
   * - ``2026-12-21-view-tables`` (``c431317``, working build of ``a89b409``'s layout, the top's views again)
     - ``simd_array``
     - views and hand-off; layout as release 1.0.2
     - +53.0 (sign-off of release 1.0.2)
     - 0
     - +9.1 (sign-off of release 1.0.2)
     - 0 (route stage of ``c694c0d``)
     - 0
     - 4,232
   * - ``2026-12-21-release-1.0.3`` (``4fb79f7``, clean checkout, sign-off; release run at ``90e7ef5``)
     - ``lane_pair``
     - signed off, release run passed
     - +64.3 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 3,648
   * - ``2026-12-21-release-1.0.3`` (``4fb79f7``, clean checkout, sign-off; release run at ``90e7ef5``)
     - ``simd_array``
     - signed off, release run passed
     - +53.0 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0 (2,118 edges over the adjusted capacity)
     - 0
     - 4,232
   * - ``2026-12-21-eco-delay-cell-test`` (``d9e7da9``, the ECO on the routed top with a 100 ps slew target; a test, not the flow)
     - ``simd_array``
     - ECO stage only, into ``build/tests/``
     - +20.0 (ECO stage)
     - 0
     - +6.6 (ECO stage)
     - not global-routed again
     - 0
     - 4,328
   * - ``2026-12-21-eco-wait-count`` (``61e4037``, both levels built again from synthesis; the same files as release 1.0.3)
     - ``simd_array``
     - GDS; 160 stage figures equal to a build of ``90e7ef5``
     - +40.1 (ECO stage)
     - 0
     - +10.2 (ECO stage)
     - 0 (2,118 edges over the adjusted capacity)
     - 0
     - 4,232
   * - ``2026-12-21-eco-wait-count`` (``cd74784``, working build, the WAIT_COUNT ECO on release 1.0.3's final top)
     - ``simd_array`` ECO
     - sign-off: every check but ``frozen`` (``except`` names) and ``record`` (no row yet)
     - +53.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - not global-routed again
     - 0
     - 4,276
   * - ``2026-12-21-release-1.1`` (``76169f2``, clean checkout, sign-off of both levels and the ECO; release run of the ECO top)
     - ``simd_array`` ECO
     - signed off, release run passed
     - +53.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - not global-routed again (the ECO's nets routed incrementally)
     - 0
     - 4,276
   * - ``2026-12-21-1ghz-trial`` (``41dbd39``, 1 GHz with the 900 MHz settings, the partition sized from its netlist)
     - ``lane_pair`` 1 GHz
     - sign-off: every check but ``record``
     - +45.0 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 3,677
   * - ``2026-12-21-1ghz-trial`` (``a3d68cb``, the released outline)
     - ``lane_pair`` 1 GHz
     - final
     - +27.5 (flow)
     - 0
     - +8.0 (flow)
     - 0
     - 0
     - 3,652
   * - ``2026-12-21-1ghz-trial`` (``41dbd39``, on the 900 MHz partition's views)
     - ``simd_array`` 1 GHz
     - global route
     - -107.4 (global route)
     - -4,762
     - -13.1
     - 0 (3,776 edges over the adjusted capacity)
     - not routed
     - 4,015
   * - ``2026-12-21-1ghz-trial`` (``a3d68cb``, on the 1 GHz partition's views, released outline)
     - ``simd_array`` 1 GHz
     - GDS; sign-off probe of slack, clocks, electrical and frozen
     - -5.6 (ECO stage), +6.2 (sign-off)
     - -12 (ECO stage)
     - +10.2 (ECO stage), +9.9 (sign-off)
     - 0 (2,224 edges over the adjusted capacity)
     - 0
     - 4,051
   * - ``2026-12-21-1ghz-grade`` (``e036411``, working build)
     - ``lane_pair`` 1 GHz
     - signed off
     - +41.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 3,652
   * - ``2026-12-21-1ghz-grade`` (``6eba727``, working build; the layout of ``e036411``)
     - ``simd_array`` 1 GHz
     - sign-off: every check but ``exceptions``; ``port-skew`` missed
     - +6.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0 (2,224 edges over the adjusted capacity)
     - 0
     - 4,051
   * - ``2026-12-21-1ghz-grade`` (``e036411``, probe build, partitions within 8 ps of the stations' median)
     - ``simd_array`` 1 GHz
     - sign-off probe of slack and clocks; ``port-skew`` missed (-29.5 ps)
     - +10.8 (sign-off)
     - 0
     - +9.0 (sign-off)
     - not recorded
     - 0
     - not recorded
   * - ``2026-12-21-1ghz-grade`` (``e036411`` with ``partition_balance_reference own``, probe build)
     - ``simd_array`` 1 GHz
     - sign-off probe of slack, clocks, electrical and frozen; ``port-skew`` passed
     - +5.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - not recorded
     - 0
     - 4,367
   * - ``2026-12-22-release-1.2`` (``da9ee43``, clean checkout, both grades)
     - ``lane_pair`` 1 GHz
     - signed off, release run passed
     - +41.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 3,652
   * - ``2026-12-22-release-1.2`` (``da9ee43``, clean checkout, both grades)
     - ``simd_array`` 1 GHz
     - sign-off passed (run again once release 1.1's top was built); not signed off, since the later draws' marker stands in it
     - +5.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - not recorded
     - 0 in the release draw; 1 (M3.S.6) in the draws of seeds 1 and 2
     - 4,367
   * - ``2026-12-22-release-1.2.1`` (``b1db0fd``, clean clone, both grades)
     - ``lane_pair``
     - signed off, release run passed
     - +64.3 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0 in the default draw and seeds 121, 135, 160
     - 3,648
   * - ``2026-12-22-release-1.2.1`` (``b1db0fd``, clean clone, both grades)
     - ``simd_array`` (release 1.0.3's top)
     - sign-off passed
     - +53.0 (sign-off)
     - 0
     - +9.1 (sign-off)
     - not recorded
     - 0 in the default draw
     - 4,232
   * - ``2026-12-22-release-1.2.1`` (``b1db0fd``, clean clone, both grades)
     - ``simd_array`` (release 1.1's ECO top)
     - sign-off passed
     - +53.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - not recorded
     - 0 in the default draw
     - 4,276
   * - ``2026-12-22-release-1.2.1`` (``b1db0fd``, clean clone, both grades), metal-only ECO
     - ``simd_array`` 900 MHz mended
     - signed off, release run with ``--seed 17`` passed
     - +54.8 (sign-off)
     - 0
     - +8.4 (sign-off)
     - not recorded
     - router 10 before, 0 after; 0 in the draws
     - 4,276
   * - ``2026-12-22-release-1.2.1`` (``b1db0fd``, clean clone, both grades)
     - ``lane_pair`` 1 GHz
     - signed off, release run passed
     - +41.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0 in the default draw and seeds 116, 111, 121, 115
     - 3,652
   * - ``2026-12-22-release-1.2.1`` (``b1db0fd``, clean clone, both grades)
     - ``simd_array`` 1 GHz (release 1.2's top)
     - sign-off passed; not signed off (M3.S.6 marker of the later draws)
     - +5.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - not recorded
     - 0 in the default draw
     - 4,367
   * - ``2026-12-22-release-1.2.1`` (``b1db0fd``, clean clone, both grades), metal-only ECO
     - ``simd_array`` 1 GHz mended
     - signed off, release run with ``--seed 1`` passed
     - +5.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - not recorded
     - router 13 before, 0 after; 0 in the draws (the marker's window among them)
     - 4,367
   * - ``2026-12-23-bump-map-and-strap-drop`` (M8 at 5.4 um, two-row stacks)
     - ``simd_array``
     - final (routed, ECO, GDS)
     - +25.7 (routed, extracted)
     - 0
     - +10.1
     - 3,075 at global route
     - router 0
     - 4,387
   * - ``2026-12-23-bump-map-and-strap-drop`` (M8 at 5.4 um, two-row stacks)
     - ``simd_array`` 1 GHz
     - routed (global route: -178.9 ps, TNS -4,788 ps, hold -39.6 ps)
     - +4.7 (routed, extracted)
     - 0
     - +10.3
     - 2,456 at global route
     - router 0
     - 4,502
   * - ``2026-12-23-release-1.3`` (signed off, SIGNOFF PASS 30)
     - ``simd_array`` 900 MHz
     - routed ECO (sign-off: setup +58.5 ps, hold +9.7 ps)
     - +51.6 (routed, extracted)
     - 0
     - +10.1
     - none after routing
     - router 0
     - 4,387.6
   * - ``2026-12-23-release-1.3`` (signed off, SIGNOFF PASS 30)
     - ``simd_array`` 1 GHz
     - routed ECO (sign-off: setup +15.0 ps, hold +10.0 ps)
     - +9.5 (routed, extracted)
     - 0
     - +10.3
     - none after routing
     - router 0
     - 4,502.9
   * - ``2026-12-23-release-1.3.1`` (first clock balance, port registers delayed too; sign-off clocks FAIL, run stopped before drc)
     - ``simd_array`` 1 GHz
     - routed ECO (sign-off slack passed; ``port_skew`` 62.96 ps against 50 ps on node 3's scan chain 64 flop)
     - +18.8 (routed, extracted)
     - 0
     - +10.3
     - none after routing
     - router 0
     - 4,506.9
   * - ``2026-12-23-release-1.3.1`` (clock balance in the ECO; signed off, SIGNOFF PASS 30)
     - ``simd_array`` 900 MHz
     - routed ECO (sign-off: setup +58.8 ps, hold +9.7 ps)
     - +52.0 (routed, extracted)
     - 0
     - +10.1
     - none after routing
     - router 0
     - 4,388.2
   * - ``2026-12-23-release-1.3.1`` (clock balance in the ECO; signed off, SIGNOFF PASS 30)
     - ``simd_array`` 1 GHz
     - routed ECO (sign-off: setup +9.8 ps, hold +10.0 ps)
     - +18.8 (routed, extracted)
     - 0
     - +10.3
     - none after routing
     - router 0
     - 4,507.4
   * - ``2026-12-23-release-1.3.2`` (new top, release 1.3.1's ECO; sign-off clocks FAIL)
     - ``simd_array`` 900 MHz
     - routed ECO (``port_skew`` 58.97 ps against 55.55 ps on node 3's scan chain 64 flop; the rest passed)
     - +43.1 (routed, extracted)
     - 0
     - +6.5
     - none after routing
     - router 0
     - 4,289.2
   * - ``2026-12-23-release-1.3.2`` (new top, release 1.3.1's ECO; SIGNOFF PASS 30, project boundary check FAIL)
     - ``simd_array`` 1 GHz
     - routed ECO (sign-off: setup +56.0 ps, hold +7.9 ps; boundary -37.1 ps against 29.1 ps at ``u_part2``)
     - +37.9 (routed, extracted)
     - 0
     - +9.3
     - none after routing
     - router 0
     - 4,298.5
   * - ``2026-12-23-release-1.3.2`` (held register delayed to the port registers' mean; SIGNOFF PASS 30, superseded)
     - ``simd_array`` 900 MHz
     - routed ECO (sign-off: setup +59.1 ps, hold +6.2 ps)
     - +43.2 (routed, extracted)
     - 0
     - +6.5
     - none after routing
     - router 0
     - 4,289.3
   * - ``2026-12-23-release-1.3.2`` (partitions levelled, held register towards its station; signed off, SIGNOFF PASS 30)
     - ``simd_array`` 900 MHz
     - routed ECO (sign-off: setup +57.4 ps, hold +6.5 ps)
     - +47.9 (routed, extracted)
     - 0
     - +6.8
     - none after routing
     - router 0
     - 4,290.3
   * - ``2026-12-23-release-1.3.2`` (partitions levelled, held register towards its station; signed off, SIGNOFF PASS 30)
     - ``simd_array`` 1 GHz
     - routed ECO (sign-off: setup +37.9 ps, hold +8.2 ps)
     - +19.8 (routed, extracted)
     - 0
     - +9.3
     - none after routing
     - router 0
     - 4,299.4
