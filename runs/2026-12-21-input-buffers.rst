Input buffers in the hub, and the top view's side-input arcs
=============================================================

What was seen
-------------

The top's Liberty check failed on ``axi_rvalid`` only, and flat timing
read its worst setup on the same input. The release layout (``05e4854``)
showed why the path was slow: the port drove 82 um of wire west to its
input buffer, ``port_buffer37479`` at (179.4, 28.4) um, and the buffer
drove 81 um back east to the AND gate beside the pin at (260.9, 28.6) um.
Four input buffers (``axi_rvalid``, ``axi_rresp[1]``, ``axi_bvalid``,
``axi_bresp[1]``) stood 78 to 92 um from their loads, and the other
seventeen stood on the hub's top edge.

Cause: the route stage puts each input buffer at its pin with
``insert_buffer -location``, and the new cell belongs to no region. The
legaliser keeps a cell of no region out of every region, so the buffers
left the hub (a region of 10,474 cells over 179.7 to 261.8 um in x and up
to 116.5 um in y) for its nearest outside edge. The same held for the
clock tree's delay buffers and the ECO's buffers, which are inserted the
same way. The resizer's own buffers were already in their loads' region.

Change (``c694c0d``)
--------------------

``flow/simd_array/regions.tcl`` adds each cell inserted by hand to the
region that all of its loads are in; the route stage (input buffers), the
clock tree stage (delay buffers) and the ECO (buffers beside delay cells)
call it before legalising. The route stage's log now reads
``regions: input buffers: hub 21``, and on the final layout every input
buffer stands in the hub by its pin (``axi_rvalid``'s at (261.4, 28.6) um).

The same commit takes up four findings left from the review of
``487dd1d``, since it changes the stages' inputs anyway: one file
(``flow/simd_array/insertion.tcl``) reads the partition view's insertion
table for the clock tree stage and ``scripts/port_skew.tcl``; the stage
scripts no longer source the hooks a second time; the final stage stops
when a marker of its pin-strip report names no source (tried on a made-up
report of two markers, one without a ``srcs:`` line: it stopped with "the
pin strip report has 2 markers, of which 1 name their sources"); and the
scan stitch's header says where each level's chains end. The partition's
layout and views came out as the same files as at ``05e4854``, and so did
the top's floorplan and placement.

Results
-------

Working build of ``c694c0d`` (both levels to GDS, ``make top-signoff``,
``make handoff``, ``make top-flat-timing``, ``make port-skew``), against the
release build of ``05e4854``. The clean-checkout sign-off of release 1.0.1
(``runs/2026-12-21-release-1.0.1.rst``) gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``05e4854``
     - ``c694c0d``
   * - top setup, SS (sign-off)
     - +21.0 ps
     - +31.6 ps
   * - top hold, FF (sign-off)
     - +9.7 ps
     - +8.5 ps
   * - clock skew, port skew, insertion (sign-off)
     - 48.3, 26.8, 455 ps
     - 32.8, 22.0, 460 ps
   * - boundary skew, neighbor hops and station paths (``make port-skew``)
     - -10.3, 23.4 ps
     - 20.4, 24.9 ps
   * - AXI inputs, setup at sign-off (``doc/integration.rst``)
     - +18.5 ps
     - +53.1 ps
   * - placed cells of the top
     - 26,765
     - 26,641
   * - hold buffers (the repair's "Inserted N hold buffers", all stages)
     - 2,154
     - 1,736
   * - wire length
     - 633,291 um
     - 623,393 um
   * - gcell edges over the adjusted capacity, first global route
     - 2,051
     - 2,118 (all with free tracks)
   * - power at the workload, static drop (estimates)
     - 259.0 mW, 1.18%
     - 259.0 mW, 1.18%
   * - flat timing, func setup (SS) and hold (FF)
     - +0.3 ps, +9.7 ps
     - +8.6 ps, +9.7 ps
   * - flat timing, ``axi_rvalid`` to ``slots_used[4]`` and ``read_beats_open[7]``
     - +0.3 ps, +2.8 ps
     - +39.2 ps, +31.8 ps

The flat timing's worst setup path has moved: ``scan_in[60]`` into the scan
input of a register in partition 7 (``u_part7/io_valid_q``), in the func
mode, where ``scan_en`` is held at 0 but the scan input's setup arc is still
timed. Sign-off reads the same path at +31.6 ps, its worst. The port's
budget counts from the mean clock arrival at the registers: sign-off takes
a register of the top at 491.4 ps, the flat run a register of partition 4
at 515.2 ps, 23.8 ps later, because the partitions' registers join the
mean there. The path runs from the hub's east edge to partition 7 at the
west end through 13 buffers of the top. It stays below the 15 ps aimed at
and in ``signoff/pending``.

The top's Liberty views
-----------------------

The check of the top's views against flat timing (``make handoff-liberty``)
now fails on three of 48 slacks, all on ``axi_rvalid``'s setup::

    FAIL liberty arcs: axi_rvalid slow max view 1014.55 ps, flat 1023.74 ps, -9.19 ps apart
    FAIL liberty arcs: axi_rvalid typical max view 1059.62 ps, flat 1066.74 ps, -7.12 ps apart
    FAIL liberty arcs: axi_rvalid fast max view 1076.67 ps, flat 1084.73 ps, -8.06 ps apart
    FAIL liberty arcs: 3 of 48 slacks off by more than 5 ps or not timed

The cause is now found. ``make handoff-side-arcs``
(``scripts/view_side_arcs.tcl``) writes the slow model in a session
without derating or uncertainty and sets its setup arc for the port beside
the timer's figure for the same paths (the period less the worst slack),
then turns off the side inputs' arcs of every gate on the worst paths and
compares again::

    side arcs: as built: rise timer 13.34 model 22.09 (+8.75), fall timer 6.10 model 18.82 (+12.72) ps
    side arcs: side inputs off: rise timer 11.64 model 11.64 (-0.00), fall timer 5.77 model 5.77 (+0.00) ps

Turning off one arc was enough on the release layout: with only
``_19144_`` A to Y disabled (the AND where ``axi_rready`` meets
``axi_rvalid``), model and timer both read 24.72 ps (fall) and 19.07 ps
(rise), where the model had read 32.03 and 23.26 ps. Swapping the two
cells after it on the path (a delay cell for a buffer, an AND4 for a
smaller one) or moving the input buffer next to the pin left the model's
excess as it was, and so did ideal clocks, so the excess lies in the data
path, at that gate. The model writer lets the arcs of a gate's other
inputs into the port's arc; the hold arcs agree with the timer. Since the
input buffer now stands by its pin, ``axi_rvalid``'s arc into the AND is
faster, the side input's arc outweighs it more, and the view's excess grew
from 7.7 to 9.2 ps. The view remains the cautious side, the tolerance is
unchanged, and the row stays in ``signoff/pending``. OpenROAD's
``write_timing_model`` gives the timer's arc (24.78 ps on the release
layout) but leaves the derating out: with ``set_timing_derate -early 0.95
-late 1.05`` and without it, it wrote the same arcs (19.09 and 24.78 ps),
while the timer's setup arc moved from 24.7 to 65.8 ps. It does not stand
in.

Tried and not taken: hold repair keeping setup in hand
------------------------------------------------------

On ``c694c0d`` hold repair still puts delay cells on the port paths that
the setup-critical branches share (two on ``axi_rvalid``'s, 26 and 34 ps).
A trial gave both hold repairs (clock tree and route stages)
``-setup_margin 35``, the flat reference's offset plus the 15 ps aimed at.
To the ECO stage: setup +24.1 ps, hold +10.2 ps, 26,239 cells, 1,549 hold
buffers. Sign-off: setup +40.8 ps, hold +9.4 ps, clock skew 35.6 ps, port
skew 23.7 ps; flat timing +33.2 ps setup and +9.4 ps hold. It was not
taken:

* the drc check failed on one marker of M3.S.6 (corner-to-corner spacing
  of 20 nm) at (128.45, 127.42) um in the spine, which the router had not
  reported;
* the clock net ``clknet_2_2__f_clk`` was routed 336 um long against 261 um
  before, and partitions 0 and 1 were clocked 30 ps later (310.8 and
  295.5 ps at their pins); the boundary skew read -36.7 ps on the hops and
  -48.5 ps on the station paths, against the specification's 50 ps.

The gain in flat timing came with that later clock and is not the margin's
own. The trial's patch is not in the repository.

Also tried again
----------------

* The sign-off command (1.6d) still refuses ``--only lef`` for a block:
  "--only takes project, lock, function, ..., record". The row stays.
* Timing views one corner a session: the partition's views were already
  written so (``flow/backend.mk``), from constraints without a driving
  cell. The fast view's clock to ``io_rvalid`` is 231.6 ps at the smallest
  slew and load, against 429.5 ps in the slow view, so it holds the fast
  delays. The top's views are written the same way.

Not run on the working build
----------------------------

The release run of the sign-off command and CI; the clean-checkout record
covers both.
