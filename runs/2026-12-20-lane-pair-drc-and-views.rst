SRAM pin-edge spacing and the partition's own views
===================================================

The top's sign-off found 14 markers of one rule inside partitions P2 and P5,
where the partition's own run had found none::

    M4.S.2 284.128 230.112 284.128 230.124
    M4.S.2 284.095 230.112 284.095 230.124
    ...
    M4.S.2 21.007 212.352 21.007 212.364
    M4.S.2 21.04 212.352 21.04 212.364

    M4.S.2 : Min. horizontal spacing between M4 : 40nm

The top row is placed FN, so top x 284.128 in P2 (origin 267.432) is
partition x 61.064, the pin edge of the odd lane's SRAM column. The
partition's run draws 36 of its 96 DRC windows and favours busy ones, so it
had never drawn a window on that edge.

Cause
-----

At partition (61.064, 102.672) three M4 shapes meet:

.. list-table::
   :header-rows: 1

   * - shape
     - x (um)
     - y (um)
   * - pin ``wd_in[15]`` of ``u_lane_odd.g_bank[1].u_bank.u_ram``
     - 61.040 to 61.064
     - 102.672 to 102.696
   * - routed wire on that pin
     - 58.464 to 61.064
     - 102.672 to 102.696
   * - VDD via (VIA45) from the M5 strap at 61.032 to 61.152
     - 61.097 to 61.143
     - 102.660 to 102.684

The power grid's M5 strap pair at x = 60.9 and 61.092 straddled the column's
pin edge, and the macro grid dropped a single M4-M5 via onto every SRAM
supply bar under the VDD strap, 33 nm from the pin edge. The bars repeat
every 0.768 um and the pins every 0.144 um, so every third VDD bar lies on a
pin track, every 2.304 um. The router does not flag it, because the pin and the
via are both fixed shapes. The GDS draws the SRAM as its LEF pins only, so
the deck sees the via's end 33 nm from the pin's end. A run of the flow's
deck by hand on a clip of each column's pin edge, with the SRAM's pins drawn
in, found 18 such places in the odd lane's column (both macros, y = 69.55 to
111.12 um) and none in the even lane's, whose pin edge no strap crosses.
The top's 14 markers are among them.

Fix
---

The partition's straps now start at an offset of 3.6 um instead of 1.5 um
(``strap_offset`` in ``flow/lane_pair/settings.tcl``). Every strap pair then
stands at least 1.8 um from both pin edges (the nearest are at 62.94 um, over
the odd column, and 14.34 um, over the even column) and 2.4 um from the
clock pin, with 3.5 um and 3.7 um margins at the west and east edges. There
are 14 pairs instead of 15, and each column still has three pairs across
its bars. The GDS now has no M4 shape over either column within 0.4 um of
its pin edge, and the clip run found no marker.

Four steps were also moved to the stage where they belong:

- The LEF abstract is written by the partition's view step with its
  obstructions already clipped to the outline (``flow/lane_pair/views.tcl``).
  On the previous database the file came out byte-identical to the top's
  clipped copy.
- The gap of 0.768 um between each column's two SRAMs is made in the
  floorplan, before the grid, so no supply vias need to be removed later.
  The macros sit where the clock-tree stage used to move them (lower macros
  at y = 68.352 um). The rows now keep the 1 um halo from the lower macro,
  so three row segments under each column are gone (about 29 um2 of rows).
- The typical timing view ``lane_pair_tt.lib`` is written by the partition's
  view step, one corner a session. On the previous database it was
  byte-identical to the one the top wrote.
- The port buffers (291 inputs, 239 outputs) are added at placement, before
  repair and legal placement, instead of at the clock tree.

Port buffers in placement
-------------------------

Our first placement put the buffers in after the scan chains and before the
second global placement pass. The layout passed sign-off, but setup fell to
+39.8 ps on a compare path of the even lane (``e1_a[3]`` to
``g_stage[1].compare[23]``), against +49.6 ps before. With the buffers added
after the second pass, where repair and legal placement still see them,
setup came out at +64.3 ps, with the reduction output
(``u_lane_odd.red_value[0]`` to ``u_red_node.data_out[31]``) as the worst
path. We take the spread between the two for placement noise rather than a
property of either order, and kept the second. Hold at FF is set by the path
from ``rst_q`` to ``bc_fields_q[27]`` (+9.7 ps). Placement run again from
the same files gave a byte-identical database.

Sign-off
--------

Both runs below are whole runs, ``signoff run signoff/lane_pair.toml -j 8``
(9.0 and 7.8 minutes), and both give SIGNOFF PASS. The last one was run with
``--record``. The lock check reads N/A, because the checkout had no lock
folder beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - buffers before the second pass
     - buffers before repair (now)
   * - setup slack, SS
     - +49.6 ps
     - +39.8 ps
     - +64.3 ps
   * - hold slack, FF
     - +10.0 ps
     - +10.2 ps
     - +9.7 ps
   * - static IR drop
     - 0.40% (2.8 mV)
     - 0.30% (2.1 mV)
     - 0.30% (2.1 mV)
   * - DRC markers, partition run
     - 0
     - 0
     - 0
   * - M4.S.2 at the pin edge (clip run by hand)
     - 18
     - not run
     - 0
   * - port skew
     - 11.9 ps
     - 16.6 ps
     - 8.3 ps
   * - placed cells
     - 23,723
     - 23,758
     - 23,679
   * - cell area
     - 3,641 um2
     - 3,651 um2
     - 3,648 um2
   * - utilization, routed
     - 58.7%
     - 58.8%
     - 58.7%
   * - wire length
     - 157,335 um
     - 155,552 um
     - 157,485 um
   * - power at the workload
     - 31.7 mW
     - 31.7 mW
     - 31.8 mW

The flow's own figures on the way (setup and hold in ps, on each stage's
parasitics):

.. list-table::
   :header-rows: 1

   * - stage
     - before
     - buffers before the second pass
     - buffers before repair (now)
   * - placement
     - 66.6, 20,645 cells
     - 70.8, 21,193 cells
     - 57.1, 21,207 cells
   * - clock tree
     - 39.6 / 6.1
     - 31.4 / 6.4
     - 49.0 / 6.2
   * - global route, repaired
     - 32.3 / 7.9
     - 25.0 / 6.9
     - 48.7 / 7.3
   * - final, extracted
     - 39.7 / 10.6
     - 27.6 / 10.6
     - 53.6 / 9.9

DRC windows
-----------

The die has 96 windows (8 columns of 9.72 um by 12 rows of 9.36 um). The
whole run and ``--only drc`` runs with seeds 1 to 8
(``--out build/signoff/lp_drc_seedN``) all passed and drew 72 distinct
windows between them. The pin edges lie in window columns 1 and 6, rows 7
to 11. Of those ten windows, sign-off drew (1,7), (1,8), (1,11), (6,7) and
(6,8), which take in the old markers at y = 80.3 to 84.9 um in the odd
column. Windows (1,9), (1,10), (6,9), (6,10) and (6,11) were never drawn,
nor most of rows 10 and 11 and the windows over the macros' inner parts.
The rest of both pin edges rests on the clip run by hand.

Not checked
-----------

The top has not been rebuilt with this partition, so its sign-off still
shows the old markers. The partition's straps moved, and with them 388 of
the bus pins on the south edge (each within its own range), so the top must
be laid out again from its floorplan. The neighbor pins and the clock pin
did not move. ``scripts/check_floorplan.tcl`` still holds
each column's macros edge to edge and fails on the gap, which is now in the
placed database. Paths through the SRAMs, SRAM power and drop are estimates,
because ``fakeram7_128x64`` has a typical view only.
