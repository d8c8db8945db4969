First layout of the top level
=============================

The first pass of ``simd_array`` through floorplan, grid, placement, clock
tree and routing (``make -f Makefile -f flow/top.mk top-route``) used the
synthesized top of 16,719 cells and the partition's abstract and routed
timing views (``build/lane_pair/lane_pair.lef``, ``lane_pair_ss.lib``,
``lane_pair_ff.lib``). The die is the L-shaped polygon of 524.88 x 244.08 um
with the controller tile's notch from x = 261.79 um and below y = 116.51 um.

Floorplan and grid
------------------

A rail that lies on the outline is trimmed away by the grid generator. With
the notch's top edge on the boundary of the spine's first row, that row's
ground rail was dropped over the arm, and the grid check failed on VSS,
with the tap cell at (270.648, 116.640) um unconnected (the log's lines are
in ``tools/log_excerpts.rst``).

The notch edge now stands half a row below the spine, so that rail lies
inside the die, and both nets pass ``check_power_grid``.

Scan enable budget
------------------

The first placement read -728 ps. Every failing path ran from ``scan_en`` to
the scan enables of core flops, on the ``hclk`` input delay of 1,111 ps,
which leaves nothing in a 1,111 ps core cycle::

    1111.00 1111.00 ^ input external delay
       4.91 1115.91 ^ scan_en (in)
    ...
    -728.59   slack (VIOLATED)

Both sign-off modes hold ``scan_en`` by case analysis, so sign-off times none
of these paths. The layout stages now drop the ``hclk`` launch of
``scan_en`` towards ``clk`` registers and keep its ``clk`` budget
(``flow/simd_array/constraints.tcl``). The placement then read -51 ps with a
provisional partition view and -56 ps with the partition's routed view.

Clock tree
----------

The partitions' clock pins arrive at 206 to 228 ps, so with the partition's
own insertion delay of 227 to 311 ps their registers are clocked close to
the top's. The top's own registers spread over 197 to 502 ps, mostly between
gated and free branches, and hold repair needed 6,888 buffers behind the tree
(its limit) and 3,592 more on global routes. Most failing hold ends were scan
inputs of the I/O channel and the issue unit. This spread is the main weak
point of the run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells of the top
   * - placement
     - -55.6
     - -779
     - -7.4
     - 24,236
   * - clock tree
     - -73.1
     - -203
     - -58.5
     - 31,495
   * - global route, before repair
     - -152.7
     - -7,257
     - -47.7
     - 31,495
   * - detailed route (global-route wires)
     - -38.1
     - -83
     - 6.2
     - 35,209

The worst setup path behind the tree runs from ``scan_en`` to the far
partitions' ``scan_en`` pins, which sign-off does not time. On global routes
the worst was the reduction hop from pair node 0 (channel between P1 and P0)
to the quad node at the inner corner, 178 um of wire ahead of a 32-bit
compare.

Routing
-------

Global routing overflowed nowhere (3,758 gcell edges over the adjusted
capacity, none over the full one). Detailed routing stopped after four
rounds with 17,253 violations, which the router put down to wires at
obstructions, pins and supply wires over the partitions, most over u_part1
(``tools/log_excerpts.rst``).

The likely cause is the mesh's via stacks from M8 down to the partitions'
M5 straps, which cut M6 and M7 over every partition. The next attempt should
thin them (fewer stacks, or straps of M8 that cross a partition only over
its own M5 straps) before anything else. No GDS or sign-off run followed.

Flat timing script
------------------

``flow/simd_array/flat_timing.tcl`` was run once on scratch inputs, the top
behind its tree with placement parasitics and the routed partition with its
own SPEF for both corners, since neither level had sign-off parasitics yet.
It failed, as it must, on hold (-121.9 ps slow, -99.7 ps fast, functional
mode), and with the core clock cut to 700 ps on setup as well (-412.5 ps).
These figures rest on estimated wires and are not results of the design.

Not run or not checked
----------------------

The sign-off run of the top, flat timing and the drop analysis at the bump
map were not run in this pass. The partition had no passing sign-off run yet,
which the top's ``levels`` check needs.
