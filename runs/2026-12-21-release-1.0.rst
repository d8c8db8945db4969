Release 1.0: sign-off from a clean checkout
===========================================

Release 1.0, the first release, is commit ``05e4854``.

Sign-off
--------

Commit ``05e4854`` was cloned into an empty folder, with an empty build
folder and an empty home, and built and judged with ``make signoff
SIGNOFF_ARGS=--record``. The run took 3,456 s (57.6 minutes): both levels
from RTL to GDS, the sign-off command at each level, flat timing across
both levels and the project's own checks. Every step passed::

    SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS simd_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat func: pass
    flat shift: pass
    PASS scan shift: 74 chains, 268 to 603 flops
    PASS latency-netlist: broadcast 5 cycles (bound 6, all 16 lanes in one cycle), reduction 6 cycles (bound 8), on build/simd_array/6_final.v
    PASS slvt-share: SLVT 0.69% of the array's cells, and each level within 32%
    PASS ir-split: partition 0.301% (share 0.6%), top 1.181% (share 2.4%), sum 1.482% (limit 3.0%)
    PASS port-skew boundary: neighbor hops and station paths within the specification's 50.0 ps

The figures went to ``runs/signoff.csv``. The partition's did not change
(its layout is the same file as at ``7c7e729``); the top's moved with the
changes of this release.

.. list-table::
   :header-rows: 1

   * - figure
     - ``simd_array`` at ``1e1c134``
     - ``simd_array`` at ``05e4854``
   * - setup, SS
     - +0.8 ps
     - +21.0 ps
   * - hold, FF
     - +8.9 ps
     - +9.7 ps
   * - clock skew, port skew
     - 58.2 ps, 17.3 ps
     - 48.3 ps, 26.8 ps
   * - synthesized cells of the top
     - 15,764
     - 16,113
   * - placed cells of the top
     - 31,354
     - 26,765
   * - wire length
     - 612,208 um
     - 633,291 um
   * - power at the workload (estimate)
     - 259.0 mW
     - 259.0 mW
   * - static drop (estimate)
     - 1.18%
     - 1.18%
   * - flat timing, func setup (SS) and hold (FF)
     - +23.6 ps, +9.0 ps
     - +0.3 ps, +9.7 ps

Second clean build
------------------

A second clone of the same commit, in another folder, built both levels to
GDS with ``make top-final`` and ``make views``. ``make
stage-figures-compare`` found all 163 stage figures equal (setup, hold,
cells, wire length, router markers, overflow and the digests of the
netlists and layouts), and the final DEF, netlist and GDS of both levels
are the same files.

Release runs
------------

Then ``signoff run signoff/NAME.toml --release`` ran at each level on the
same build::

    SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS simd_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs also passed the ``record`` check against the figures just
recorded. The release bars found nothing open: ``signoff/pending`` holds
only rows of the project's own, which the README lists.

Hand-off
--------

``make handoff`` on the same build collected the 18 files of both levels
and passed the abstract checks of both. The check of the top's Liberty
views against flat timing failed on one port of the eight it times::

    FAIL liberty arcs: axi_rvalid slow max view 1004.54 ps, flat 1012.21 ps, -7.67 ps apart
    FAIL liberty arcs: axi_rvalid typical max view 1042.41 ps, flat 1047.55 ps, -5.14 ps apart
    FAIL liberty arcs: 2 of 48 slacks off by more than 5 ps or not timed

The view gives ``axi_rvalid`` 7.7 ps less setup slack than flat timing at
the slow corner, so it is the cautious side, but it lies outside the
check's 5 ps and stands open. The top timed in a session of its own, with
the partitions' Liberty, the same parasitics and the check's constraints,
reads 1012.21 ps like flat timing, so the gap lies in the arc that the
model writer put into the view: 73.46 ps at zero slews, against 65.78 ps
(435.76 ps of data, 16.03 ps of setup, 386.01 ps of clock) on the timed
path. Setting the hold uncertainty to zero in the view's session did not
change the arc. With no derating at all, in a session with only the
clocks, the setup uncertainty and ``axi_rvalid``'s input delay, the
layout tool's model writer gave 32.03 ps, while its own timer gave
24.72 ps for the path and OpenROAD's ``write_timing_model`` on the final
DEF gave 24.78 ps. The 7.3 ps therefore come from the layout tool's writer.
OpenROAD's views were tried in its place: they leave the derating out,
which the check (and the level above) expects in the arcs, and read 15 to
41 ps optimistic against flat timing, so the hand-off keeps the layout
tool's views, which err on the cautious side. The first
attempt also stopped at the typical view, whose session has no slow corner
for the port-budget rule of the layout stages; ``7cd4286`` takes the
reference at the view's own corner.

Flat timing
-----------

Flat timing across both levels reads +0.3 ps of setup on ``axi_rvalid``
into ``u_io.u_write_channel.slots_used[4]`` (sign-off: +21.0 ps). The flat
run counts the port budget from the mean arrival over all registers,
the partitions' 34,700 among them, which puts the reference at 505.7 ps
against sign-off's 485.1 ps at the top alone. The next endpoints read +2.8
ps (``read_beats_open[7]``) and +13.6 ps; all others have more than 15 ps.

CI
--

``.ci/run`` on a fresh clone of ``a363f80``, with an empty home and a
bare environment, passed in 739 s, and on one of ``0f65a1d`` (the release
documents) in 722 s.

Following the README
--------------------

The three runs above followed the README's commands from fresh clones with
an empty home: ``make ci``, ``make signoff`` and ``make handoff``. The only
thing they missed was the typical view of the top, mended in ``7cd4286``;
``make handoff`` was run again after it.
