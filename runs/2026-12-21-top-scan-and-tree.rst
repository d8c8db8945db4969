Top level: scan order, scan enable and the tree's hold buffers
==============================================================

The clock-tree work (``runs/2026-12-21-top-clock-tree.rst``) found that
most of the top's hold buffers sit on shift paths: the chains were stitched
by location, so almost every link joined two flops behind different clock
gates, and the skew between two branches of the tree, with the derate on
the unshared part, left each such link short of hold. Balancing the
branches against each other cut only about 600 of them. The layout that
closed this is the one of ``05e4854``.

Runs
----

All were built from floorplan to the final GDS with the partition of
``7c7e729`` (unchanged) and timed by ``signoff run --only
slack,clocks,electrical``; the boundary skew is ``make port-skew`` on that
run. Each row but the first is the files of ``09ea54d`` with the settings
named, built in scratch folders.

.. list-table::
   :header-rows: 1

   * - layout
     - hold buffers, tree + route
     - top cells placed
     - sign-off setup / hold (ps)
     - sign-off clocks, electrical
     - boundary skew, hops / stations (ps)
   * - ``c057e04``: chains by location, gate balance only
     - 4,660 + 3,041
     - 31,563
     - +32.8 / +10.0
     - pass, pass
     - -27.9 / 76.1 (over 50)
   * - chains by clock net, scan_en on the op link's 444 ps
     - not counted (stopped at the ECO)
     - 28,652 at route
     - flow -30.9 at route
     - not run
     - not run
   * - chains by clock net, scan_en over the whole cycle
     - 1,074 + 2,302
     - 27,382
     - +18.7 / +10.0
     - port skew 65.6 over 55.6, 18 slew misses
     - 40.6 / -73.1 (over 50)
   * - chains by location, scan_en over the whole cycle
     - 4,125 + 3,391
     - 31,018
     - +18.8 / +8.3
     - port skew 57.2 over 55.6, pass
     - -21.6 / -67.8 (over 50)
   * - chains by location, ends by their ports
     - not counted
     - not counted
     - not run
     - ECO left 82 router markers
     - not run
   * - chains by clock net, ends by their ports (``05e4854``)
     - 730 + 1,424
     - 26,765
     - +21.0 / +9.7
     - pass, pass
     - -10.3 / 23.4

What each run showed
--------------------

With the chains by clock net and ``scan_en`` on the op link's budget, the
tree builder spent its skew on the ``scan_en`` tree, which the flow timed
at 444 ps although sign-off holds ``scan_en`` constant in both modes. The
tree stage missed those paths by 45 to 130 ps and the route stage ended
at -30.9 ps on scan outputs of far partitions, whose clocks the balance had
delayed. The layout now gives ``scan_en`` the whole core cycle
(``read_top_sdc`` in ``flow/simd_array/constraints.tcl``).

Sign-off's port-skew item then failed on one register each time, the last
flop of chain 72 (``u_iq_east.out_wdata``), which drives ``scan_out[72]``
and was left at the far end of the east band, 57 to 66 ps after the mean
of the port registers. Each top chain now ends on the flop nearest its
scan output port.

Delay cells from hold repair drove long wires in the clock-net layout
without the port rule (18 slew misses, up to 721 ps). The ECO stage now
puts a buffer beside a delay cell that misses, since the cell has one
drive only; on that layout the extra routing of 154 nets left 309 router
markers, and on the final layout it had nothing to do.

Result
------

On the final layout the top has 2,154 hold buffers against 7,701 on the
layout of ``c057e04``, 26,765 placed cells against 31,563, setup +21.0 ps
and hold +9.7 ps at sign-off, and the boundary skew within the
specification's 50 ps. The scan shift simulation passed all 74 chains on
it. The array as placed is 8 x 23,679 + 26,765 = 216,197 cells.

Not run on the scratch layouts: drc, lvs, power, drop and the gate-level
bench. The recorded sign-off of the release commit covers them.
