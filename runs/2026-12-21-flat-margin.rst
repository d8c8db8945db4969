Setup margin for flat timing: the ECO sizes paths under 40 ps
==============================================================

What was seen
-------------

After the input buffers moved into the hub (``c694c0d``,
``runs/2026-12-21-input-buffers.rst``), flat timing across both levels read
+8.6 ps of setup, against the 15 ps aimed at. Its worst path was
``scan_in[60]`` into the scan input of ``u_part7/io_valid_q`` in the func
mode, which the top's sign-off read at +31.6 ps, its own worst. Both runs
count the port budgets from the mean clock arrival at the registers; the
flat run's mean takes in the partitions' registers and lies 23.8 ps later
(515.2 ps against 491.4 ps). A port path therefore needs about 39 ps at the
top to keep 15 ps in flat timing.

A timing session on the sign-off parasitics of ``c694c0d`` (the top with
the partition's views, its own constraints) found 10 endpoints under 40 ps:
the scan input path at +30.9 ps, seven paths from the reduction station
after pair node 0 into the quad node at +35.2 to +39.9 ps, and two scan
outputs at +36.7 and +38.0 ps. Nothing else lay under 40 ps, so a margin
of 40 ps touches few cells.

Change (``a89b409``)
--------------------

The ECO stage on the routed database (``flow/simd_array/eco.tcl``), after
its slew repair, runs the timing repair with a setup margin of 40 ps and
sizes and threshold swaps only (no new cells, no moves). The stage stops if
the repair adds a cell or changes the cell count; the cells it changed join
the ECO's list, whose nets are routed again. On the top of ``c694c0d`` it
found 31 endpoints under the margin and resized 18 cells (13 up, 3 down,
2 to another threshold). The stage's setup rose from +22.5 to +40.1 ps,
hold stayed at +10.2 ps, the router reported 0 markers, and one pin stayed
over the ECO's slew target of 300 ps, as on ``c694c0d`` (the limit is
320 ps, and the electrical check passed).

Results
-------

Working build of ``a89b409`` (the top's ECO, final stage, ``make
top-signoff``, ``make top-flat-timing``, ``make handoff``, ``make
port-skew``), against the working build of ``c694c0d``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``c694c0d``
     - ``a89b409``
   * - top setup, SS (sign-off)
     - +31.6 ps
     - +53.0 ps
   * - top hold, FF (sign-off)
     - +8.5 ps
     - +9.1 ps
   * - clock skew, port skew (sign-off)
     - 32.8, 22.0 ps
     - 32.9, 22.0 ps
   * - boundary skew, neighbor hops and station paths
     - 20.4, 24.9 ps
     - 20.2, 24.9 ps
   * - flat timing, func setup (SS) and hold (FF)
     - +8.6 ps, +9.7 ps
     - +31.9 ps, +9.7 ps
   * - flat timing, ``scan_in[60]`` into ``u_part7/io_valid_q``
     - +8.6 ps
     - +47.1 ps
   * - placed cells, cell area of the top
     - 26,641, 4,232.3 um2
     - 26,641, 4,232.5 um2
   * - wire length
     - 623,393 um
     - 623,703 um

Flat timing's worst setup is now ``axi_rvalid`` into
``u_io.read_beats_open[7]`` at +31.9 ps, then ``slots_used[4]`` at
+39.3 ps. The sign-off run passed every check it ran (29; the ``lock``
check had no copy of the locked limits to compare in that folder, and the
clean-checkout run of release 1.0.2 ran it). The row of
``signoff/pending`` on flat timing's setup margin is removed.

The check of the top's Liberty views still fails on ``axi_rvalid`` alone,
by the same figures (9.19, 7.12 and 8.06 ps); the ECO did not touch that
port's paths, and ``make handoff-side-arcs`` gives the same excess of the
model writer's arc (+8.75 ps rise, +12.71 ps fall).
