Release 1.0.1: sign-off from a clean checkout
=============================================

Release 1.0.1 is commit ``c95264c``, and it changes the input buffers
alone. Since release 1.0 the top's input buffers stay in the hub by their
pins (``c694c0d``, ``runs/2026-12-21-input-buffers.rst``). On the layout of
release 1.0 (``05e4854``) legalisation had moved them up to 83 um from
their pins, and ``axi_rvalid`` drove that wire twice.

Sign-off
--------

Commit ``a96dee5`` was cloned into an empty folder, with an empty build
folder and an empty home, and built and judged with ``make signoff
SIGNOFF_ARGS=--record``. The run took 2,540 s (42.3 minutes): both levels
from RTL to GDS, the sign-off command at each level, flat timing across
both levels and the project's own checks. Every step passed::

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

The commits after ``a96dee5`` up to the release commit ``c95264c`` change
the generated tables of the documents (``552758d``) and the order in which
``make handoff`` runs its steps (``c95264c``); sign-off reads neither. The
figures went to ``runs/signoff.csv``. The partition's did not change (its
layout is the same file as at release 1.0); the top's moved with the input
buffers:

.. list-table::
   :header-rows: 1

   * - figure
     - ``simd_array`` at ``05e4854`` (release 1.0)
     - ``simd_array`` at ``a96dee5`` (release 1.0.1)
   * - setup, SS
     - +21.0 ps
     - +31.6 ps
   * - hold, FF
     - +9.7 ps
     - +8.5 ps
   * - clock skew, port skew, insertion
     - 48.3, 26.8, 455 ps
     - 32.8, 22.0, 460 ps
   * - boundary skew, neighbor hops and station paths
     - -10.3, 23.4 ps
     - 20.4, 24.9 ps
   * - placed cells of the top, of the array
     - 26,765, 216,197
     - 26,641, 216,073
   * - SLVT share, top and array
     - 2.19%, 0.69%
     - 3.72%, 0.88%
   * - wire length
     - 633,291 um
     - 623,393 um
   * - power at the workload, static drop (estimates)
     - 259.0 mW, 1.18%
     - 259.0 mW, 1.18%
   * - flat timing, func setup (SS) and hold (FF)
     - +0.3 ps, +9.7 ps
     - +8.6 ps, +9.7 ps

The final DEF, netlist and GDS of both levels are the same files as those
of the working build of ``c694c0d`` that
``runs/2026-12-21-input-buffers.rst`` records (sha256 of the top's DEF
``a13db2dbaed0``, netlist ``fbaf607c61f8``, GDS ``627c9a92d2cf``; the
partition's GDS ``ebbc2e39b467``, as at release 1.0).

Release runs
------------

Then ``signoff run signoff/NAME.toml --release`` ran at each level on the
same build, at ``c85313a``, each with its own ``--out``::

    SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS simd_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 583 s and 1,223 s. Both also passed the ``record`` check against
the figures just recorded. The release bars found nothing open:
``signoff/pending`` holds only rows of the project's own, which the README
lists.

Hand-off
--------

``make handoff`` on the clean checkout at ``c85313a`` (the release commit's
hand-off flow and these documents) collected the 18 files of both levels,
passed the abstract checks of both and wrote the flat timing reports. The
check of the top's Liberty views failed, as at release 1.0, on
``axi_rvalid`` alone, and ``make handoff`` failed after its last step::

    PASS handoff: 18 files in build/handoff
    PASS abstract lane_pair: pins equal to the design's and on the outline's edge, obstructions cover the die
    PASS abstract simd_array: pins equal to the design's and on the notch's edge, obstructions cover the die
    FAIL liberty arcs: axi_rvalid slow max view 1014.55 ps, flat 1023.74 ps, -9.19 ps apart
    FAIL liberty arcs: axi_rvalid typical max view 1059.62 ps, flat 1066.74 ps, -7.12 ps apart
    FAIL liberty arcs: axi_rvalid fast max view 1076.67 ps, flat 1084.73 ps, -8.06 ps apart
    FAIL liberty arcs: 3 of 48 slacks off by more than 5 ps or not timed
    flat func: pass
    flat shift: pass

Every other slack of the eight ports agrees within 1.1 ps. ``make
handoff-side-arcs`` on the same build::

    side arcs: as built: rise timer 13.34 model 22.09 (+8.75), fall timer 6.10 model 18.82 (+12.72) ps
    side arcs: side inputs off: rise timer 11.64 model 11.64 (-0.00), fall timer 5.77 model 5.77 (+0.00) ps

The bad-input targets ran on the same build. ``handoff-abstract-bad``
refused the top's abstract with the notch obstructed; ``handoff-liberty-bad``
refused the slow view with ``op_valid``'s tables scaled by 1.5 and named
``op_valid``'s two slacks (+57.77 and -160.96 ps apart) beside
``axi_rvalid``'s three; ``top-flat-timing-bad`` failed at both corners with
the core clock cut to 700 ps (-402.4 ps of setup at the slow corner).

Further drc draws
-----------------

The drc check runs the kit's deck on a draw of windows: 265 of the top's
1,325 windows of 10 um and 36 of the partition's 96. Since a trial layout
of this release (``runs/2026-12-21-input-buffers.rst``) showed a marker
that the router had not reported, the check ran again on the release build
with other draws (``signoff run signoff/NAME.toml --only drc --seed N``,
each with its own ``--out``)::

    simd_array --seed 1: PASS  drc          3 of 3 items passed, 1524 s
    simd_array --seed 2: PASS  drc          3 of 3 items passed, 1495 s
    lane_pair --seed 1:  PASS  drc          3 of 3 items passed, 654 s

With the release run's own draw, the top's deck has run on three draws of
265 windows (how far they overlap was not counted), and the partition's
on two draws of 36. The remaining windows were not run.

CI
--

``.ci/run`` on a fresh clone of ``552758d``, with an empty home and a bare
environment, passed in 628 s.
