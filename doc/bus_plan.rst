Bus plan of the top level
=========================

The long buses of ``simd_array`` run between the hub at the inner corner of
the L and the eight ``lane_pair`` partitions. Every partition has its bus
pins on its south edge, so in both rows they face the spine channel between
the rows, and every bus leaves the hub upwards into the spine and splits
there. The partitions keep M1 to M5 under their outlines, so the top routes
its buses in the spine and channels on M2 to M7 and over the partitions on
M6 (horizontal) and M7 (vertical). M8 and M9 carry the supply mesh only. No
bus passes through a partition.

The figures below were measured with ``flow/simd_array/bus_report.tcl`` on
the database behind the clock tree (``build/simd_array/4_cts.odb``), with the
partitions' routed timing views and wires estimated from the placement, at
the slow corner. They are estimates until the routed top is extracted. A
length is the Manhattan distance between the centres of the sending
registers or pins and the receiving ones. A slack is the worst setup slack
of the hop's endpoints; at a partition pin it includes the partition's own
side of the path, as its timing view gives it.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition outline (from its abstract)
     - 77.76 x 112.32 um
   * - die bounding box
     - 524.88 x 244.08 um (2.15 : 1), L-shaped, 97,462 um2
   * - notch (controller tile)
     - x from 261.79 um, y below 116.51 um
   * - channels between partitions
     - 9.94 um
   * - spine between the rows
     - 10.80 um
   * - margin at the outline
     - 4.32 um

The top row holds P0 to P5 from right to left, mirrored left to right (DEF
FN). The bottom row holds P6 and P7 from the left, mirrored top to bottom
(DEF FS), and the hub takes the third bottom site. The AXI pins lie on the
hub's east edge on M4 and M6, and all other ports on the arm's south edge
within 36 um of the inner corner on M5 and M7.

Stations and nodes
------------------

Each unit is kept in a placement region by its registers and by the logic
that feeds only them.

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - region (x1 y1 x2 y2, um)
   * - broadcast, request and scatter station 1, reduction root, result register, issue unit, I/O channel, AHB slave
     - hub
     - 179.7 0.0 261.8 116.5
   * - station 2 east (P0 to P2)
     - spine, under P1
     - 374.0 116.6 414.0 127.4
   * - station 2 west (P3 to P7)
     - spine, over P7
     - 93.4 116.6 133.4 127.4
   * - pair node (P0,P1)
     - channel between P1 and P0
     - 432.9 127.4 442.8 167.4
   * - pair node (P2,P3) and quad node (P0 to P3)
     - channel at the inner corner
     - 257.5 127.4 267.4 167.4
   * - pair node (P4,P5)
     - channel between P5 and P4
     - 82.1 127.4 92.0 167.4
   * - pair node (P6,P7)
     - channel between P6 and P7
     - 82.1 76.6 92.0 116.6
   * - quad node (P4 to P7)
     - channel between P7 and the hub
     - 169.8 76.6 179.7 116.6

Broadcast, request and scatter
------------------------------

The broadcast bus (70 bits and valid) and the request bus (128 data bits,
row, partition, bank, write and valid) share one tree, and the scatter
return runs the same tree backwards. Station 1 stands in the hub, station 2
in the spine, and every partition registers the bus at its pin, so all
partitions see the same latency.

.. list-table::
   :header-rows: 1

   * - hop
     - broadcast (um / ps)
     - request (um / ps)
     - scatter (um / ps)
   * - hub to east station
     - 161 / 460
     - 202 / 496
     - 205 / 225
   * - hub to west station
     - 113 / 447
     - 209 / 441
     - 102 / 225
   * - east station and P0
     - 109 / 565
     - 105 / 454
     - 91 / 679
   * - east station and P1
     - 21 / 639
     - 17 / 584
     - 8 / 783
   * - east station and P2
     - 76 / 631
     - 84 / 591
     - 96 / 666
   * - west station and P3
     - 103 / 649
     - 102 / 613
     - 119 / 515
   * - west station and P4
     - 15 / 699
     - 14 / 696
     - 31 / 646
   * - west station and P5
     - 86 / 577
     - 84 / 589
     - 69 / 640
   * - west station and P6
     - 93 / 576
     - 85 / 599
     - 66 / 624
   * - west station and P7
     - 6 / 718
     - 14 / 728
     - 31 / 718

Every hop of these three buses has more than 200 ps of slack, so neither
needs the spare broadcast cycle. The scatter hop into the hub is the
tightest at 225 ps, because the hub station ORs the two groups before its
register.

Reduction tree
--------------

.. list-table::
   :header-rows: 1

   * - hop
     - length (um)
     - slack (ps)
   * - P0, P1 to pair node 0
     - 60, 41
     - 129, 116
   * - P2, P3 to pair node 1
     - 73, 60
     - 58, 129
   * - P4, P5 to pair node 2
     - 56, 46
     - 104, 60
   * - P6, P7 to pair node 3
     - 61, 43
     - 126, 100
   * - pair node 0 to quad node 0
     - 178
     - 45
   * - pair node 1 to quad node 0
     - 14
     - 45
   * - pair nodes 2, 3 to quad node 1
     - 113, 91
     - -1
   * - quad nodes to root
     - 33
     - -2

Each node compares or adds after its input wire, so a node's slack is set
by its 32-bit compare and add rather than by the wire. The quad node of P4
to P7 and the root miss by 1 to 2 ps on estimated wires and are left to the
repair behind the tree. On global routes the quad node of P0 to P3 read
-153 ps before repair, from the 178 um wire of pair node 0 at the far end
of the arm. If that does not close after routing, the next step is one of
the three spare reduction cycles as a station on that wire.

Neighbor chain
--------------

.. list-table::
   :header-rows: 1

   * - hop
     - length (um)
     - slack (ps)
   * - P0 to P1 through P4 to P5 (top row)
     - 10.0 each
     - 632 to 665
   * - P5 to P6 (corner at the L's left end)
     - 14.8
     - 650
   * - P6 to P7
     - 10.0
     - 666

The corner hop is a plain wire between facing pins, as the other hops are.
