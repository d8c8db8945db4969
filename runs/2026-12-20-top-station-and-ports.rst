Top level: reduction station, ports on the hub's edge
=====================================================

The top's sign-off at ``db02793`` missed setup by 41.9 ps on the hop from
pair node 0, at the far end of the arm, to quad node 0 at the inner corner
(176 um, 82 ps of clock skew against a 32-bit add), and 28 pins broke the
slew limit, up to 541 ps at the slow corner. The slews sat at the inner
corner: a result register 6 um from its output buffer had been routed
round a loop of about 150 um, because every port but AXI stood on the arm's
south edge and the hub's wires to them crowded the corner.

Changes
-------

* RTL (``7c73354``): a station register after each pair node, placed
  halfway in the channel between P1 and P2 for pair node 0 and beside the
  quad nodes for the others. The reduction takes 6 cycles of its 8, and an
  op sees its result 15 cycles after its handshake. The core clock then has
  5,423 flops, so each of its nine scan chains holds up to 603 (the limit
  went from 600 to 610).
* Ports: all on the hub's east edge, 0.144 um apart on M4 and M6, from the
  corner downwards (clocks, resets, scan enable, op link, result, AHB, scan
  chains, then AXI).
* Station regions 80 um wide instead of 40, which spread the east and west
  stations' wires over more gcells.
* Placement repairs with a slew margin of 20 ps and a load margin of 10 fF.
* The clock tree tries four skew limits instead of two.

Runs
----

Two runs before the last failed at the repair on global routes, and both
taught something:

* With the same margins given to a design repair on the global routes, the
  repair rebuilt the scan enable's tree. The flow times ``scan_en`` at the
  core clock, so setup fell from -142 ps to -488 ps on 2,758 ``SE`` pins,
  timing repair then removed 4,081 buffers and inserted 1,414, and hold
  repair another 855 to 3,717. Incremental global routing stopped with
  demand of 9 to 11 times the tracks at the inner corner. That repair was
  taken out again; the repair on extracted wires keeps its own limits.
* The first of them still had the ports on the arm. Moving them to the hub's
  edge cut the gcell edges over the adjusted capacity from 3,284 to 1,731
  at global route with the old partition views.

The last run used the partition's new views (strap offset, abstract in
pieces, ``d198dc9``).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - note
   * - placement
     - -17.6
     - -253
     - -7.5
     - 22,451 cells
   * - clock tree
     - +29.0
     - 0
     - +10.0
     - skew limit 30 ps kept; top registers 142 ps apart
   * - global route, before repair
     - -18.6
     - -96
     - -11.8
     - 3,028 gcell edges over the adjusted capacity, none over the full
   * - detailed route, after repair on extracted wires
     - +1.7
     - 0
     - +10.0
     - 0 router violations, 31,420 cells, 4,440 um2

The flow's figures count the ``scan_en`` paths at the core clock, which
the sign-off's functional mode holds at 0, so they are a little pessimistic.

Sign-off and the slew ECO
-------------------------

The whole sign-off of that top passed 23 checks and failed on three more:

* ``gatesim``: every gate-level run stopped in its first cycle on the
  lane's bank-ownership assertion. From a random start the partition's
  registered reset may read 0 before any reset has reached it, and the
  assertion then judged random state. No assertion can tell "not yet
  reset" without state of its own, which the RTL should not carry, so the
  check moved into the partition's unit testbench (``30f1000``), where it
  starts once the lanes have seen their reset and is shown failing on a
  forced conflict.
* ``slack``: the AXI read-valid input into the read-beat counter missed
  setup by 17.6 ps at the slow corner, where the flow had read +1.7 ps.
  The repair on extracted wires now keeps 20 ps of setup in hand.
* ``electrical``: 22 pins over the slew limit, up to 428 ps, on station
  flops of the smallest size whose short nets had been routed round the
  congested east station. The flow's repair saw them once every net was
  extracted exactly, but could neither route a buffer in nor size the
  flops, which synthesis bars. A scripted ECO on the routed database
  (``flow/simd_array/eco.tcl``) now sizes up each driver whose net is over
  300 ps at the slow corner, legalizes and routes the touched nets again.

.. list-table::
   :header-rows: 1

   * - figure
     - ``aeabff4`` (sign-off)
     - ``1e1c134`` (sign-off)
   * - setup, slow corner
     - -17.6 ps
     - +0.8 ps
   * - hold, fast corner
     - +9.6 ps
     - +8.9 ps
   * - pins over the slew limit (SS)
     - 22
     - 0 (worst 303 ps)
   * - drop, worst rail
     - 1.18%
     - 1.18%
   * - DRC markers (265 of 1,325 windows)
     - 0
     - 0
   * - gate-level runs
     - 12 of 24 passed (all on the synthesized netlist, none on the final)
     - 24 of 24
   * - verdict
     - FAIL
     - SIGNOFF PASS (29 checks)

The ECO sized 14 cells up (11 station flops to ``SDFHx2``, three buffers)
and routed 25 nets again, with no router violation; 33 pins over 300 ps
before, none after. Three more draws of the drc check's windows on the
final GDS (``--seed`` 2, 3 and 4, ``--only drc``, 265 windows each) found no
marker; how far the draws overlap was not counted.

Not done
--------

The clock tree still spreads the top's registers over 140 to 270 ps from
one placement to the next, and hold repair after global routing added
3,253 buffers in this run. The flow's constraints time ``scan_en`` at the
core clock, which costs repair effort that sign-off never asks for. The
AXI read-valid path passes by 0.8 ps only: the flow reads it about 20 ps
better than sign-off, and the cause of that difference was not traced.
