Top level: pin access, grid offset and clock balance
====================================================

The first layout of ``simd_array`` left 17,253 detailed-routing violations
(``2026-12-20-top-first-layout``). We took the top through floorplan,
grid, placement, clock tree and routing again on the resynthesized top
(nine core scan chains and the fabric chain, ``scan_in[73:0]``) and the
partition's routed views, and read the router's report before changing
anything.

Where the violations were
-------------------------

Sorting the markers of ``5_route_drc.rpt`` by place showed that nearly all
of them sat on two lines, not over the partitions::

    11,760  top-row pin edge (y = 127.44 um)
     3,036  bottom-row pin edge (y = 116.64 um)
     1,019  arm ports on the notch's top edge
       742  AXI ports on the hub's east edge
       612  spine
        28  over the partitions

The mesh's stacks over the partitions were not the cause. At the pin edges
the router dropped a via onto each M5 bus pin and ran M6 along the edge,
so the pads of neighbouring pins (96 nm apart) broke end-of-line and
spacing rules on M6 and V6 by the thousand, and each via's M5 enclosure
stuck out of the 84 nm pin into the partition::

    violation type: Short
        srcs: net:_06456_ inst:u_part5
        bbox = (14.1120, 127.4400) - (14.1360, 127.5310) on Layer M5

A wire could not reach the pins on M5 from the spine, because the
partition's abstract blocked every layer it uses over the bounding box of
all its shapes, ``RECT 0 -0.023 77.76 112.343``. Its supply rails and
straps stand up to 23 nm past the south edge, so the obstruction covered
the strip below the pins as well. Only supply metal lies outside the
outline (checked on the partition's routed database), and it is in the
abstract already as the VDD and VSS pins.

At the ports the router itself named the cause: 1,472 violations lay
between ports or fixed metal and the notch of the die, which it counts as an
obstruction, the first at ``ahb_haddr[0]`` (``tools/log_excerpts.rst``).
Every port touched the notch edge, which the router treats as an
obstruction, and broke a short and an end-of-line rule against it.

Fixes
-----

* The top reads its own copy of the partition's abstract with the
  obstructions clipped to the outline
  (``flow/simd_array/partition_abstract.py``, ``build/simd_array/lane_pair.lef``).
  The wires then reach each bus pin from below on M5 and end inside it.
  The clean fix belongs in the partition's abstract.
* Ports stand 0.1 um inside the notch edges (``port_setback``).
* The M8 straps moved from an offset of 2.0 um to 4.6 um. At 2.0 the grid
  added a power strap along the die's lower edge for the margin rows under
  P6 and P7, 0.73 um from the first ground strap, where wide M8 needs 1 um.
  At 2.8 the spacing held, but a VDD strap then ran along the top row's pin
  edge, and its stacks blocked the pin beside each M5 strap of the spine
  (96 markers). The pin edges lie on the mesh pitch of 10.8 um, so 4.6
  keeps every M8 strap at least 1.3 um from them.

.. list-table::
   :header-rows: 1

   * - run
     - first iteration
     - left after routing
     - where
   * - first layout
     - 15,797
     - 17,253
     - pin edges and notch ports
   * - clipped abstract, ports set back
     - 4,123
     - 2
     - M8 spacing at the lower edge
   * - M8 offset 2.8 um
     - 3,679
     - 96
     - M5 at the top row's pin edge
   * - M8 offset 4.6 um
     - 4,841
     - 0
     -

Global routing had no overflow in any of these runs. The congestion map's
edges over the adjusted capacity lie in the spine stations and over the top
row (M7), and all of them keep free tracks, so the even adjustment of 0.3
stays. A run with less held back on M5 to M7 had the M8 strap at the pin
edge too and is not a fair comparison.

Clock tree
----------

The tree builder balances the branches behind clock gates coarsely. In the
first layout the top's registers spread over 197 to 502 ps. Behind the
tree, the west stations and reduction nodes came out 40 to 70 ps ahead of
the rest, and the worst hold paths ran from early gated registers into
late ones, for example ``u_cross.cmd_stride`` (clocked at 316 ps) into
``u_io`` slot registers (449 ps). A pass after the tree now puts a buffer
ahead of each gate whose registers are more than 30 ps ahead of the median,
until none is (on the final placement none was), and hold repair may use
the kit's delay cells (HB1 to HB4), which the synthesis list bars. Freed for
every repair, those cells became slew buffers on long wires, and the path
from ``u_io.io_wdata[125]`` to ``scan_out[71]`` lost 124 ps through five of
them, so they are freed for hold repair alone.

Most of the hold buffers that remain sit on port inputs. An input's minimum
delay of 0 counts from a register near the mean arrival, at the early
derate, while the capturing register is clocked at the late one, so
``axi_rdata`` into ``u_io`` needed about 100 ps a bit before repair.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - this run
   * - spread of the top's ``clk`` registers (tree builder's report)
     - 202.7 ps
     - 114.9 ps
   * - hold buffers behind the tree
     - 6,888 (the repair's limit)
     - 3,600
   * - hold buffers on global routes
     - 3,592
     - 2,386
   * - setup WNS behind the tree
     - -73.1 ps
     - 6.0 ps
   * - after detailed routing: setup WNS, hold WNS
     - -38.1 ps, 6.2 ps (global-route wires)
     - 14.7 ps, 10.1 ps (extracted)

The tree builder's outcome moves a good deal with the placement. We
compared trees by the total hold slack before repair. On one placement a
tree of BUFx12 alone with a skew limit of 63 ps took it from -41.5 ns to
-23.7 ns against the first layout's list (BUFx4 to BUFx12, 30 ps); on the
next placement it made it worse, from -20.3 ns to -102.9 ns. Once the ports
got their buffers, the first layout's settings left the registers 307 ps
apart (-26.7 ns), and a limit of 63 ps left them 128 ps apart (-11.3 ns).
The stage now tries both limits on the placed design, takes each back
(``begin_trial``, ``end_trial -undo``) and builds the better one again. A
tree built over an earlier one comes out differently, so the trials must
start from the placement. Even so the rebuilt tree is not the trial's: in
the final run the trial of 30 ps missed hold by -17.0 ns in total and its
rebuild by -27.0 ns, still well ahead of the 63 ps trial (-71.2 ns). Setting the clock wires to M6 changed nothing,
since the trunks are priced by the layers they will be routed on.

What the first sign-off run found
---------------------------------

The first whole run (on the routed top with 0 router markers) failed on
faults of the layout flow, each fixed before the next run:

* ``lvs``: ``u_part0 (lane_pair) is not at its place in the GDS`` for all
  eight partitions. The stream named the top's copy of the abstract by a
  relative path, which KLayout takes from the DEF's folder, so the macro was
  a dummy (``Macro not found in LEF file: lane_pair - creating dummy
  macro``) and every mirrored partition landed one width away. The path is
  absolute now, and the stream fails when a partition lies outside the die.
* ``parasitics``, ``power`` and ``ir``: the ties of the constant outputs
  were named after their ports (``axi_araddr[0]_tie_lo``); the parasitics
  escape the brackets, and the timer then found neither the tie's pin
  (``instance axi_araddr\[0\]_tie_lo:L not found``). They are named
  ``axi_araddr_0_tie_lo`` now.
* ``electrical``: nine inputs met logic with no buffer, and 14 pins were up
  to 15% over the slew limit of 320 ps at the slow corner, on the outputs of
  weak station flops driving the long hops. The route stage now buffers the
  remaining inputs at their pins after hold repair, and the repair on
  extracted wires keeps its design repair. Buffering every port at
  placement instead put 600 cells at the inner corner and global routing
  overflowed there and the run stopped.
* ``crossings`` and ``structure``: entries of ``signoff/simd_array.toml``
  that named registers the RTL no longer has, and the ports that the
  interface fixes or leaves unread (listed under ``[[allow]]`` with the
  interface's reasons).
* ``ir``: 7.9% on VDD and 9.2% on VSS against 2.4%, with each bump given as
  one point on an M9 strap. M9 is thin, and one point a bump crowds the
  current into it; the bumps are now given by their pads' footprints
  (16 um pads on the grids, 8 um over the SRAM columns).

Sign-off of the final layout
----------------------------

``signoff run signoff/simd_array.toml -j 8 --out build/signoff/simd_array``
on the final layout (0 router markers, GDS with the eight partitions
merged) passed structure, crossings, equivalence, bench, parasitics,
placement, routing, grid, macros, LVS, power and clocks (port skew
included), and levels now that the partition's run has passed on the
merged GDS. It failed five checks (``SIGNOFF FAIL``)::

    FAIL  slack        fail setup/func/SS: -0.041874 ns (at least 0), u_red.g_pair[0].u_node.active_out$_DFF_P_/QN
                       to u_red.g_quad[0].u_node.data_out[31]$_DFF_P_/D; 7 of 13358 endpoints miss, by 0.1816 ns in all
    FAIL  electrical   fail slew/func/SS: 28 pins over; worst _17812_/A 0.5413 ns (at most 0.32)
    FAIL  ir           fail drop/VDD: 7.2481 % (at most 2.4), 50.7 mV at u_part6 (43.217, 82.004)
                       fail drop/VSS: 7.962 % (at most 2.4), 55.7 mV at u_part5 (43.211, 162.094)
    FAIL  drc          fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at (284.13, 230.12) ...
    ERROR record       runs/signoff.csv has no row for simd_array: run once with --record

The setup miss is the reduction hop from pair node 0 at the far end of the
arm to quad node 0 at the inner corner: 176 um of wire ahead of a 32-bit
add, launched at 511 ps and captured at 429 ps. The slews are register
outputs in ``u_io`` and ``u_red`` that drive output ports and scan inputs
over long wires; the output ports have no buffer at their pins. The drop
peaks at each partition's own supply node, which the analysis puts at the
partition's centre with its whole current; the top's other nodes stay
within 2.14% (VDD) and 2.50% (VSS). With one point a bump the previous
layout read 7.9% and 9.2%. The 14 DRC markers lie inside P2 and P5, at the
pin edge of the east SRAM column, and are not traced yet. The run was not
made with ``--record``, so ``runs/signoff.csv`` has no row for the top.

Flat timing of both levels on the sign-off netlists and parasitics
(``make top-flat-timing``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func, slow
     - -42.4
     - -303.8
     - 24.6
   * - func, fast
     - 229.2
     - 0
     - 9.3
   * - shift, slow
     - 927.3
     - 0
     - 24.6
   * - shift, fast
     - 1,019.6
     - 0
     - 9.3

The flat setup miss is the same reduction hop.

Not checked here
----------------

The partition's own abstract still carries the wide obstruction; the top
stays correct only while it reads the clipped copy. The typical timing view
of the partition, which sign-off needs for power, is written by the top's
flow (``flow/simd_array/partition_typical.tcl``) until the partition's own
flow writes one. The bump pads (16 um on the grids, 8 um over the SRAM
columns) are our assumption; the specification gives only the pitch.
