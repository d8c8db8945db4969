First routing of the partition
==============================

The first pass of ``lane_pair`` from its placement through clock tree,
global and detailed routing, fill, GDS and views
(``make -f Makefile -f flow/backend.mk final gds views``) started from the
placed database of 20,490 cells at 55.4% utilization. Four runs decided the
shape of the stages. Every stage took under 15 s, detailed routing included.

SRAM clock pins
---------------

The first tree took the SRAM clock pins off the clock net and hung them
afterwards on the nearest leaf of the register tree. The nearest leaves that
no clock gate feeds lie 18 to 31 um from the pins, so the SRAMs were
clocked about 70 ps after the registers that feed them::

    96.00  288.39 ^ clkbuf_leaf_4__04599_/Y (BUFx4_ASAP7_75t_L)
    41.19  329.58 ^ u_lane_odd.g_bank[1].u_bank.u_ram/clk (fakeram7_128x64)
    ...
   -55.52   slack (VIOLATED)

With a hold margin of 15 ps, hold repair then stopped at its buffer limit
(4,388 buffers), setup fell to +0.6 ps and hold still missed by
15.8 ps. Left on the clock net, the SRAMs get leaves of their own from the
tree builder at 238 to 243 ps, within the registers' 224 to 242 ps, and the
SRAM inputs miss hold by 13 to 21 ps before repair. The pins now stay on the
net. The hold margin went down to 5 ps, because about 940 scan inputs meet
hold by under 10 ps before repair and each would take a buffer. Hold repair
now adds 1,505 buffers behind the tree and 329 on the global routes.

SRAM column gap
---------------

Detailed routing closed with two markers, one in each SRAM column::

    violation type: Metal Spacing
        srcs: net:_04528_ inst:u_lane_even.g_bank\[0\].u_bank.u_ram
        bbox = (16.6960, 90.7200) - (16.7200, 90.7680) on Layer M4

The floorplan stacks the two SRAMs of a column edge to edge, and the upper
macro's ``rd_out[0]`` pin lies 0.048 um above the lower macro's M4
obstruction, where the wide-metal spacing asks for 0.072 um. No routing can
mend it. The clock-tree stage now moves the lower SRAM of each column down by
0.768 um, the period of the macro's M4 supply bars, so the grid's M4-M5 vias
land on bars of their own net again, and removes the 13 vias of the top bar
row that the move leaves on the obstruction or in the gap. Routing is then
clean. The floorplan should leave this gap itself.

Parasitics and constraints
--------------------------

The first final report read -16 ps of hold on the input ports, where the
repair on extracted wires had read +8 ps. ``extract_parasitics`` alone does
not hand its result to the timer, so that report ran without wires. The final stage now writes the SPEF, reads it, reads the
constraints (whose port budgets pick their reference register from the timed
tree, as at sign-off) and reads the SPEF again, since reading constraints
drops the parasitics.

Port buffers
------------

The first sign-off run failed one check::

    FAIL  electrical   12 of 13 items passed, 93 s
        fail port_buffers: 65 ports meet logic with no buffer or pad between: bc_valid, io_valid, nb_hi_in[0], ...

The placement buffers no port. The clock-tree stage now puts a BUFx2 on each
switching port (291 inputs, 239 outputs) and keeps them through the repairs.
Only the 26 ``bc_op`` inputs that the partition does not read stay without
one. That run's timing passed everywhere: setup +47.9 ps at SS, hold
+9.9 ps at FF, port skew 7.5 ps, clock slew 23.6 ps at TT, static drop 0.39%.
Paths through the SRAMs rest on its typical-only view and are estimates.

Sign-off
--------

The whole sign-off run on this layout
(``signoff run signoff/lane_pair.toml -j 8 --record``, 9.5 minutes) failed
one check, which lies in the RTL and stands in ``signoff/pending``::

    FAIL  structure    5 of 6 items passed, 30 s
        fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": bc_op[35], ...

Every other check passed: setup +45.4 ps at SS, hold +10.6 ps at FF (scan
input of ``u_lane_even.m_reg_a[22]``), port skew 8.4 ps, clock slew 24.0 ps
at TT, no router marker, DRC and LVS clean with the SRAM as a black box, and
a static drop of 0.39% at 31.7 mW. The SRAM's power is only what its
Liberty states, so power and drop are estimates.

Figures
-------

Slack is at the slow corner, hold at the fast one, on each stage's own
parasitics (placement estimates after the tree, global routes, extraction).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - cell area (um2)
     - SLVT
   * - clock tree, SRAMs hung on a leaf, hold margin 15 ps
     - 0.6
     - -15.8
     - 25,264
     - 3,807
     - 2.0%
   * - clock tree, SRAMs on the net, hold margin 5 ps
     - 10.9
     - 6.9
     - 22,798
     - 3,597
     - 1.9%
   * - clock tree, with column gap and port buffers
     - 44.4
     - 6.5
     - 22,725
     - 3,568
     - 1.0%
   * - global route, after repair
     - 26.1
     - 7.7
     - 23,054
     - 3,598
     - 1.0%
   * - detailed route, extracted
     - 37.7
     - 10.7
     - 23,464
     - 3,629
     - 1.0%

Global routing ends with 17 gcell edges one track over the adjusted
capacity, all with free tracks, on the gcell column at
x = 60.4 to 61.0 um under the odd lane's SRAM column, and none over the full
capacity. Detailed routing closes with no marker in 9 s, so the reserves
(M2 0.4, M3 0.3, M4 0.15, M5 0.2) were left as they are.
