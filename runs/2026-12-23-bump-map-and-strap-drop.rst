Static drop: the bump map's spacing and the partitions' strap drop
==================================================================

Two faults lay in the evidence for the 3% static-drop target, in both
grades. The bump map that sign-off fed the top from could not be built,
and the drop along the partitions' M5 straps between the top's via stacks
was counted at neither level. Both are mended in the bump step and in the
partition's sign-off configuration. The layouts are unchanged, and the
runs below took the routed databases of release 1.0.3 (900 MHz) and
release 1.2 (1 GHz) as they stand in the build.

The bump map
------------

``flow/simd_array/bumps.tcl`` placed four 8 um bumps on every SRAM column,
VDD and VSS in turn, 10.99 um apart, and snapped each to the nearest M9
strap of its net with no regard to the 16 um pads of the other net's
50 um grid. At u_part4's west column the VDD bump at (97, 201.3) stood
5.2 um from the VSS grid bump at (102, 200), and the pads overlapped by
7 um. Every column had pads 3 um apart. The grid loop also moved each
grid site in the notch onto the nearest strap that runs past it, which
put five or six sites on one spot at x = 252 and 257 um.

The step now places the columns' bumps first, one on each row of the two
grids that the column's pads reach (VSS at 200 um and VDD at 225 um in the
north row, VDD at 25 um and VSS at 50 um in the south row), on any strap
of that net over the column, and then the grid bumps that keep a 25 um
pitch and 8 um between pads to every bump placed. A grid site with no
strap of its net within half a pad is left out. The step checks the whole
map with the same rule and stops on a fault
(``flow/simd_array/check_bumps.tcl``). On the former map's bumps at
u_part4's column (``make top-bumps-bad``)::

    FAIL bump-spacing tests/cases/bad_bumps.tsv: pads overlap: VSS (102.000, 200.000) pad 16 and VDD (97.000, 201.288) pad 8, 5.16 um apart, pads -7.00 um apart
    FAIL bump-spacing tests/cases/bad_bumps.tsv: too close: VSS (102.000, 200.000) pad 16 and VSS (102.000, 212.280) pad 8, 12.28 um apart, pads 0.28 um apart
    ...
    FAIL bump-spacing tests/cases/bad_bumps.tsv: 9 pairs of bumps closer than 25 um or with pads closer than 8 um (VSS 3, VDD 4)

On the new map, from both grades' grids alike::

    PASS bump-spacing bumps: 78 bumps (VDD 44, VSS 34), every two at least 25 um apart with pads at least 8 um apart
    bumps: 16 SRAM columns with 32 bumps, 46 grid bumps and 24 grid sites left out, VDD 327 and VSS 242 points in all

The partition's supply points
-----------------------------

The partition's ``ir`` run had no ``[power]`` sources and fed each net over
its 14 M5 straps, every point of them ideal. ``flow/simd_array/partition_supply.tcl``
now reads the top's grid and takes each via with M5 as its bottom layer
inside a copy of the partition, in the partition's frame. The six copies
of the north row share one set (154 VDD and 140 VSS points), the two of
the south row another (140 and 154), and the 1 GHz grid gives the same
sets. The partition's configuration includes the north row's table, whose
drop is the larger at both grades.

Results
-------

Each run is the ``ir`` check alone; the partition runs that give the top
its power add ``power`` and ``lvs``, because the top takes a partition's
power only from a run that read the partition's GDS. Run folders are under
``build/signoff``.

.. list-table::
   :header-rows: 1

   * - run
     - before, VDD / VSS (%)
     - now, VDD / VSS (%)
     - folder
   * - lane_pair, north row
     - 0.28 / 0.30
     - 0.789 / 0.857
     - ``lane_pair_north_lvs``
   * - lane_pair, south row
     -
     - 0.785 / 0.825
     - ``lane_pair_south``
   * - simd_array (release 1.0.3)
     - 1.13 / 1.18
     - 1.385 / 1.760
     - ``simd_array_ir``
   * - lane_pair_1ghz, north row
     - 0.334 (worst rail)
     - 0.875 / 0.952
     - ``lane_pair_1ghz_north_lvs``
   * - lane_pair_1ghz, south row
     -
     - 0.871 / 0.916
     - ``lane_pair_1ghz_south``
   * - simd_array_1ghz (release 1.2)
     - 1.303 (worst rail)
     - 1.528 / 1.943
     - ``simd_array_1ghz_ir``

The partition peaks at the SRAMs' supply pins (6.0 mV on VSS at
``u_lane_odd.g_bank[1].u_bank.u_ram``, 6.66 mV at 1 GHz), where each
SRAM's 3 mW runs along the 0.12 um straps to stacks 10.8 um apart. The top
peaks at the partitions' nodes, VSS at u_part5 in the north-west corner
(12.3 mV at 900 MHz, 13.6 mV at 1 GHz). The map has ten fewer VSS bumps
than VDD bumps, because the VSS grid has one row fewer inside the L (its
rows stand at 50 to 200 um, VDD's at 25 to 225 um), and u_part5 has three
VSS bumps over it against four of VDD and two more VDD bumps at its lower
edge. ``scripts/ir_split.py``
on the 900 MHz runs::

    FIGURE lane_pair_ir_drop_pct 0.857
    FIGURE simd_array_ir_drop_pct 1.760
    FIGURE total_ir_drop_pct 2.618
    FAIL ir-split: lane_pair drop 0.857% over its share 0.6%

and on the 1 GHz runs::

    FIGURE lane_pair_ir_drop_pct 0.952
    FIGURE simd_array_ir_drop_pct 1.943
    FIGURE total_ir_drop_pct 2.894
    FAIL ir-split: lane_pair drop 0.952% over its share 0.6%

Both tops stay within their 2.4% share, so the map needs no mend for the
top. The sum of the worst rails is 2.62% at 900 MHz and 2.89% at 1 GHz,
within the 3%, but at 1 GHz with little room.

What failed or was not checked
------------------------------

The first top run gave 0.53% and 0.45% at 4.5 mW, because the partition
runs before it had only ``power`` and ``ir``, which do not read the GDS,
and without a partition run on that GDS the check puts no power on the
partitions. The figures above come from runs after a partition run with
``lvs``.

The partition is over its 0.6% share at both grades, and
``signoff/pending`` lists it. Mending it needs more stacks or wider straps
over the SRAM columns, which changes both levels' grids and was not tried.
The sum of the two levels stays within the 3%, but is a bound only as far
as the top's model allows: it holds all pins of a partition at the voltage
of one node, so the spread between the landing points of one copy is in
neither figure. No whole sign-off was run, and the tables of
``doc/integration.rst`` that ``make integration-tables`` writes still hold
the last sign-off's figures.

The M8 pitch
------------

The partition's drop peaks at the SRAMs' supply pins, where the current
runs along the 0.12 um M5 straps to the nearest stack. With straps fed as
ideal everywhere the partition read 0.30% (0.334% at 1 GHz), so about
0.56% of the 0.86% came from the strap segments between stacks (0.62% of
0.95% at 1 GHz). That part scales with the square of the stack spacing, so
the spacing had to fall below about 7 um for the 1 GHz grade. The pin
edges of the two rows lie at y = 127.44 um and 116.664 um, and a strap
centre must keep 1.3 um from both. Between 5.4 and 6.8 um no pitch meets
that, and 6.84 to 7.02 um would leave the 1 GHz grade at an estimated
0.58 to 0.60%. Halving the pitch to 5.4 um keeps the offset of 4.6 um,
puts a strap every 2.7 um with the two nets alternating, and leaves every
centre at least 1.336 um from a pin edge. It was estimated at 0.44% and
0.49%.

The first trial kept four cut rows a stack. At global route it raised the
horizontal overflow over the partitions from 258 to 470 (the stacks' M6
pads cross four or five M6 tracks), the whole overflow from 3,168 to
3,361, and the setup WNS went from -38.0 to -63.8 ps, so it was stopped
there. With two cut rows the stacks are twice as many with about the same
number of V5 cuts (13,290 against 13,774), and the landing points are the
same. The partition supply tables now hold 294 points of each net in
either row, in both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - 10.8 um, 4 rows (before)
     - 5.4 um, 4 rows
     - 5.4 um, 2 rows
   * - 900 MHz, global route overflow
     - 3,168
     - 3,361
     - 3,075
   * - of which horizontal over the partitions
     - 258
     - 470
     - 322
   * - of which vertical over the partitions
     - 757
     - 639
     - 601
   * - 900 MHz, setup WNS / TNS at global route (ps)
     - -38.0 / -74.5
     - -63.8 / -109.2
     - -33.5 / -82.2
   * - 900 MHz, routed: setup WNS, hold WNS (ps), router violations
     - +32.3, +10.1, 0
     -
     - +25.7, +10.1, 0
   * - 900 MHz, routed cells / cell area (um2)
     - 27,952 / 4,340.3
     -
     - 28,118 / 4,386.6
   * - 1 GHz, global route overflow (horizontal over the partitions)
     - 2,610 (250)
     -
     - 2,456 (261)
   * - 1 GHz, setup WNS / TNS at global route (ps)
     - -143.3 / -2,687.8
     -
     - -178.9 / -4,788.1
   * - 1 GHz, routed: setup WNS, hold WNS (ps), router violations
     - -22.2, +10.3, 0
     -
     - +4.7, +10.3, 0
   * - 1 GHz, routed cells / cell area (um2)
     - 28,081 / 4,291.0
     -
     - 29,683 / 4,502.0

Both partitions now meet their share (run folders under
``build/signoff``):

.. list-table::
   :header-rows: 1

   * - run
     - 10.8 um, VDD / VSS (%)
     - 5.4 um, VDD / VSS (%)
     - folder
   * - lane_pair, north row
     - 0.789 / 0.857
     - 0.464 / 0.473
     - ``lane_pair_north_lvs``
   * - lane_pair_1ghz, north row
     - 0.875 / 0.952
     - 0.514 / 0.525
     - ``lane_pair_1ghz_north_lvs``

The peaks stay at the same SRAMs, 3.31 mV on VSS at
``u_lane_odd.g_bank[1].u_bank.u_ram`` (3.67 mV at 1 GHz). The rows
``lane_pair:ir`` and ``lane_pair_1ghz:ir`` are taken out of
``signoff/pending``, since the check reported nothing failing under them.

What got worse, or was not run
------------------------------

The routed 900 MHz top lost 6.6 ps of setup slack and took 166 more cells,
and its repair on extracted wires needed 34 incremental routes against 14
(the route stage took 941 s against 775 s). At 1 GHz the clock tree came
out other than the reference's (25,305 cells against 25,437, setup -8.1
against -7.0 ps), and the global route read 35.6 ps worse in WNS and
2.1 ns worse in TNS, although its overflow fell. Its repair on extracted
wires then closed setup (+4.7 ps against -22.2 ps) with 1,602 more cells
and 211 um2 more area, in 42 incremental routes against 10. The 1 GHz top
was routed but not taken through the ECO and final stages, and its drop
was not analysed on the new grid. The 900 MHz top on the new grid reads
0.977% on VDD (at u_part6) and 1.434% on VSS (at clkbuf_6_0__f_clk),
against 1.385% and 1.760% before (``simd_array_ir``), so both levels sum
to 1.91% on the worst rails. The south row's partition points were not run, and no whole
sign-off was run.

