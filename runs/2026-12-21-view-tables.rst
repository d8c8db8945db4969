Top views: input setup and hold tables from the timer
=====================================================

The check of the top's Liberty views against flat timing (``make
handoff-liberty``) had failed since release 1.0 on ``axi_rvalid``'s setup
(3 of 48 slacks, 7.1 to 9.2 ps apart at release 1.0.2). These runs were made
on the working build of release 1.0.2's layout (``a89b409``; the layout is
the same file as the release's), at ``c431317`` unless said otherwise.

The model writer against the timer
----------------------------------

A session like the views' own (``flow/simd_array/views.tcl``: the final
database, sign-off's extraction, the constraints without their driving
cell, the partition's view of the corner) timed every input port again
without clock uncertainty, launched at time 0 of each clock and captured by
that clock's registers, and compared the timer's setup figure (period less
the worst slack) and hold figure (negative worst slack) with the first
value of each of the model's tables (slews of 0). Slow corner:

- 1,402 tables, rise and fall, setup and hold. 1,368 agree within 0.05 ps.
- 32 are higher in the model: ``axi_rvalid`` setup +8.80 (rise) and +12.64
  (fall); ``axi_wready`` and ``axi_awready`` +8.0 to +10.9; ``ahb_hwdata``
  bits 0, 7, 11 and 13 +2.5 to +4.3 on the rising edge; ``op_valid`` +1.1
  and +1.3; ``ahb_hwdata[13]`` fall and a few ``ahb_haddr``,
  ``ahb_hsize``, ``ahb_htrans``, ``ahb_hready``, ``ahb_hsel``,
  ``ahb_hwrite`` and ``axi_bvalid`` tables +0.07 to +0.74; ``axi_wready``
  hold +0.27.
- ``rst_n``'s two setup tables are 409.9 ps lower in the model: its one
  path is bounded by ``set_max_delay -ignore_clock_latency``, which the
  timer honours and a Liberty setup arc can't carry.

The output arcs, taken from the same session at an external load of 0,
agree with the timer within 1.1 ps once the level above's derating is put
on them (the model holds them underated, as ``doc/handoff.rst`` says).

Over the whole tables the setup figures also depart along the data slew.
The differences do not change along the clock slew. Along the data slew the
timer's setup figure grows faster than the writer's where a long wire runs
from the pin to the first cell: ``scan_in[23]``, whose pin net holds
32.45 fF to a BUFx12f, reads in the timer::

    port slew (ps)             0      40     160    316
    wire delay to buffer (ps)  38.42  40.48  52.18  54.94
    slew at buffer (ps)        115.99 155.99 275.99 431.99

and its writer's table is 15.1 ps under the timer's at 316 ps (slow;
15.2 typical, 15.3 fast). A step into an RC wire reaches its midpoint at
about 0.69 of the Elmore delay and a slow ramp at the whole of it, so the
timer's rise from 38 to 55 ps is the expected one. Hold tables agree with
the timer to 0.33 ps at every slew (``ahb_haddr[6]``).

The same comparison on the partition's views (``flow/lane_pair/views.tcl``
session, slow) found every table within 0.04 ps of the partition's timer.
The partition's views are therefore left as the writer makes them, and the
top's sign-off, which reads them, is unchanged.

The change
----------

``flow/view_constraints.tcl`` (``c431317``), run at the end of each of the
top's view sessions, fills every setup and hold table of every input port
from the timer: for each of the table's clock slews (at the clock's port)
and data slews (at every data input at once), the figures above. ``rst_n``
keeps the writer's. Each session now takes 8 to 12 s, against 4 s
before (``build/simd_array/times.txt``). Slow corner::

    view constraints: 1400 tables of 349 ports filled from the timer, 39602 values moved by more than 0.01 ps
    view constraints: scan_in[23] clk setup fall moved by up to +15.13 ps
    view constraints: scan_in[23] clk setup rise moved by up to +15.13 ps
    view constraints: scan_in[12] clk setup fall moved by up to +12.72 ps
    view constraints: scan_in[12] clk setup rise moved by up to +12.72 ps
    view constraints: axi_rvalid clk setup fall moved by up to -12.64 ps
    ...
    view constraints: rst_n keeps the model writer's tables

The check itself was widened in the same commit, so that the slew
dimension is tried: each input port is timed at a slew of 0 and of 160 ps
at its pin on both sides, and ``scan_in[23]`` joins the sampled ports. That
is 84 slacks instead of 48.

Results
-------

``make handoff`` on the working build at ``c431317``, 92 s::

    PASS handoff: 18 files in build/handoff
    PASS abstract lane_pair: pins equal to the design's and on the outline's edge, obstructions cover the die
    PASS abstract simd_array: pins equal to the design's and on the notch's edge, obstructions cover the die
    PASS liberty arcs: 84 slacks within 5 ps of flat timing, the largest difference 0.53 ps
    flat func: pass
    flat shift: pass

``axi_rvalid``'s setup slacks through the views, against flat timing (ps)::

    corner   slew  flat     view     difference
    slow     0     1023.75  1023.36  -0.39
    typical  0     1066.74  1066.46  -0.28
    fast     0     1084.73  1084.29  -0.44
    slow     160   999.21   998.68   -0.53

The new ``make handoff-liberty-writer`` writes the three views again with
the writer's tables left as they are (``VIEW_TABLES=writer``) and runs the
check on them, which must fail. It did, on 9 of 84 slacks::

    FAIL liberty arcs: axi_rvalid slow max 0 view 1014.56 ps, flat 1023.75 ps, -9.19 ps apart
    FAIL liberty arcs: axi_rvalid typical max 0 view 1059.62 ps, flat 1066.74 ps, -7.12 ps apart
    FAIL liberty arcs: axi_rvalid fast max 0 view 1076.67 ps, flat 1084.73 ps, -8.06 ps apart
    FAIL liberty arcs: axi_rvalid slow max 160 view 986.06 ps, flat 999.21 ps, -13.15 ps apart
    FAIL liberty arcs: axi_rvalid typical max 160 view 1031.87 ps, flat 1041.40 ps, -9.53 ps apart
    FAIL liberty arcs: axi_rvalid fast max 160 view 1052.88 ps, flat 1060.92 ps, -8.04 ps apart
    FAIL liberty arcs: scan_in[23] slow max 160 view 1152.61 ps, flat 1138.61 ps, +14.00 ps apart
    FAIL liberty arcs: scan_in[23] typical max 160 view 1126.50 ps, flat 1112.87 ps, +13.63 ps apart
    FAIL liberty arcs: scan_in[23] fast max 160 view 1111.92 ps, flat 1098.37 ps, +13.55 ps apart
    FAIL liberty arcs: 9 of 84 slacks off by more than 5 ps or not timed

The ``scan_in[23]`` rows are on the unsafe side: the views of releases 1.0
to 1.0.2 gave that port up to 14 ps more setup slack than flat timing at a
160 ps slew. ``make handoff-liberty-bad`` (``op_valid``'s slow tables scaled
by 1.5) still fails, on 4 of 84, and ``make handoff-side-arcs`` still prints
+8.75 and +12.71 ps as built and 0.00 with the side arcs off, since it reads
the writer's own model.

At ``4fb79f7`` the check and the probe take the clocks, uncertainty and
derating from ``constraints/simd_array.sdc`` instead of their own figures;
the flat side's slacks came out byte for byte the same, and the check again
passed on 84 slacks within 0.53 ps.

The reader of ``flow/view_constraints.tcl`` stops on any setup or hold
arc of an input whose tables it does not read, so that no arc keeps the
writer's figures unseen. Seen on a copy of the slow view with an
``index_1`` put into ``axi_rvalid``'s first setup table::

    refused: view constraints: the setup arc of axi_rvalid to clk has a table in a form not read here

``tests/flow/view_constraints_test.tcl`` (``make test-flow``, part of
``make ci`` since ``39dbc6b``) holds six such cases on small Liberty texts.
Its first run failed on one: a table whose second row is longer than the
template was read, because only the first row's length was compared::

    FAIL view constraints reader: a table of the wrong size: 2 tables, not refused (...)

The reader now compares every row (``39dbc6b``), the six cases pass, and
the top's three views rebuilt with it are the same files as before.

What was not done
-----------------

- The check samples nine ports at two data slews and the clocks at a slew
  of 0. The tables' other points are compared with the writer's in the
  view log, not with flat timing.
- The tables set every data input to the table's slew at once. ``make
  handoff-slew-coupling`` (``scripts/view_slew_coupling.tcl``, on the
  working build at ``f471eaa``) times each input at 316 ps alone, the
  others at 0, against all at 316 ps, at the slow corner::

      slew coupling: at 316 ps, a port alone against all inputs together: largest slack difference +0.73 ps (ahb_haddr[7] hclk setup rise)

  So a port's figure depends a little on its neighbours' slews, which a
  table can't hold; at the largest difference the views take the
  cautious side.
- The outputs' arcs are the writer's, within 1.1 ps of the timer; no
  output's table was filled from the timer.
