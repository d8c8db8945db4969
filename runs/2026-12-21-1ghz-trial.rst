1 GHz grade: trial of both levels at 1.000 ns
==============================================

Before any setting of the grade was changed, both levels were taken through
the flow at a 1.000 ns core period with the 900 MHz settings and the grade's
constraints (``constraints/1ghz/``), to measure the gap by path class. The
partition went to its final stage, since the whole of its flow takes under a
minute, and the top through global routing and on to the routed ECO. Slack
below is the flow's own, at the slow corner for setup and the fast corner for
hold, on the stage's parasitics (placement estimates, global routes,
extraction after routing).

The partition at 1 GHz
----------------------

The partition synthesized to 19,831 cells (19,708 at 900 MHz) and met its
clock in synthesis with 1 ps to spare. The first floorplan sized the core
from the netlist at 54%, which gave 78.19 x 112.32 um, 0.43 um wider than the
released partition, and so an L 2.6 um wider (97,943 against 97,462 um2) with the top's pins moved. The
grade now keeps the released outline (``core_outline`` in
``flow/1ghz/lane_pair/settings.tcl``, 77.76 x 112.32 um, 54.2%), and all
figures below are of that outline unless marked.

.. list-table::
   :header-rows: 1

   * - stage
     - 900 MHz (release 1.1)
     - 1 GHz, computed outline
     - 1 GHz, released outline
   * - placement setup
     - +57.1 ps
     - +68.2 ps
     - +68.1 ps
   * - clock tree setup / hold
     - +49.0 / +6.2 ps
     - +37.0 / +6.1 ps
     - +36.4 / +6.4 ps
   * - global route setup / hold
     - 
     - +28.3 / +7.2 ps
     - +21.2 / +7.5 ps
   * - final setup / hold
     - +53.6 / +9.9 ps
     - +31.8 / +10.0 ps
     - +27.5 / +8.0 ps
   * - SLVT share, final
     - 0.5%
     - 0.9%
     - 1.5%
   * - router violations
     - 0
     - 0
     - 0

Sign-off at the computed outline passed every check but the csv row (28
checks; setup +45.0 ps, hold +9.6 ps, power 35.1 mW), so the partition needs
no change of its settings. The released outline costs about 4 ps of setup
in the flow.

The top at 1 GHz
----------------

The first synthesis of the top at 1 GHz missed its clock by 1,090 ps, and
its worst path ran from ``scan_en`` to a clock gate's test enable on
``hclk``. At 1,111 and 2,222 ps the two clocks share every second core edge.
At 1,000 and 2,222 ps their edges come as close as 2 ps, so ``scan_en``,
timed on the ``clk`` budget, had almost no time to reach the ``hclk`` flops,
and the reverse. The grade's SDC cuts ``scan_en`` between the clocks in
both directions, and each flop keeps the budget of its own clock. The
layout had already cut the ``hclk`` to ``clk`` direction. After the cut the
top met its clock in synthesis within 4 ps, as at 900 MHz.

The top was then laid out twice, first with the 900 MHz partition's timing
views (which keep 444 ps inside the partition) and then with the 1 GHz
partition's (400 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - 900 MHz (release 1.1)
     - 1 GHz, 900 MHz views
     - 1 GHz, 1 GHz views, released outline
   * - placement setup
     - +88.2 ps
     - -225.7 ps
     - -160.7 ps
   * - clock tree setup / hold
     - +7.9 / +10.0 ps
     - +0.7 / -12.3 ps
     - +4.7 / +10.0 ps
   * - global route setup / hold
     - -50.2 / 
     - -107.4 / -13.1 ps
     - -122.5 / +7.6 ps
   * - routed, after repair on extraction
     - +22.4 / +10.2 ps
     - not run
     - -54.6 / +10.2 ps
   * - routed ECO
     - +40.1 / +10.2 ps
     - not run
     - -5.6 / +10.2 ps
   * - SLVT share
     - 3.7%
     - 12.3% at the tree
     - 5.0%

At placement the worst path in every trial ran from the write channel's
single ``strobe`` register to the sixteen ``axi_wstrb`` outputs. Placement
times it with ideal clocks and unbuffered fanout, and the clock-tree stage's
repair meets it. From the global route on, the worst paths are scan ports
in the functional mode, which take the op link's 444 ps budget: a partition's
``scan_out`` to the top's port (-122.5 ps at global routing, -54.6 ps after
routing) and a scan input into a far partition. In the first trial the
900 MHz views, whose outputs change 44 ps later, made these worse still.

Path classes after the clock tree, 1 GHz views (``scripts/path_classes.tcl``
on ``4_cts.odb``, placement parasitics)::

    class max hop_out_of_partition     worst     25.4 ps   u_part3/red_data[5] -> u_red.g_pair[1].u_node.data_out[27]
    class max top_output               worst     28.4 ps   u_part1/scan_out[7] -> scan_out[15]
    class max top_input                worst     42.6 ps   axi_rvalid -> u_io.access_left[0][10]
    class max top_internal             worst     44.7 ps   u_red.g_quad[1].u_node.data_out[0] -> u_red.u_root.data_out[26]
    class min top_input                worst      2.8 ps   axi_rdata[122] -> u_io.io_wdata[122]
    class min hop_into_partition       worst     44.6 ps   u_iq_east.out_wdata[122] -> u_part1/io_wdata[122]
    class min partition_to_partition   worst     76.3 ps   u_part4/nb_hi_out[27] -> u_part5/nb_lo_in[27]

No hop into a partition and no neighbor hop came within 200 ps of setup.
The crossings' bounded paths kept over 800 ps. The probe times hold at the
fast corner with placement estimates, where the stage's own report
(+10.1 ps) uses the repaired tree's; the 2.8 ps is the probe's estimate.

The global routes kept free tracks on every crowded edge (GRT-9010: 2,224
edges over the adjusted capacity by 2,522 tracks, all within the held-back
share), against 3,776 edges in the trial with the 900 MHz views.

Sign-off probe on the routed top
--------------------------------

``signoff run signoff/simd_array_1ghz.toml --only slack,electrical,clocks,frozen``
on the routed top of the last column, with the 1 GHz partition, passed all
four: setup +6.2 ps (``scan_in[15]`` into ``u_part1``), +8.9 ps (reduction
station 0 to quad 0), +11.4 ps (``axi_awready`` into the write channel's
length count), +12.7 ps (quad 1 to root), and hold +9.9 ps. The frozen check
found the ports, pins, pin order and outline equal to release 1.1's final
top. Flat timing across both levels on the two probes' extraction passed in
both modes: func +4.5 ps setup (the same ``scan_in[15]`` path, through the
partition's hold buffers to its first flop's scan input) and +8.5 ps hold
at FF.

What followed
-------------

The trial shows the grade within reach with the 900 MHz settings once the
constraints are the grade's, the partition keeps its outline and the top
reads the 1 GHz partition's views. The tightest class is the scan ports in
the functional mode, at both levels' edges, and then the reduction hops, as
at 900 MHz. Raising the routed ECO's sizing margin from 40 to 60 ps changed
nothing (the same 50 cells were sized, and the final DEF came out the same
file), so those paths are bound by their wires, not by the drive of their
cells.
