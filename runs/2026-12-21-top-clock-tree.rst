Top level: clock tree balance and the boundary skew limit
=========================================================

The top grew from 15,764 synthesized cells to 31,354 in the final layout of
``1e1c134``, and 7,979 of those were hold buffers: 4,392 from the repair
after the clock tree and 3,587 from the repairs on global routes and
extracted wires. ``make port-skew`` read -77.3 ps at the stations and
-19.1 ps on the neighbor hops against the partitions' registers, with no
limit to judge them by.

What the tree builder does with the partition
---------------------------------------------

The tree builder does read the partition's insertion delay. It takes the
rise table of ``max_clock_tree_path`` from the slow view alone: a trial copy
of ``lane_pair_ss.lib`` with 100 ps added to that arc put the top's
registers 100 ps later against the partition pins, while the same change to
the fast view, or a fall table equal to the rise table, left the tree
unchanged. Both views are read, each at its own corner
(``read_top_corners``), and the fast view holds fast values (137 ps of
insertion against 233 ps at SS, clock-to-output 182 against 323 ps on
``red_valid``), because each view is written in a session with its corner
alone.

What the builder does not get right is the time behind the clock gates.
On the tree of ``1e1c134``, with placement estimates and clock wires on M5
at the slow corner:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - median arrival (ps)
   * - partitions' registers (pin plus insertion)
     - 8 partitions
     - 427 to 467
   * - top registers without a clock gate
     - 410
     - 462
   * - top registers behind a clock gate
     - 5,013
     - 498

The partitions' registers came out level with the top's ungated registers,
and the gated ones, most of the top with the stations' data registers, 35 ps
later. The -77.3 ps at the stations, though, was read against the scatter
stations' clock gate, whose enable is ``io_rvalid``. A gate's clock pin
lies ahead of its registers by design and the gating check times that
enable, so the gate is no register of the boundary. Without it the final
layout reads 54.0 ps at the stations and -19.1 ps on the hops.

Where the hold buffers go
-------------------------

Before the repair on the tree of ``1e1c134``, 4,022 endpoints had less than
the 10 ps hold margin:

.. list-table::
   :header-rows: 1

   * - endpoint
     - count
     - total shortfall against the margin (ns)
   * - scan input from a register (``SI``)
     - 2,877
     - 25.8
   * - data input from a register
     - 747
     - 13.3
   * - data input from a port (AXI read data, op link, AHB write data and others)
     - 364
     - 17.3
   * - scan input from a port, scan enable, others
     - 34
     - 0.6

The scan links are most of it. The chains are stitched by location, so
neighbors in a chain are usually clocked through different gates (the
write channel's 16 entries each have their own). A link has about 15 ps of
hold slack when both flops share a leaf, because the clock-to-output of
``SDFHx1`` at FF is about 30 ps. Across two gates, the early and late
derates on the 75 ps of clock path that the flops do not share take another
7 ps, and the gates' own branches differ by up to 15 ps, so nearly every
such link gets a buffer. Balance alone cannot lift them over the margin.

Fix
---

The clock tree stage (``flow/simd_array/cts.tcl``) now balances three
kinds of register groups against the median arrival, where it balanced
gated branches only: each gate's registers at the gate, the ungated
registers of each leaf on a delay buffer of their own, and each partition's
registers (pin arrival plus the view's insertion at the pin's slew) at its
clock pin. A partition is held within 15 ps of the stations and nodes on
its bus ports, a gate or a leaf within 30 ps of the median. A delay buffer
goes where the load's driver stands and is legalized before the next
reading, because one put on a partition pin landed far from it and made
that partition 41 ps late. The buffers are then kept from later repairs.

``scripts/port_skew.tcl`` now leaves clock gates out and holds both
figures to the specification's 50 ps. ``make port-skew-bad`` shows it
failing on the fast view read in place of the slow one (station path
131.7 ps over the limit).

Runs
----

Both layouts start from the same placement (``make top-place`` gives the
same figures with 2 and 4 threads). The run with this change is
``make top-final`` at ``aaa9731``. Its slew ECO stopped twice, so the GDS
was streamed from the routed database without it:

* The committed ``eco.tcl`` stopped on ``eco: pin ahb_hreadyout not found``.
  An output port was among the slew violators, and the script looks them up
  as instance pins only.
* A copy that also takes ports sized 28 cells up and routed 124 nets again,
  but the router left 6 shorts near x = 152.5 um, y = 118 to 123 um, in
  the spine where three inverters had been sized, and a second
  ``detailed_route`` call left the same 6.

Sign-off ran with ``--only slack,clocks,electrical -j 4`` into
``build/signoff/simd_array_clock`` and with ``--only power`` into
``build/signoff/simd_array_clock_power``:

::

    PASS  slack        36 of 36 items passed, 151 s
    PASS  clocks       16 of 16 items passed, 257 s
    FAIL  electrical   11 of 13 items passed, 151 s
            fail slew/func/SS: 42 pins over; worst _18146_/A 0.4138 ns (at most 0.32), hold19122/A 0.399 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - ``1e1c134`` (sign-off)
     - this change (no slew ECO)
   * - cells in the final layout
     - 31,354
     - 31,489
   * - top cell area (flow's figure)
     - 4,431 um2
     - 4,460 um2
   * - SLVT share of the top's cells
     - 5.0%
     - 6.7%
   * - hold buffers after the clock tree
     - 4,392
     - 4,482
   * - hold buffers in the final layout
     - 7,979
     - 7,370
   * - delay buffers in the clock tree
     - 27 (gates)
     - 82 (10 partitions, 27 gates, 45 leaves)
   * - power (TT, ``test=workload``)
     - 259.0 mW (top's own cells 4.5 mW)
     - 259.2 mW (top's own cells 4.8 mW)
   * - setup, slow corner
     - +0.8 ps
     - +20.2 ps
   * - hold, fast corner
     - +8.9 ps
     - +9.3 ps
   * - clock skew, port skew (sign-off)
     - 58.2 ps, 17.3 ps
     - 38.2 ps, 13.4 ps
   * - clock latency (mean, SS)
     - 434.7 ps
     - 444.3 ps
   * - boundary skew, stations (``make port-skew``)
     - -77.3 ps (with the gate), 54.0 ps (without)
     - -41.2 ps
   * - boundary skew, neighbor hops
     - -19.1 ps
     - 30.5 ps
   * - pins over the slew limit (SS)
     - 0
     - 42 (no slew ECO)

The figures of ``1e1c134`` are those of its recorded sign-off run and final
layout. Its boundary skew without the gate is the new ``port_skew.tcl`` on
that run's parasitics and DEF, and at 54.0 ps it is over the limit. The power figures rest on the SRAM's
typical-only model and are estimates.

The balance took 609 hold buffers off the final layout and 20 ps of clock
skew off the sign-off figure, and the station paths now pass the limit,
but it cost 135 cells and 1.7 points of SLVT. The partitions' registers lie
463 to 506 ps after routing, where the tree stage read 459 to 484 ps, so
the hops spread wider than planned (30.5 ps between P3 and P4).

Chains by clock gate (trial)
----------------------------

A trial copy of ``flow/scan_stitch.tcl`` ordered each chain's flops by
their clock net (the gate's output before the tree) and took the groups by
their mean y, keeping the chains' bands and lengths. It ran with this clock
tree stage and the committed routing stage, into a scratch folder:

.. list-table::
   :header-rows: 1

   * - figure
     - stitched by location (this change)
     - stitched by clock gate (trial)
   * - cells after placement
     - 22,451
     - 22,400
   * - hold buffers after the clock tree
     - 4,482
     - 824
   * - hold buffers after routing
     - 7,370
     - 2,072
   * - cells after routing
     - 31,489
     - 26,762
   * - top cell area after routing
     - 4,460 um2
     - 4,239 um2
   * - setup and hold after routing (flow's figures)
     - +21.7 ps, +10.2 ps
     - +21.8 ps, +10.1 ps
   * - router violations
     - 0
     - 0

The trial's chains were not checked by the scan shift simulation, and its
layout got no slew ECO and no sign-off run. The change is in a file that
both levels share, so it is not in this branch.

Not done
--------

The slew ECO was not completed on this layout (see above), so electrical
fails here, and the drc, power grid, routing and gate-level checks were not
run. Flat timing across both levels was not run. Only one placement was
tried, so how much of the difference in the hops comes from the balance
and how much from routing is unknown.

Later
-----

The chains by clock net went into the flow, with the chains' ends moved
to their ports and ``scan_en`` timed over the whole cycle in the layout;
``runs/2026-12-21-top-scan-and-tree.rst`` has those runs and the release
figures. On the release layout the balance step added 25 delay buffers:
10 ahead of partitions, 12 ahead of clock gates and 3 ahead of leaves.
