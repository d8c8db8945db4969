Release 1.0.2: sign-off from a clean checkout
=============================================

Release 1.0.2 is commit ``a89b409``. It holds the input buffers of release
1.0.1 and the ECO's setup sizing. The ECO on the routed top now sizes the
cells of every path under 40 ps of setup (``a89b409``,
``runs/2026-12-21-flat-margin.rst``), so that flat timing, whose port
budgets count from a reference 23.8 ps later, keeps 15 ps. Since release
1.0 the top's setup at sign-off rose from +21.0 to +53.0 ps, and flat
timing from +0.3 to +31.9 ps (the table below).

Sign-off
--------

Commit ``a89b409`` was cloned into an empty folder, with an empty build
folder and an empty home, and built and judged with ``make signoff
SIGNOFF_ARGS=--record``. The run took 3,504 s (58.4 minutes, with the
working build's sign-off and hand-off beside it): both levels from RTL to
GDS, the sign-off command at each level, flat timing across both levels and
the project's own checks. Every step passed::

    SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS simd_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat func: pass
    flat shift: pass
    PASS scan shift: 8 chains, 542 to 543 flops
    PASS scan shift: 74 chains, 268 to 603 flops
    PASS reset-x simd_array: 10 control outputs known from cycle 2 to 317
    PASS reset-x lane_pair: 2 control outputs known from cycle 3 to 317
    PASS latency-netlist: broadcast 5 cycles (bound 6, all 16 lanes in one cycle), reduction 6 cycles (bound 8), on build/simd_array/6_final.v
    PASS slvt-share: SLVT 0.88% of the array's cells, and each level within 32%
    PASS ir-split: partition 0.301% (share 0.6%), top 1.181% (share 2.4%), sum 1.482% (limit 3.0%)
    PASS port-skew boundary: neighbor hops and station paths within the specification's 50.0 ps

The figures went to ``runs/signoff.csv``. The partition's did not change
(its layout is the same file as at release 1.0); the top's moved with the
input buffers (``c694c0d``) and the ECO's setup sizing (``a89b409``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``simd_array``, release 1.0 (``05e4854``)
     - release 1.0.1 (``a96dee5``)
     - release 1.0.2 (``a89b409``)
   * - setup, SS
     - +21.0 ps
     - +31.6 ps
     - +53.0 ps
   * - hold, FF
     - +9.7 ps
     - +8.5 ps
     - +9.1 ps
   * - clock skew, port skew, insertion
     - 48.3, 26.8, 455 ps
     - 32.8, 22.0, 460 ps
     - 32.9, 22.0, 460 ps
   * - boundary skew, neighbor hops and station paths
     - -10.3, 23.4 ps
     - 20.4, 24.9 ps
     - 20.2, 24.9 ps
   * - placed cells of the top, of the array
     - 26,765, 216,197
     - 26,641, 216,073
     - 26,641, 216,073
   * - SLVT share, top and array
     - 2.19%, 0.69%
     - 3.72%, 0.88%
     - 3.75%, 0.88%
   * - wire length
     - 633,291 um
     - 623,393 um
     - 623,703 um
   * - power at the workload, static drop (estimates)
     - 259.0 mW, 1.18%
     - 259.0 mW, 1.18%
     - 259.0 mW, 1.18%
   * - flat timing, func setup (SS) and hold (FF)
     - +0.3 ps, +9.7 ps
     - +8.6 ps, +9.7 ps
     - +31.9 ps, +9.7 ps

The final DEF, netlist and GDS of both levels are the same files as those
of the working build that ``runs/2026-12-21-flat-margin.rst`` records
(sha256 of the top's DEF ``3ad30f1adfb8``, netlist ``5dea4e4dbc29``, GDS
``289285bcee99``; the partition's GDS ``ebbc2e39b467``, as at release 1.0).

Release runs
------------

Then ``signoff run signoff/NAME.toml --release`` ran at each level on the
same build, at ``ec142b9`` (the recorded figures and these documents),
each with its own ``--out``::

    SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS simd_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 822 s and 1,323 s, side by side. Both also passed the ``record``
check against the figures just recorded. The release bars found nothing
open: ``signoff/pending`` holds only rows of the project's own, which the
README lists.

Hand-off
--------

``make handoff`` on the same build and commit collected the 18 files of
both levels, passed the abstract checks of both and wrote the flat timing
reports. The check of the top's Liberty views failed on ``axi_rvalid``
alone, by the same figures as at release 1.0.1, and ``make handoff`` failed
after its last step (66 s)::

    PASS handoff: 18 files in build/handoff
    PASS abstract lane_pair: pins equal to the design's and on the outline's edge, obstructions cover the die
    PASS abstract simd_array: pins equal to the design's and on the notch's edge, obstructions cover the die
    FAIL liberty arcs: axi_rvalid slow max view 1014.56 ps, flat 1023.75 ps, -9.19 ps apart
    FAIL liberty arcs: axi_rvalid typical max view 1059.62 ps, flat 1066.74 ps, -7.12 ps apart
    FAIL liberty arcs: axi_rvalid fast max view 1076.67 ps, flat 1084.73 ps, -8.06 ps apart
    FAIL liberty arcs: 3 of 48 slacks off by more than 5 ps or not timed
    flat func: pass
    flat shift: pass

``make handoff-side-arcs`` on the same build::

    side arcs: as built: rise timer 13.34 model 22.09 (+8.75), fall timer 6.10 model 18.81 (+12.71) ps
    side arcs: side inputs off: rise timer 11.64 model 11.64 (+0.00), fall timer 5.76 model 5.76 (-0.00) ps

The bad-input targets ran on the same build: ``handoff-abstract-bad``
refused the top's abstract with the notch obstructed;
``handoff-liberty-bad`` refused the slow view with ``op_valid``'s tables
scaled by 1.5 and named ``op_valid``'s two slacks (+57.76 and -160.96 ps
apart) beside ``axi_rvalid``'s three; ``top-flat-timing-bad`` failed at both
corners with the core clock cut to 700 ps (-379.1 ps of setup at the slow
corner).

Further drc draws
-----------------

The drc check runs the kit's deck on a draw of 265 of the top's 1,325
windows of 10 um. The check ran again on the release build with two other
draws (``signoff run signoff/simd_array.toml --only drc --seed N``, each
with its own ``--out``)::

    simd_array --seed 1: PASS  drc          3 of 3 items passed, 2636 s
    simd_array --seed 2: PASS  drc          3 of 3 items passed, 2041 s

With the release run's own draw, the top's deck has run on three draws of
265 windows (how far they overlap was not counted); the remaining windows
were not run. The partition's GDS is the same file as at release 1.0.1,
where a second draw of its windows passed
(``runs/2026-12-21-release-1.0.1.rst``).

CI
--

``.ci/run`` on a fresh clone of ``ec142b9``, with an empty home and a bare
environment, passed in 796 s, with the drc draws running beside it.
