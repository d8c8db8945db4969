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
behind. ``axi_aresetn`` resets the AXI master without a drain, because after a
NoC reset or at power-up nothing on the bus can be trusted and a drain
could wait for responses that never come. Its VALIDs take the pin itself,
so they are low after the first edge that samples it, and the rest of the
master takes the registered copy.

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
with the op stream and with transfer completion, the banks' contents at the
end of a program do not depend on the phase of the op link against AHB.
The order in which two unordered scatters on different banks reach the NoC
can depend on it.

I/O channel
~~~~~~~~~~~

Descriptors arrive over AHB into a 2-entry queue. A transfer starts once
its bank is released to the I/O channel, or once the issue unit reports a
RELEASE of that bank that will issue without help from the I/O channel
(issued already, or queued with no op on the other bank ahead of it), and
never behind an earlier transfer that will return the same bank. A
started transfer therefore holds the R or W channel only for a RELEASE
that needs no I/O progress, and a later transfer on the other bank may
start first. A transfer makes no bank access, and so returns no bank,
before it has started, which keeps its bank reads and W data in the order
of the write addresses. Either queue entry is freed when its transfer has
finished. Beat ``k`` of a transfer goes to partition ``k mod 8`` and bank row
``first_row + k div 8``. Reads use INCR bursts of at most 16 beats that
never cross 4 KB, with up to 16 bursts and 128 beats outstanding. The next
transfer's first address follows the current one's last, on either bank,
and its data waits for the bank. That keeps one beat a cycle across a bank
change whenever the RELEASE of the next bank is in the issue queue, with
no op on the other bank ahead of it, before the current transfer's last
address goes out, and the bank is granted before its first beat returns.

A burst's round trip ``T`` runs from its address handshake to its last R
beat. Rows of 8 beats or more run at about one beat a cycle up to
``T`` = 128 cycles, because 128 beats may be outstanding. A shorter row of
``L`` beats has one burst per row, so it runs at about ``16 L / T`` beats a
cycle (0.64 for ``L`` = 4 and ``T`` = 100). A scatter is held the same way
by 16 write bursts without a B response, with ``T`` counted to the B
response. An address goes out at most every second cycle on each channel,
so rows of one beat run at half a beat a cycle at most.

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

The request toggles at the end of the command's first data-phase cycle.
The acknowledge toggles on the 4th or 5th ``clk`` edge after it (2 or 3 in
the synchronizer, one to capture the command and one to execute it), and
``ahb_hreadyout`` rises on the 4th or 5th ``hclk`` edge after the
acknowledge (2 or 3 in the synchronizer, one to take the answer and one for
the response register). With no reset under way a crossed command
therefore takes at most ``6 + floor(5 Tclk / Thclk)`` wait states, where
``Tclk`` and ``Thclk`` are the two clock periods.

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
bus ports, and with the neighbor partitions. The tree stage can judge that
only on estimated wires, and the routed tree departs from them by up to
35 ps either way, since the estimate misjudges the long trunk nets. The
routed top's ECO stage (``flow/simd_array/eco.tcl``) therefore levels the
clock again on the extracted tree. A partition that stands more than 10 ps
before the partitions' mean gets delay buffers ahead of its clock pin.
Each station and node then gets delay buffers ahead of its clock gates and
its ungated registers until it stands at the middle of the partitions that
it serves. Only delay is added, and the stations' launching paths into the
hub have hundreds of picoseconds of setup to spare. A register on one of
the top's port paths is held near the mean of the port registers, since
sign-off holds those within 5% of the period of their mean, and that mean
lies about 40 ps before the partitions. Where such a register sits behind
a station's gate that is delayed, it gets a copy of that gate and is
delayed towards its station's target, but no further than half of that
window past the mean. On each top one register is so held, the first
flop of scan chain 64 in reduction node 3. The project's boundary check
reads only the registers that the partitions' valid ports reach and does
not see it (``signoff/pending``).

Boundary skew is the clock arrival at the capturing registers less that at
the launching registers, on a path across a partition's edge, at the slow
corner. It must stay within a limit, either way, on every neighbor hop and
on every path between a partition and its station or node. The limit
follows from the port budgets. Both levels count their port delays from the mean
clock arrival at their own registers and give the other side a minimum
delay of 0, so hold across the edge rests on the path's own delay alone.
The tightest case is a partition output into a top register. The fast view
of release 1.1's partition lets ``io_rdata[5]``, its earliest output into a
top register, change 39.7 ps after the partition's registers are clocked
(176.3 ps clock-to-output less 136.6 ps of insertion), and the top register
needs 14 ps of that (6 ps hold time and 8 ps uncertainty). The remaining
25.7 ps at FF are 42.9 ps at SS, because the top's tree is about 0.6 times
as fast at FF (mean latency 0.26 against 0.43 ns). The first plan read
``red_valid`` alone (45 ps after the registers) and gave 50 ps.
``scripts/boundary_skew_limit.py`` derives the limit from the partition's
own fast view in every run of ``make port-skew``, so it follows the
partition that the top holds. Setup does not bind: the neighbor hop's 190 ps for the top's wire leaves over 150 ps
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

1 GHz grade
-----------

The 1 GHz grade has the 900 MHz grade's function, RTL and patched sources,
with the core clock at 1.000 ns. Both levels are synthesized, placed and
routed at the shorter period. Timing is signed off at the same
corners as the 900 MHz grade (SS, 0.63 V, 100 C with 5% on-chip variation
for setup, and FF as well for hold) and with the same uncertainty of 33 ps
for setup and 8 ps for hold. ``hclk`` stays at 2.222 ns (450 MHz) and the
shift clocks at 10 ns.

``make GRADE=1ghz`` builds both levels in ``build/1ghz/`` from the
constraints in ``constraints/1ghz/``, and reads the settings in
``flow/1ghz/`` after the 900 MHz ones. ``constraints/1ghz/period.sdc``
holds the core period and the partition's share of it, which the other
files of the grade read. The grade's limits are in
``signoff/lane_pair_1ghz.limits.toml`` and
``signoff/simd_array_1ghz.limits.toml``, and its sign-off configurations in
``signoff/lane_pair_1ghz.toml`` and ``signoff/simd_array_1ghz.toml``.

What stays
~~~~~~~~~~

The partition is synthesized from the locked RTL in ``rtl/``, which has not
changed since the freeze. The top is synthesized from the patched copy of
the sources in ``build/source/src``, as the 900 MHz grade's is. The latencies in cycles stay
(broadcast 5, reduction 6, against bounds of 6 and 8), and so does the
throughput of 16 FMAs and one AXI beat a cycle. The bounds would leave room
for one more broadcast station and two more reduction stations, but a
station changes the RTL, so the grade adds none and its long hops must
close with wires and cells alone.

The outline stays. The partition keeps 77.76 x 112.32 um, which
``flow/1ghz/lane_pair/settings.tcl`` sets because the grade's netlist would
ask for 78.19 x 112.32 um at 54%, so the grade's partition starts at about
54.2% utilization. The L keeps its bounding box of 524.88 x 244.08 um, its
sites, channels and spine, and the top keeps its power grid and bump
points, which the configurations of both grades share
(``signoff/simd_array_common.toml``).

The grade's outline, ports, pins and pin order are release 1.1's, so that
the chip can place either grade in the same L with the same wiring and
bump map. The grade's sign-off holds them with its ``[frozen]`` check
against ``signoff/simd_array_pins.def``. Placement and clock tree are the
grade's own.

Port budgets
~~~~~~~~~~~~

The top's port budgets stay in picoseconds, because the paths of the
controller tile and the NoC router on the other side of the ports do not
get shorter with this block's clock. The 111 ps that the shorter period
takes therefore come out of the top's share on the op link, the result and
AXI ports and the scan ports. The AHB slave stays on ``hclk``, and its
share does not change. The table gives the top's share as the period less
the setup uncertainty and the outside budget, for example
1000 - 33 - 444 = 523 ps on the op link. The last two columns give the
worst path of each class on release 1.1's top (``doc/integration.rst``,
section "Port budgets") and that slack less 111 ps, which is what the same
layout would read at 1.000 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - outside (ps)
     - top's share, 900 MHz (ps)
     - top's share, 1 GHz (ps)
     - worst at release 1.1 (ps)
     - same layout at 1 GHz (ps)
   * - op link in
     - 444
     - 634
     - 523
     - +281.7
     - +171
   * - ``op_ready`` and result out
     - 444
     - 634
     - 523
     - +243.0
     - +132
   * - AXI4 in, ``axi_aresetn`` included
     - 500
     - 578
     - 467
     - +51.9 (``axi_rvalid`` into the read-beat count)
     - -59
   * - AXI4 out
     - 500
     - 578
     - 467
     - +176.2
     - +65
   * - AHB-Lite in and out, ``hresetn`` included (``hclk``, 2,222 ps)
     - 1,111
     - 1,078
     - 1,078
     - +431.7
     - +431.7
   * - scan chains 64 to 72 and ``scan_en``
     - 444
     - 634
     - 523
     - +52.0 or more
     - -59 or more
   * - scan chains 0 to 63, straight between a port and a partition pin
     - 444, and 400 in the partition
     - 190
     - 123
     - +52.0 (``scan_out[14]``)
     - -59

Scan chain 73 takes the AHB budget on ``hclk``. The crossings between the
clocks and the wire from ``rst_n`` to its synchronizer are bounded at one
core cycle, now 1,000 ps.

Flat timing counts the port budgets from the mean clock arrival over all
registers, the partitions' among them, and the top's sign-off from the
top's own registers. The two references differ by build: 23.8 ps at
``c694c0d``, 20.0 ps at release 1.1 and 1.8 ps in the grade's trial
(472.0 ps at the top, 473.8 ps flat). A later flat reference makes input
paths tighter in the flat run by that much and output paths looser, so
the margin that an input path needs at the top is the build's own shift,
which ``make top-flat-timing`` shows beside the top's sign-off.

The scan ports keep the op link's budget in the functional mode, where they
carry no data (``scan_en`` is held at 0 and the shift mode times the chains
at 10 ns). We keep it as a guard, so that a later at-speed test can launch
and capture through these wires without new routing, and because a budget
on every port keeps sign-off's check that every port is constrained
meaningful. They are the grade's tightest paths at both levels' edges.

Partition boundary and bus hops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps 400 ps, 40% of the cycle as in the 900 MHz grade
(444 ps of 1,111 ps), for its side of each port path, register
clock-to-output or setup included. The top gets 1000 - 33 - 400 = 567 ps as
the partition's port delay. A neighbor hop joins the sides of two
partitions and leaves 1000 - 33 - 800 = 167 ps for the top's wire between
their pins, about 12 um in a channel and about 20 um at the L's corner. The
shift mode keeps 5,967 ps outside the partition, and both grades use the
same shift constraints for it.

A hop of the buses is a register-to-register path, so it loses 111 ps
against its 900 MHz slack if the layouts stay. The table gives the top's
share of each hop class and the tightest hop of the class on release
1.1's routed top (``a89b409``) and its sign-off parasitics, with that slack
less 111 ps.

.. list-table::
   :header-rows: 1

   * - hop
     - top's share, 900 MHz (ps)
     - top's share, 1 GHz (ps)
     - tightest at 900 MHz (ps)
     - same layout at 1 GHz (ps)
   * - broadcast and request, hub station to spine station
     - 1,078
     - 967
     - +460.3 (request, hub to east station)
     - +349
   * - broadcast and request, spine station to partition pin
     - 634
     - 567
     - +350.4 (request, east station to P0)
     - +239
   * - scatter return, partition pin to spine station
     - 634
     - 567
     - +96.4 (P2 to east station)
     - -15
   * - scatter return, spine station to hub station
     - 1,078
     - 967
     - +271.3 (east station to hub)
     - +160
   * - reduction, partition pin to pair node
     - 634
     - 567
     - +66.0 (P4 to pair 2)
     - -45
   * - reduction, pair node to station
     - 1,078
     - 967
     - +724.3 (pair 3 to station 3)
     - +613
   * - reduction, station to quad node
     - 1,078
     - 967
     - +51.6 (station 0 to quad 0)
     - -60
   * - reduction, quad node to root
     - 1,078
     - 967
     - +65.0 (quad 1 to root)
     - -46
   * - neighbor hop in a channel, pin to pin
     - 190
     - 167
     - +618.5 (P4 to P3, 10.0 um)
     - +507
   * - neighbor hop at the corner, P5 and P6
     - 190
     - 167
     - +642.5 (P6 to P5, 20.9 um)
     - +531

The neighbor hops, the broadcast and the request keep most of their
margin. The long reduction hops into the quad nodes and the root, the
reduction hops out of the partitions and the scatter return into the spine
stations are where the grade's layout must gain, by up to 60 ps.

Clock skew
~~~~~~~~~~

Sign-off keeps the clock at each port register within 5% of the period of
the mean, which is 50 ps on ``clk`` (55.6 ps at 900 MHz) and stays 111 ps
on ``hclk``. Release 1.1 measured 8.3 ps in the partition and 20.1 ps in
the top.

The boundary skew across a partition's edge follows from the derivation in
"Scan and clock gating". Its hold side does not depend on the period, but
it does depend on the partition's fast view, which the grade builds anew.
In the 1 GHz partition's view ``red_data[2]`` changes 31.5 ps after the
registers (169.6 ps less 138.1 ps of insertion), the top register needs
14 ps of that, and the remaining 17.5 ps at FF are 29.1 ps at SS. The
grade's limit on the boundary skew is therefore 29.1 ps, which
``make GRADE=1ghz port-skew`` derives from the view. Its setup side still
does not bind, because the neighbor hop's 167 ps leave over 125 ps beyond
the 20 um wire at the corner.

The 900 MHz tree holds each partition's registers to the median arrival of
all stations and nodes, within 15 ps. The grade's tree holds each partition
to the middle of the arrivals at the stations and nodes on its own ports
instead (``partition_balance_reference own`` in
``flow/1ghz/simd_array/settings.tcl``), since with the median ``u_part2``
stood 34.6 ps before one of its own stations at placement. The routed
tree departs from either estimate, and the ECO stage's balance described
under "Scan and clock gating" levels partitions, stations and nodes again
on the extracted tree. ``make GRADE=1ghz port-skew`` reads 16.9 ps on
station paths and 16.2 ps on neighbor hops on the top of release 1.3.2
(``runs/2026-12-23-release-1.3.2.rst``).

Scan enable between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 900 MHz the ``hclk`` period is two core periods, so the two clocks share
an edge every 2,222 ps, and ``scan_en`` timed on one clock's budget into
the other clock's flops gets a whole core cycle. At 1 GHz the core period
does not divide 2,222 ps. The edges of the two clocks then come as close as
2 ps, the greatest common divisor of the two periods (an ``hclk`` edge at
19,998 ps and a ``clk`` edge at 20,000 ps, for example), and a ``scan_en``
path between the clocks would have only that. The first top synthesis at
1 GHz missed its clock by 1,090 ps on such paths.
``constraints/1ghz/simd_array_flow.sdc``, which synthesis and layout read,
therefore times ``scan_en`` into each flop on the budget of that flop's
clock and cuts the paths that reach it through ``scan_en`` from the other
clock, in both directions. Sign-off holds ``scan_en`` constant in both
modes, where these paths do not exist, so its modes read the shared
``constraints/1ghz/simd_array.sdc`` without the cut, and ``scan_en``
changes only between shift and capture.

SRAM power and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM counts 3.34 mW at full load, the 3 mW of the 900 MHz grade
scaled by the clock. The drop stays shared out as 0.6% inside a partition
and 2.4% at the top, 3% in all. The grade's workload runs at 1.000 ns in
sign-off, so its power and drop are taken at the grade's clock.

We estimate the grade's figures from release 1.1's sign-off
(``runs/signoff.csv``, ``runs/2026-12-21-release-1.1.rst``). The energy per
cycle is taken as unchanged, so the logic's power grows with the clock by
1000/900, and the four SRAMs of a partition go from 12.0 mW to 13.4 mW.
Static drop is in proportion to the current, so it grows with the power of
each level. Scaling the leakage with the clock overstates it slightly. The
cells that the grade's repair adds are not included, and both drops keep
room for them (either estimate could grow by about 1.8 times before it
reached its share). All figures in the table rest on the SRAM's
typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - figure (estimates)
     - release 1.1, 900 MHz
     - 1 GHz grade
   * - SRAM at full load
     - 3 mW
     - 3.34 mW
   * - partition at the workload
     - 31.8 mW (four SRAMs 12.0 mW)
     - 35.4 mW (four SRAMs 13.4 mW)
   * - top's own cells
     - 4.5 mW
     - 5.0 mW
   * - array
     - 259.0 mW
     - 288.0 mW
   * - partition drop, worst rail (share 0.6%)
     - 0.30% (2.11 mV)
     - 0.33% (2.35 mV)
   * - top drop, worst rail (share 2.4%)
     - 1.18% (8.27 mV)
     - 1.31% (9.20 mV)
   * - both levels (limit 3%)
     - 1.48%
     - 1.65%

The power grid and the bump map therefore stay as they are.

Implementation plan
~~~~~~~~~~~~~~~~~~~

Release 1.1 was signed off at 900 MHz with +64.3 ps of setup in the
partition, +53.6 ps in the top and +33.6 ps in flat timing across both
levels. At 1.000 ns the same layouts would miss by about 47, 58 and 78 ps.
SLVT cells were 0.48% of the partition and 3.81% of the top, against the
specification's 32%.

We built both levels at 1.000 ns with the 900 MHz settings to see what the
grade needs (``runs/2026-12-21-1ghz-trial.rst``). The slacks are the
flow's own, setup at the slow corner and hold at the fast corner. The
first partition took its size from its netlist at 54% (78.19 x 112.32 um),
which would have made the L 2.6 um wider, so the grade now sets the
released outline. The figures below are in the released outline.

.. list-table::
   :header-rows: 1

   * - level
     - placement (ps)
     - clock tree (ps)
     - global route (ps)
     - routed (ps)
   * - partition
     - +68.1
     - +36.4, hold +6.4
     - +21.2, hold +7.5
     - +27.5, hold +8.0, SLVT 1.5%, no router violations
   * - top on the 900 MHz partition's views
     - -225.7
     - +0.7, hold -12.3
     - -107.4, hold -13.1
     - not taken further
   * - top on the 1 GHz partition's views
     - -160.7
     - +4.7, hold +10.0
     - -122.5, hold +7.6
     - -54.6 after repair on extraction, -5.6 after the routed ECO, hold +10.2, SLVT 5.0%

The partition closed at 1.000 ns with the 900 MHz settings and no router
violations, and its repair used SLVT for 1.5% of its cells. At placement
the top missed on ``axi_wstrb``, where one strobe register drives 16
outputs with ideal clocks and no buffers yet, and the clock-tree stage's
repair met it. From the global route on, its worst paths were the scan
ports of chains 0 to 63 in the functional mode, which at 1 GHz have 123 ps
for the top's wire (see "Port budgets"). The top must be timed on the
partition that it holds. On the 900 MHz views the placement read 65 ps
worse (-225.7 against -160.7 ps) and hold at the tree stage missed by
12.3 ps, while the routed scan paths were about the same on both views.
Sign-off's own timing of the routed top passed with
+6.2 ps of setup and +9.9 ps of hold, and flat timing across both levels
with +4.5 ps and +8.5 ps. On the 1 GHz partition's views the top's worst
paths after the clock tree were these (placement parasitics, so the hold
figure is an estimate of the probe's and the stage's own is +10.1 ps).

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - slack (ps)
   * - out of a partition
     - reduction data into the pair node
     - +25.4 setup
   * - top output
     - partition ``scan_out`` to a ``scan_out`` port
     - +28.4 setup
   * - top input
     - ``axi_rvalid`` into the read-beat count
     - +42.6 setup
   * - top register to top register
     - quad node to root
     - +44.7 setup
   * - all classes
     - ``axi_rdata`` into ``io_wdata``
     - +2.8 hold

The plan follows from the trial. The items that it showed to be needed
are part of the grade's build. The others are held in reserve and go into
``flow/1ghz/`` as settings only if the routed or signed-off figures call
for them.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - trial
   * - constraints
     - both levels synthesized and laid out at 1.000 ns, with the partition's 400 ps share and the ``scan_en`` cut
     - needed
   * - partition views under the top
     - the top is placed, timed and signed off on the 1 GHz partition's views, so the partition comes first
     - needed (placement -225.7 against -160.7 ps, and hold at the tree stage -12.3 against +10.0 ps, on the 900 MHz views)
   * - Vt
     - logic in LVT, with SLVT where the repair needs it, at most 32% of the cells of each level and of the array
     - the repair's choice was enough (partition 1.5%, top 5.0%), with no setting
   * - sizing
     - by the repair at each stage, and the routed top's ECO sizes each path under 40 ps so that flat timing keeps its margin, as at 900 MHz
     - enough for sign-off and flat timing (+6.2 and +4.5 ps), ``axi_wstrb`` included; a sizing margin of 60 ps in the ECO, or 35 ps in the routed repair, gained at most 1.6 ps, because the tightest paths are bound by their wires
   * - placement regions near the pins
     - the stations, nodes and hub input buffers keep the regions of the 900 MHz grade
     - not needed so far, and a region at the AXI pins for the strobe register and its buffers is held in reserve
   * - repeaters and layers on the long hops
     - the repair buffers the long hops and the scan wires to the far partitions as at 900 MHz
     - not needed for sign-off; M6 and M7 with repeaters for the scan wires of chains 0 to 63, the grade's tightest paths, and for the hops into the quad nodes and the root are held in reserve
   * - clock tree
     - the targets of the 900 MHz grade, with the top's tree balanced against the 1 GHz partition's insertion delay, each partition against its own stations and nodes, and the stations and nodes levelled with their partitions on the routed tree by the ECO stage
     - needed: each partition held to the middle of the stations and nodes on its own ports, where the 900 MHz tree left a station path at -34.6 ps against the grade's 29.1 ps at placement; and the ECO's balance, without which the routed tree of release 1.3 read -70.1 ps
   * - power grid
     - unchanged, with the same bumps
     - not needed (estimated drop 1.65% of 3%)
   * - outline and utilization
     - unchanged, the partition at about 54.2%
     - needed as a setting, since the netlist alone gave a partition 0.43 um wider

The signed-off figures of both levels at 1.000 ns, with flat timing and
the project's checks, are in ``runs/2026-12-22-release-1.2.rst`` and in the
README's table of targets: setup +41.0 ps in the partition and +5.4 ps at
the top, +0.1 ps in flat timing, with every check passing.
