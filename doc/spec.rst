Lubango-SIMD specification
==========================

Lubango-SIMD is a 16-lane FP32 SIMD processing-element array for a
scientific-computing accelerator, built in ASAP7 for 900 MHz. A chip
carries 32 of these arrays. Each array sits beside its cluster's scalar
controller and NoC router tile, takes decoded operations from the
controller, runs them on all lanes in lockstep and returns reduction
results. An AXI4 master moves 2-D strided blocks between the NoC and the
lanes' local memories while the lanes compute.

The programming model is that of a broadcast-controlled cell array as
described in "Can One-Chip Parallel Computing Be Liberated From Ad Hoc
Solutions? A Computation Model Based Approach and Its Implementation"
(section on the Connex organization) and in "Parallel RISC Engine for FP
Systems" (section 2): predicated execution with nested where, elsewhere and
endwhere, left and right neighbor links, and a pipelined reduction tree.

What is seen at the ports and in the registers is in ``doc/interface.rst``.
This document explains how the design is built and why.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - name
     - content
     - planned size
   * - top
     - ``simd_array``
     - op link and issue unit, broadcast stations, I/O channel, AHB-Lite slave, clock-domain crossing, reduction tree, resets
     - about 14,000 to 16,000 cells of its own synthesized, no macros
   * - partition
     - ``lane_pair``
     - two lanes, their four SRAMs and the pair's reduction node
     - about 20,000 cells synthesized and 24,000 placed, 4 SRAMs, placed 8 times

One hardened ``lane_pair`` fills all eight partition sites, so the
partition has no site-specific logic. Each copy reads its number
(``part_id``) and whether it ends the neighbor chain from strap inputs that
the top ties off. Anything routed through a partition would exist in all
eight copies, so no bus passes through one.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - everything except the AHB slave, the AXI4 master included
   * - ``hclk``
     - 2.222 ns (450 MHz)
     - AHB-Lite slave and its registers; asynchronous to ``clk``

Timing is signed off at SS, 0.63 V, 100 C with 5% on-chip variation for
setup, and at FF as well for hold. Setup uncertainty is 33 ps and hold
uncertainty 8 ps in every mode. The two modes are ``func`` and ``shift``.
In ``shift`` every clock runs at 10 ns and ``scan_en`` is held high, which
also enables every clock gate.

Resets
~~~~~~

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous clear. ``rst_n`` passes a two-flop synchronizer and a
registered tree, with one stage in the top and one at each partition input.
The top's reset controller holds the core in reset until the AXI master has
drained, so a core reset never leaves a half-finished AXI transaction
behind. ``axi_aresetn`` resets the AXI master at once, because after a NoC
reset or at power-up nothing on the bus can be trusted and a drain could
wait for responses that never come.

The AHB slave takes ``hresetn`` directly as its synchronous reset. AHB
releases it synchronously to ``hclk``, and the slave must answer an access
in the first cycle after release. Each reset is also synchronized into the
other domain so that both halves of the request/acknowledge handshake clear
together.

Lane
----

Each lane has a fixed 8-stage pipeline and never stalls. All hazards are
resolved before issue, so no stall signal crosses the die.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - D
     - decode register; SRAM address and enable formed
   * - R
     - three register-file reads; predicate sampled; WHERE, ELSEWHERE and ENDWHERE update the enable; SRAM access at the end of the stage
   * - M
     - SRAM read data; operand select (register, scalar, bank half-word, neighbor register, lane index); neighbor register and lane reduction register written
   * - E1 to E4
     - fused multiply-add; the compare/min/max/convert unit finishes in E1 and its result is delayed to E4
   * - W
     - register write

The FMA is IEEE 754 binary32 with one rounding. FADD and FMUL are FMAs with
``b`` = 1.0 or ``c`` = -0.0, so the lane has one adder path. The register
file is ``NUM_REGS`` x 32 flip-flops with three read ports and one write
port, and a clock gate on each register. ``NUM_REGS`` moves the partition's
size most (16 planned, 8 to 24 accepted). The first synthesis gave 18,399
cells a partition with 16 registers and 19,569 with 24, so we use 24, the
accepted depth nearest the requirements' estimate of 26,000 cells
(``runs/`` has the records).

A dependent operation issues 6 cycles after its producer. The producer
writes in W at cycle 11 and the consumer reads in R at cycle 11, so the
register file is write-first.

Local memory is two banks of 128 x 64 bits per lane (``fakeram7_128x64``,
single port). While one bank serves compute, the I/O channel fills or
drains the other. A memory operand names a 32-bit half of a row. The macro
has no write mask, so a STORE writes a whole row from two registers. Both
loads and stores use the SRAM at the end of R, so a store followed by a
load of the same row returns the new data.

Top level
---------

Issue
~~~~~

The op input register captures on the link's handshake. An op arriving at
an empty queue moves straight into the issue register, which saves the
cycle that DR-14 asked for. The 8-entry queue holds op and scalar. The head
issues ``repeat + 1`` instances, stepping the memory address by the signed
stride and the register numbers by the step flags.

The scoreboard is a shadow pipeline of every instance from the issue
register to W (12 stages with two stations). The station count is one
parameter (``STATIONS`` in ``rtl/simd_pkg.sv``) shared by the station
chain, the scoreboard and the latency bench, so adding a station in layout
keeps the hazard rules right.

Banks
~~~~~

Each bank has an owner. A RELEASE in the op stream hands its bank to the
I/O channel once every earlier op has passed M, and a transfer with the
``ret`` flag hands it back when it has finished its last bank access. A
memory op on a released bank waits at issue. Because ownership moves only
with the op stream and with transfer completion, the result of a program
does not depend on the phase of the op link against AHB.

I/O channel
~~~~~~~~~~~

Descriptors arrive over AHB into a 2-entry queue and start in AHB write
order. Beat ``k`` of a transfer goes to partition ``k mod 8`` and bank row
``first_row + k div 8``. Reads use INCR bursts of at most 16 beats that
never cross 4 KB, with up to 16 bursts and 128 beats outstanding. The next
transfer's first address follows the current one's last, on either bank,
and its data waits for the bank. That keeps one beat a cycle across a bank
change whenever the controller releases the bank in time.

Rows of 8 beats or more run at one beat a cycle up to a NoC round trip of
128 cycles, because 128 beats may be outstanding. A shorter row of ``L``
beats has one burst per row, so it runs at ``16 L / T`` beats a cycle for
a round trip of ``T`` cycles (0.64 for ``L`` = 4 and ``T`` = 100).

Control and crossing
~~~~~~~~~~~~~~~~~~~~

The AHB slave holds the descriptor registers. A doorbell, a STATUS read, a
STATUS write and a WAIT_COUNT read (added in release 1.1) each cross to
``clk`` as one command over a request/acknowledge handshake, with the
command word held stable and qualified by the request toggle. The answer,
a 32-bit word, returns the same way, so related status bits (busy and
error) always arrive together, and all 32 bits of a count come from one
``clk`` cycle. The count itself is a register of the core behind a clock
gate that opens only in a waiting cycle or in reset.

Reduction tree
~~~~~~~~~~~~~~

Each value climbs the tree with its active bit. The partition node combines
the two lanes, three levels in the top combine partitions, and the result
register drives the port. A station register between each pair node and its
quad node splits the long hop from the far end of the arm. The tree supports integer add, signed and FP32
min and max, and OR, and reports the winning lane.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - path
     - register stages
     - planned
     - bound
   * - broadcast: op input register to lane decode register, empty queue
     - issue register, two stations, partition input register, decode register
     - 5
     - 6
   * - reduction: lane reduction register to result register
     - partition node, pair node, station, quad node, root, result register
     - 6
     - 8
   * - neighbor hop, also across partitions and at the corner
     - output register, wire, one mux, input register
     - 1
     - 1

The first layout spent one of the three spare reduction cycles on a station
between each pair node and its quad node, because the hop from pair node 0
at the far end of the arm to the inner corner (176 um) missed setup by
42 ps at the slow corner. The spare broadcast cycle and the two remaining
reduction cycles are kept for stations that layout may call for. The
latency bench measures both through kept register names, at RTL and on the
final netlists.

Floorplan
---------

The array's outline is an L whose bounding box is about 2:1, W wide and H
high. The lower-right quarter belongs to the controller and NoC-router
tile. The L holds nine equal sites of about W/6 by H/2: six across the top
row and three in the bottom row of the left half. Eight hold partitions,
and the ninth, at the inner corner, holds the top-level hub.

::

    y=H  +------+------+------+------+------+------+
         |  P5  |  P4  |  P3  |  P2  |  P1  |  P0  |   top row, FN
         | 10,11|  8,9 |  6,7 |  4,5 |  2,3 |  0,1 |
    H/2  +======+======+======+======+*-----+------+   spine channel
         |  P6  |  P7  | hub  |   controller and NoC-router tile
         | 12,13| 14,15|      |
         +------+------+------+   bottom row, FS

The neighbor chain runs from P0 at the far end of the arm along the top row
to P5, turns down into P6 and ends at P7 beside the hub. The top row is
mirrored left to right (FN) and the bottom row top to bottom (FS), so every
partition's bus pins face the spine and the corner hop from P5 to P6 is
about 20 um long. All external pins sit on the hub's east edge, which faces
the controller tile across the notch: clocks, resets, the op link, the
result, AHB and scan from the inner corner downwards, then AXI. The first
layouts put every port but AXI on the arm's south edge, and the wires from
the hub to them crowded the inner corner.

First size
~~~~~~~~~~

A partition of 26,000 cells at about 0.12 um2 each, with scan, is
3,120 um2 of cells. Four SRAMs of 16.72 x 21.6 um add 1,445 um2. At 54%
utilization that is about 8,450 um2, for example 76 x 111 um. With 10 um
channels the bounding box is about 6 x 86 = 516 um by 2 x 121 = 242 um.
The first synthesis gave 19,708 cells a partition with 24 registers, and
the partition's floorplan at 54% utilization came to 77.76 x 112.32 um.
With channels of 9.94 um and a spine of 10.8 um the array's bounding box is
524.88 x 244.08 um (2.15:1) and the notch 263.09 x 116.51 um, so the L
covers about 97,460 um2 (``runs/2026-12-20-top-routing-closure.rst``).

Planned sizes
~~~~~~~~~~~~~

Sizes are counted two ways. Synthesized cells are what the size check of
sign-off counts, and placed cells are what the requirements count for the
whole array. The difference is the clock tree, scan and the buffers that
timing and hold repair add in the layout.

.. list-table::
   :header-rows: 1

   * - level
     - requirements' estimate
     - planned, synthesized
     - planned, as placed
   * - partition
     - about 26,000
     - about 20,000
     - about 24,000
   * - top, own logic
     - about 14,000
     - about 14,000 to 16,000
     - about 31,000 before the tree work below
   * - whole array
     - about 222,000 as placed
     - about 174,000
     - about 222,000

The partition's estimate of 26,000 was high. Its first synthesis at 24
registers, the largest accepted depth, gave 19,569 to 19,708 cells, so we
plan 20,000. Placed, the partition of ``7c7e729`` has 23,679 cells. The
top's own logic synthesized to 15,764 cells at ``1e1c134`` and placed to
31,354, of which roughly 10,000 were hold buffers behind an unbalanced
clock tree (``runs/2026-12-21-top-clock-tree.rst`` has the count after the
tree was balanced against the partitions' own insertion delay). As placed,
the array of ``1e1c134`` was 8 x 23,679 + 31,354 = 220,786 cells. The
README gives the counts of the release run. Nothing is added to the design
or cut from it to move a count. The size check's ceiling in the limits is
twice the planned synthesized size, 40,000 cells for the partition and
28,000 for the top's own logic.

The RTL was frozen with this outline at ``30f1000``, after the reduction
station and after the lane's bank-ownership assertion moved into the
partition's unit testbench. Both levels passed their
sign-off on it (``runs/signoff.csv``). One change followed, with the outline
kept: at ``53f1130`` the I/O channel's count of open read beats was
restructured so that the R handshake only selects between two counts formed
ahead of it, because sign-off had read +0.8 ps of setup on that path. The
partition's RTL is unchanged since the freeze.

Partition
~~~~~~~~~

Each lane's two SRAMs are stacked in one column (16.72 x 43.97 um) in the
north part of the partition, the even lane's column at the west edge and
the odd lane's at the east edge. The two macros of a column stand 0.768 um
apart, one period of their supply bars, and the partition's M5 straps keep
at least 1.8 um from both pin edges, so that no supply via lands beside an
SRAM pin. Four macros in a row would need 86 um
with their pins facing south, more than the partition is wide. Each column
turns its pin edge (M4, one long side of the macro) towards its lane's
logic, with about 8 um of channel for pin escape and for the hold buffers
that the SRAM inputs need. Register file and FMA lie between the columns
and below them.

Bus pins (broadcast, I/O, reduction, reset, scan) are on the south edge,
the neighbor pins on the west and east edges within 10 um of the south
edge, and the clock pin in the middle of the south edge. Partitions route
M1 to M5 and keep their supply at or below M5. The top routes to M7, and
M8 and M9 carry power only.

Bus plan
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - route
     - stations
   * - broadcast
     - 97 (op, scalar, valid)
     - hub up into the spine, then east (P0 to P2, over the arm on M6) and west (P3 to P7)
     - 2 for every partition; near ones take theirs in the hub and spine, so all arrive in the same cycle
   * - gather and scatter request
     - 128 data, 7 row, 3 partition, bank, write, valid
     - same tree as the broadcast
     - 2, fixed latency
   * - scatter return
     - 128 data, valid
     - reverse tree, OR of zeroed inputs in each station
     - 2, fixed latency
   * - reduction
     - 32 value, lane, active, op and valid per partition
     - pairs (P0,P1), (P2,P3), (P4,P5), (P6,P7), then (P0 to P3) near the corner and (P4 to P7) near P7, root in the hub
     - the tree nodes, and one station between each pair node and its quad node

The measured wire lengths, slack per hop and layer use are in
``doc/bus_plan.rst`` once the top is routed.

Scan and clock gating
---------------------

Scan is full, with chains of at most about 600 flops and one clock per
chain. Each partition has 8 chains, brought to top ports, and the top adds
9 chains on ``clk`` and one on ``hclk``. The first top layout put 5,292
core flops into 7 chains (756 each), so the top got two more chains to
stay under 600. Clock gates (the kit's ICG cell
behind ``rtl/clock_gate.sv``) gate every register-file register, the FMA
stages, the stations and wide data registers by their enables, with the
test enable tied to ``scan_en``.

The partition's chains are stitched by location. The top's are stitched
clock net by clock net, so that a chain takes all the flops behind one
clock gate before it moves to the next, and each chain ends on the flop
nearest its scan output port. A shift path between two clock gates meets
the skew between two branches of the tree, and stitched by location almost
every link crossed one, which took about 4,700 hold buffers at the tree
stage (``runs/2026-12-21-top-scan-and-tree.rst``). ``scan_en`` changes only
between shift and capture, which the tester separates by at least one
shift cycle, so the layout gives its buffer tree the whole core cycle; both
sign-off modes hold it constant.

The core clock enters at the hub and runs a trunk along the spine. A
partition's registers are clocked one insertion delay after its clock pin
(about 235 ps at SS, the ``max_clock_tree_path`` arc of its slow timing
view). The top's tree places each partition pin so that these registers are
clocked together with the stations and reduction nodes on the partition's
bus ports, and with the neighbor partitions.

Boundary skew is the clock arrival at the capturing registers less that at
the launching registers, on a path across a partition's edge, at the slow
corner. It must stay within 50 ps either way on every neighbor hop and on
every path between a partition and its station or node. The limit follows
from the port budgets. Both levels count their port delays from the mean
clock arrival at their own registers and give the other side a minimum
delay of 0, so hold across the edge rests on the path's own delay alone.
The tightest case is a partition output into a top register. The fast view
lets ``red_valid`` change about 45 ps after the partition's registers are
clocked (182 ps clock-to-output less 137 ps of insertion), and the top
register needs 14 ps of that (6 ps hold time and 8 ps uncertainty). The
remaining 30 ps at FF is 50 ps at SS, because the top's tree is about 0.6
times as fast at FF (mean latency 0.26 against 0.43 ns). Setup does not
bind: the neighbor hop's 190 ps for the top's wire leaves over 150 ps
beyond the 20 um wire at the corner, and the station paths have more.
``make port-skew`` measures the boundary skew on the final layout with the
top's extracted parasitics.

Power
-----

Partitions have M1/M2 rails and straps up to M5, with straps crossing every
SRAM's M4 supply pins. The top has a mesh on M8 and M9 over the whole L,
joined to the partitions' M5 straps. Supply comes from flip-chip bumps,
each rail on its own 50 um grid, with a row of VDD and VSS bumps over every
SRAM column. The 3% static drop is shared out because the drops of the two
levels add: 0.6% inside a partition and 2.4% at the top. Each SRAM counts
3 mW at full load, about 8 W/mm2 over its own area, so the bump map follows
the SRAM columns.
