Top level: static drop at the partitions' supply nodes
======================================================

The top's sign-off at ``db02793`` measured 7.25% of static drop on VDD and
7.96% on VSS, against the top's share of 2.4%. Both peaks sat on a
partition's own node (u_part6 at 0.649 V on VDD, u_part5 at 55.7 mV on VSS),
and every other node of the top stayed within 2.14% (VDD) and 2.50% (VSS).
We reproduced the analysis on the routed database with small OpenROAD
sessions outside the repository (same resistances, same bump points, the
sign-off's instance power and 31.72 mW for each partition from its own
sign-off run). The reproduction gave 7.25% and 7.96% exactly.

How the analysis feeds a partition
----------------------------------

The solver gives a hardened block one current node and ties it, through
1 mOhm each, to one node at the centre of every rectangle of the block's
supply pin. For ``lane_pair`` these rectangles are 15 M5 straps per net
that run the full height of the partition, plus 252 tiny M1 and M2 stubs
per net at the rail ends. So the whole 45 mA of a partition enters the
grid at the midpoints of its straps, at half height, and nowhere else.
The netlist that ``write_pg_spice`` dumps shows it::

    R73811 ITermNode_M1_43812_60504 Node_M5_6012_60504 R=1.000000e-03
    R73812 ITermNode_M1_43812_60504 Node_M5_11412_60504 R=1.000000e-03
    ...   (15 links, one per M5 strap of u_part6, all at y = 60.504 um)

From each midpoint the current runs along the 0.12 um strap (3.86 ohm/um)
to the nearest stacks of its net, where an M8 strap of that net crosses,
and up stacks of four cuts (about 7 ohm each) into the mesh. The midline of
the bottom row (y = 60.504 um) lies 3.5 and 7.3 um from the VDD stacks,
which alone is 0.6 ohm for the 15 straps, or about 28 mV. The midline of
the top row lies 0.8 um from a VDD stack but 4.6 and 6.2 um from the VSS
stacks, which is why VDD peaks in the bottom row and VSS in the top row.
The stubs carry nothing that matters: with them removed the figures do not
move. The drop at the partitions also overloaded the mesh around them, and
that is where the top's own 2.50% came from.

Experiments
-----------

Each row is one analysis on the routed top with the change named, both
nets at the partition nodes, and the worst other node of the top.

.. list-table::
   :header-rows: 1

   * - change
     - VDD at partitions (%)
     - VSS at partitions (%)
     - rest of the top, VDD / VSS (%)
   * - none (reproduction of the sign-off run)
     - 7.25
     - 7.96
     - 2.14 / 2.50
   * - M1 and M2 stubs removed from the abstract
     - 7.25
     - not run
     - 2.14 / not run
   * - grid rebuilt, stacks of 2 cuts
     - 8.23
     - 8.89
     - 2.05 / 2.42
   * - grid rebuilt, stacks of 13 cuts (the whole width of an M8 strap)
     - 6.21
     - 7.02
     - 2.16 / 2.56
   * - 13 cuts, M8 at a pitch of 10.258 um (123.096 / 12) with each VDD and VSS pair 1.49 um apart across both rows' midlines
     - 3.23
     - 3.98
     - 1.98 / 2.28
   * - abstract straps as 5 pin rectangles each
     - 1.77
     - 1.96
     - 1.30 / 1.40
   * - abstract straps as 10 pin rectangles each
     - 1.38
     - 1.35
     - 1.15 / 1.41
   * - abstract straps as 20 pin rectangles each
     - 1.04
     - 1.15
     - 1.19 / 1.33

The top's grid cannot reach the share on its own. A horizontal M8 strap
serves one net, so VDD and VSS can't both have a stack at the midpoint of
their straps, and the 0.12 um strap between a midpoint and a stack costs as
much as the stack itself. Even with the mesh aligned to both rows and every
stack at its largest, the peak stays at 4%.

Fix
---

The partition's abstract must give each M5 supply strap as a row of pin
rectangles of about 5.6 um (20 per strap of 112.3 um) instead of one
rectangle over the full height. The metal is the same. The analysis then
draws the current along the whole strap, as the cells do, and each part
reaches the stacks above it. The M1 and M2 stubs may stay. The top's grid,
bump map and sign-off configuration stay as they are, so M6 and M7 keep
every track they have today. The partition's view step writes the abstract
so since ``d198dc9`` (``flow/lane_pair/views.tcl``), in pieces of about
5.6 um.

Trial
-----

We split the straps of the partition's routed abstract into 20 rectangles
each (a copy in the build folder, standing in for the partition's flow)
and rebuilt the top from the floorplan with ``make top-final``. Placement
and clock tree gave the same figures as before. Global routing saw a few
more gcell edges over the adjusted capacity and none over the full
capacity, and the routed top has no router violations. The routes are not
the same as before, so the repaired timing moved. The sign-off's ir check
on that top (``build/signoff/ir_trial``) reads::

    VDD  Total power 2.58e-01 W  Worstcase IR drop 8.46e-03 V  Percentage drop 1.21 %
    VSS  Total power 2.58e-01 W  Worstcase IR drop 9.47e-03 V  Percentage drop 1.35 %

Both peaks now lie in the spine (a clock buffer at 90.45, 116.37 um), not
at a partition.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``db02793``)
     - trial
   * - VDD drop
     - 7.25% (sign-off run)
     - 1.21% (1.04% at the partitions)
   * - VSS drop
     - 7.96% (sign-off run)
     - 1.35% (1.15% at the partitions)
   * - global route, edges over the adjusted capacity
     - 4,512 (6,087 tracks), none over the full
     - 4,643 (6,228 tracks), none over the full
   * - router violations
     - 0
     - 0
   * - setup WNS / TNS after routing (ps)
     - -39.2 / -358.2
     - +0.1 / 0
   * - hold WNS after routing (ps)
     - 10.8
     - 10.4
   * - cells
     - 30,788
     - 30,662

What failed or was not checked
------------------------------

The first trial run gave 0.75% and 0.72% at 4.5 mW in all, because the
build folder had no sign-off run of the partition, and without it the
check gave each partition no power and still judged the drop. The figures
above come from the second run, with the partition's run in place
(31.72 mW each).

The trial ran only the sign-off's ir check (with the activity and power of
the final netlist), not the whole sign-off, so drc, lvs, macros and timing
were not judged on the trial top. We did not rebuild the top a second time
with the original abstract, so we can't tell how much of the timing change
comes from the split pins and how much from the router. The analysis still
spreads the partition's current evenly along its straps, while the SRAM
columns in the north part draw more of it, and the partition's own 0.40%
covers the drop inside it.
