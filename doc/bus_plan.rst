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

The figures below were measured with ``flow/simd_array/bus_report.tcl``
(``make bus-report``) on the routed top of ``1e1c134``, after its slew ECO
(``build/simd_array/6_final.odb``), extracted with the kit's
rules, with the partitions' routed timing views. A length is the Manhattan
distance between the centres of the sending registers or pins and the
receiving ones. A slack is the worst setup slack of the hop's endpoints over
the slow and fast corners; at a partition pin it includes the partition's
own side of the path, as its timing view gives it. These are the layout
flow's figures; the sign-off figures of the top are in ``runs/``.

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
(DEF FS), and the hub takes the third bottom site. Every port lies on the
hub's east edge, on M4 and M6 in turn, 0.144 um apart over 107 um from the
inner corner downwards, with the AXI ports last. Every port stands 0.1 um
inside the notch's edge, because the router takes the notch as an
obstruction, so the controller tile's wires must reach 0.1 um into the L.

The partition writes its abstract with the obstructions clipped to the
outline, and the top reads it as written. The partition's supply rails and
straps reach 23 nm past its south edge, and the abstract's obstruction
covered that strip below the bus pins, so no wire could reach a pin on M5
from the spine. The M8 straps keep at least 1.3 um from both pin edges for
the same reason: their stacks down to M5 would stand between the spine and
the pins.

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
     - 130 / 814
     - 178 / 842
     - 192 / 492
   * - hub to west station
     - 99 / 794
     - 181 / 771
     - 88 / 492
   * - east station and P0
     - 134 / 748
     - 125 / 741
     - 109 / 692
   * - east station and P1
     - 47 / 773
     - 37 / 770
     - 22 / 720
   * - east station and P2
     - 50 / 788
     - 64 / 757
     - 78 / 651
   * - west station and P3
     - 79 / 826
     - 82 / 782
     - 97 / 546
   * - west station and P4
     - 17 / 795
     - 18 / 762
     - 9 / 607
   * - west station and P5
     - 105 / 772
     - 106 / 739
     - 92 / 590
   * - west station and P6
     - 118 / 772
     - 105 / 739
     - 87 / 634
   * - west station and P7
     - 30 / 829
     - 17 / 770
     - 9 / 656

Every hop of these three buses has more than 490 ps of slack after routing,
so neither needs the spare broadcast cycle. The scatter hops are the
tightest (492 ps into the hub from both stations), because each station ORs
its partitions' words before its register.

Reduction tree
--------------

.. list-table::
   :header-rows: 1

   * - hop
     - length (um)
     - slack (ps)
   * - P0, P1 to pair node 0
     - 59, 40
     - 217, 220
   * - P2, P3 to pair node 1
     - 75, 62
     - 48, 86
   * - P4, P5 to pair node 2
     - 58, 46
     - 276, 282
   * - P6, P7 to pair node 3
     - 60, 45
     - 188, 201
   * - pair node 0 to station 0
     - 90
     - 840
   * - station 0 to quad node 0
     - 90
     - 121
   * - pair node 1 to station 1
     - 7
     - 948
   * - station 1 to quad node 0
     - 16
     - 121
   * - pair node 2 to station 2
     - 114
     - 803
   * - station 2 to quad node 1
     - 4
     - 121
   * - pair node 3 to station 3
     - 91
     - 854
   * - station 3 to quad node 1
     - 6
     - 121
   * - quad nodes to root
     - 57
     - 176

Each node compares or adds after its input wire, so a node's slack is set
by its 32-bit compare and add rather than by the wire, and a station, which
only registers, keeps 800 ps or more even 114 um from its pair node. The
tightest hop is P2 into pair node 1 at the inner corner (48 ps), then the
stations into their quad nodes (121 ps). In the first layouts the 176 um
hop from pair node 0 to quad node 0 met by 243 ps in the flow's own timing
but missed by 41.9 ps at sign-off, where the two ends were clocked 82 ps
apart. One of the three spare reduction cycles now goes to a station
after each pair node, and two remain.

Neighbor chain
--------------

.. list-table::
   :header-rows: 1

   * - hop
     - length (um)
     - slack (ps)
   * - P0 to P1 through P4 to P5 (top row)
     - 10.0 each
     - 684 to 715
   * - P5 to P6 (corner at the L's left end)
     - 14.8
     - 719
   * - P6 to P7
     - 10.0
     - 715

The corner hop is a plain wire between facing pins, as the other hops are.

Layers
------

The last hop of each bus, from its station or node to the partition pins,
was measured on the routed top of ``db02793`` as the share of its wire on
each layer; it was not measured again on the later layout. The
pins are on M5 (bus pins) and M4 (neighbor pins), and the stretches along
the spine and over the partitions run on M6 and M7.

.. list-table::
   :header-rows: 1

   * - bus
     - wire (um)
     - M2 to M4
     - M5
     - M6
     - M7
   * - broadcast
     - 37,334
     - 30%
     - 8%
     - 42%
     - 21%
   * - request and scatter
     - 114,154
     - 30%
     - 8%
     - 39%
     - 23%
   * - reduction
     - 8,378
     - 23%
     - 13%
     - 41%
     - 24%
   * - neighbor
     - 5,640
     - 66%
     - 13%
     - 14%
     - 7%

M6 and M7 over the partitions
-----------------------------

The share of the M6 (horizontal) and M7 (vertical) tracks over each
partition that the top's routed signal wires take, over the whole
partition and over the 20 um band along its pin edge, which faces the
spine. It was measured with ``scripts/layer_use.py`` (``make layer-use``)
on the final DEF of ``1e1c134``; the supply stacks from M8 down to the
partitions' straps, which also take some tracks, are not counted.

.. list-table::
   :header-rows: 1

   * - partition
     - M6, whole
     - M7, whole
     - M6, band
     - M7, band
   * - P0
     - 2.6%
     - 0.6%
     - 14.0%
     - 3.3%
   * - P1
     - 14.0%
     - 10.7%
     - 48.2%
     - 39.1%
   * - P2
     - 13.5%
     - 10.7%
     - 52.0%
     - 46.9%
   * - P3
     - 8.0%
     - 3.8%
     - 41.7%
     - 20.8%
   * - P4
     - 16.0%
     - 11.6%
     - 56.5%
     - 46.6%
   * - P5
     - 2.6%
     - 1.3%
     - 14.6%
     - 7.3%
   * - P6
     - 2.7%
     - 1.3%
     - 15.3%
     - 7.4%
   * - P7
     - 14.2%
     - 10.9%
     - 52.6%
     - 46.7%

The partitions under the two stations (P1, P2 for the east one, P4 and P7
for the west one) carry most of it, up to about half of the tracks near
their pin edge, while the far ends of the arm (P0, P5, P6) stay under 16%.
The global route of the same top left 3,028 gcell edges over the capacity
that the layer adjustments allow, all with free tracks, and none over the
full capacity. Two thirds of the excess lies in the spine, most of it beside
the two stations, and the rest over the partitions' pin edges.
