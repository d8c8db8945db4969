Release 1.2: the 1 GHz grade, sign-off from a clean checkout
============================================================

Release 1.2 adds a 1 GHz speed grade of release 1.1's design, in the same
L and at the same pins (``doc/spec.rst``, section "1 GHz grade"). Its stage
inputs are those of ``da9ee43``. The grade's trial is in
``runs/2026-12-21-1ghz-trial.rst`` and its closure on the working build in
``runs/2026-12-21-1ghz-grade.rst``.

The run
-------

Commit ``da9ee43`` was cloned into an empty folder, with an empty build
folder, an empty home and a bare environment, and built and judged with
``make signoff SIGNOFF_ARGS=--record``. The script built and signed off the
two grades side by side. It took 5,502 s (92 minutes) and exited 2::

    SIGNOFF PASS lane_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS simd_array: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS simd_array-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS lane_pair_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL simd_array_1ghz (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, faults, record
    signoff: the 1 GHz grade failed (build/signoff_1ghz.log)
    signoff: both grades in 5502 s

The 1 GHz top's ``frozen`` check compares it with release 1.1's final top,
``build/simd_array_eco/6_final.def``, which the ECO builds in the 900 MHz
half of the script. The 1 GHz half reached its top's sign-off first, and
the check stopped on the missing file (``frozen.start: there is no file``).
Every other check of that run passed. ``2c2ad8f`` changes only
``scripts/signoff_all.sh``, which now builds every layout of both grades
before any sign-off run starts; it reads no stage input.

The clone lay outside the folder that holds the locked limits, so the
``lock`` check had nothing to compare there and was not applicable. The
top's sign-off was therefore run again, once the ECO top had been built,
from a second checkout of ``da9ee43`` beside that folder and on the same
build folder (``make GRADE=1ghz top-signoff SIGNOFF_ARGS=--record``, no
stage rebuilt), and passed with ``lock`` and ``frozen`` (1,631 s)::

    SIGNOFF PASS simd_array_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The release bars (``--release``), each with its own ``--out``, in the same
checkout::

    SIGNOFF PASS lane_pair_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS simd_array_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The hand-off of each grade then ran in that checkout on the same build,
and passed every step: ``make handoff`` (release 1.1's files, 86 s) and
``make GRADE=1ghz handoff`` (88 s)::

    PASS handoff: 18 files in build/handoff/1ghz
    PASS abstract lane_pair: pins equal to the design's and on the outline's edge, obstructions cover the die
    PASS abstract simd_array: pins equal to the design's and on the notch's edge, obstructions cover the die
    PASS liberty arcs: 84 slacks within 5 ps of flat timing, the largest difference 0.50 ps

CI (``.ci/run``) passed on a fresh clone of ``2c2ad8f`` with an empty home
and a bare environment in 999 s, with the top's release run and drc draws
beside it; it now runs the early sign-off of both levels of the 1 GHz
grade too.

The flat timing and the project's checks of both grades in the clean
checkout all passed. Those of the 1 GHz grade::

    flat func slow setup_wns_ps 0.1 tns_ps 0.0 hold_wns_ps 26.1
    flat func fast setup_wns_ps 174.2 tns_ps 0.0 hold_wns_ps 8.5
    flat shift slow setup_wns_ps 855.6 tns_ps 0.0 hold_wns_ps 26.1
    flat shift fast setup_wns_ps 928.3 tns_ps 0.0 hold_wns_ps 8.5
    PASS scan shift: 8 chains, 542 to 543 flops
    PASS scan shift: 74 chains, 287 to 609 flops
    PASS reset-x simd_array: 10 control outputs known from cycle 2 to 317
    PASS latency-netlist: broadcast 5 cycles (bound 6, all 16 lanes in one cycle), reduction 6 cycles (bound 8), on build/1ghz/simd_array/6_final.v
    PASS slvt-share: SLVT 2.17% of the array's cells, and each level within 32%
    PASS ir-split: partition 0.334% (share 0.6%), top 1.303% (share 2.4%), sum 1.638% (limit 3.0%)
    boundary skew limit 29.1 ps: red_data[2] changes 31.5 ps after the registers at FF (169.6 ps less 138.1 ps of insertion)
    FIGURE boundary_neighbor_skew_ps -27.7
    FIGURE boundary_station_skew_ps -13.1
    PASS port-skew boundary: neighbor hops and station paths within the specification's 29.1 ps

The 900 MHz grade byte for byte
-------------------------------

The 900 MHz levels and the ECO came out the same files as release 1.1's:
top DEF ``3ad30f1adfb8``, netlist ``5dea4e4dbc29``, GDS ``289285bcee99``,
partition GDS ``ebbc2e39b467``, ECO DEF ``e2bd9d3f6e45``, netlist
``b59f83186ed9``, GDS ``c67a974eeb0b`` and database ``74af5d8f599b``
(sha256, first 12 digits), and their sign-off runs wrote no changed row to
``runs/signoff.csv``. Their flat timing and checks passed as at release
1.1, and the boundary skew now meets the limit derived from release 1.1's
partition (42.9 ps): 20.2 and 24.9 ps on release 1.0.3's top, 20.4 and
26.3 ps on the ECO top.

The 1 GHz grade's files are partition DEF ``2407eaac2f11``, netlist
``2ea8b7f7e8a8``, GDS ``7e30cd6d6ec8``, and top DEF ``710108308393``,
netlist ``9b4c97610482``, GDS ``4235174a1616``. The top's DEF is the one
that the working build's probe of the clock-tree setting gave.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz (release 1.1)
     - 1 GHz (release 1.2)
   * - partition setup, hold
     - +64.3 ps, +9.7 ps
     - +41.0 ps, +8.4 ps
   * - top setup, hold
     - +53.6 ps, +9.1 ps (ECO top)
     - +5.4 ps, +10.0 ps
   * - flat setup, hold
     - +33.6 ps, +9.6 ps
     - +0.1 ps, +8.5 ps
   * - boundary skew, neighbor and station (limit)
     - 20.4 and 26.3 ps (42.9 ps)
     - 27.7 and 13.1 ps (29.1 ps)
   * - port skew, partition and top
     - 8.3 ps, 20.1 ps
     - 11.1 ps, 25.3 ps
   * - top clock skew, insertion
     - 43.9 ps, 463 ps
     - 61.2 ps, 447 ps
   * - SLVT, partition, top, array
     - 0.48%, 3.81%, 0.90%
     - 1.46%, 7.08%, 2.17%
   * - power, partition and array (estimate)
     - 31.8 mW, 259.0 mW
     - 35.1 mW, 286.0 mW
   * - static drop, partition and top (estimate)
     - 0.30%, 1.18%
     - 0.33%, 1.30%
   * - cells, synthesized partition and top
     - 19,708 and 16,187
     - 19,831 and 16,094
   * - cells as placed, array
     - 216,360
     - 217,282
   * - top wire length
     - 627,623 um
     - 636,175 um
   * - coverage of the top, lines and branches; mutants
     - 99.7%, 99.1%; 100%
     - 99.7%, 99.1%; 100%

Drc draws after the release
---------------------------

The drc check draws a fifth of the die's 10 um windows a run (36 of a
partition's 96, 265 of the top's 1,325), and ``--seed`` draws others. After
the release run the spare cores drew more windows of both grades' layouts
(``--only drc --seed N``, each with its own ``--out``), and
``scripts/drc_windows.py`` counted the windows covered.

.. list-table::
   :header-rows: 1

   * - layout
     - draws
     - windows covered
     - left
     - markers
   * - 1 GHz partition
     - the release run's and seeds 1 to 11
     - 79 of 96
     - 17
     - none
   * - release 1.1's partition
     - the release run's and seeds 1 to 10
     - 77 of 96
     - 19
     - none
   * - 1 GHz top
     - the release run's and seeds 1 and 2
     - 444 of the L's 1,039
     - 595
     - one, found by both seeds
   * - release 1.1's ECO top
     - release 1.1's draw, seeds 1 to 3 and seed 4
     - 548 of the L's 1,039
     - 491
     - none

Seeds 1 and 2 of the 1 GHz top both reached one marker that the release
run's draw had not: M3.S.6, corner-to-corner spacing between two M3 shapes
under 20 nm, at (150.03, 127.40) to (150.06, 127.43) um, near the west
stations::

    FAIL  drc          3 of 4 items passed, 1805 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (150.05, 127.42) in simd_array; stock blocks have none

The router's own checker read no violation there. It stands open in
``signoff/pending`` (``drc_1ghz_top_window``): the next step is a scripted
stage on the routed top that routes the nets at that corner again, then
the top's whole sign-off and that window's draw again. The draws stopped
when the session's time ran out, with the windows above left.

Not run or not covered
----------------------

- The margins of the 1 GHz top are thin (+5.4 ps at sign-off, +0.1 ps
  flat, on ``axi_wdata[26]``).
- The clean clone of the release run lay outside the folder that holds the
  locked limits, so its ``lock`` checks were not applicable; the top's
  second run and both release runs of the grade, from a checkout beside
  that folder, passed ``lock``.
- ``make signoff`` at ``2c2ad8f``, which builds every layout first, has not
  been run whole; its only change is the order of the steps.
