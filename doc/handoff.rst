Hand-off views
==============

Chip integration gets two levels: ``simd_array``, the L-shaped top with its
eight ``lane_pair`` partitions merged in, and ``lane_pair`` on its own for
anyone who needs to look inside a partition. ``make signoff`` builds both
levels and runs the sign-off command on them; ``make handoff`` then collects
each level's views in ``build/handoff/LEVEL/``, checks them and writes the
flat timing reports of the top. It builds no layout stage: it takes the
final stages as they stand and adds only the top's timing views and
abstract. It fails when a file is missing or empty or a check fails.
Nothing under ``build/`` is committed.

Each grade hands off its own top, a layout synthesized from the patched
copy of the sources (``build/source/src``, see ``doc/eco.rst``), with the
sign-off run of that top, and its own partition:

.. list-table::
   :header-rows: 1

   * - files
     - 900 MHz grade (``build/handoff/``)
     - 1 GHz grade (``build/handoff/1ghz/``)
   * - ``lane_pair`` layout, netlist, views and abstract
     - ``build/lane_pair``
     - ``build/1ghz/lane_pair``
   * - ``lane_pair`` SPEF and SDC
     - ``build/signoff/lane_pair``
     - ``build/signoff/lane_pair_1ghz``
   * - ``simd_array`` layout, netlist, views and abstract
     - ``build/simd_array``
     - ``build/1ghz/simd_array``
   * - ``simd_array`` SPEF and SDC
     - ``build/signoff/simd_array``
     - ``build/signoff/simd_array_1ghz``
   * - flat timing reports
     - ``make top-flat-timing``
     - ``make GRADE=1ghz top-flat-timing``

The partition is release 1.0.3's at 900 MHz and release 1.2's at 1 GHz, and
each top's GDS holds its grade's partition GDS. Sign-off holds both tops'
outline, ports, pins and pin order to those of release 1.1's final top,
which ``signoff/simd_array_pins.def`` keeps. An integrator of an earlier
release therefore keeps the partition's layout and the wiring to the
notch, and takes every file of the top again.

Run it with the ``THREADS`` that ``make signoff`` used. The layout's stage
keys hold the thread count, so another count would make the stages again,
and the target stops instead and names the count to use.

Files
-----

Each level's folder holds the same set. The SPEF and the SDC are the ones
that sign-off read, so a figure found with them can be set beside the
sign-off reports.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
     - used for
   * - ``LEVEL.gds``
     - final layout; the top's holds the eight partitions' own layouts
     - the GDS stage of each level (``stream.py``)
     - merging into the chip, chip-level DRC and LVS
   * - ``LEVEL.lef``
     - abstract: size, pins and obstructions
     - the slow views session of each level
     - placing and routing the level as a block
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views at the slow, typical and fast corners
     - the views sessions, one corner each
     - timing the level as a block; the typical view also for power and
       clock slew
   * - ``LEVEL.v``
     - final netlist without supply pins; in the top's, ``lane_pair`` is a
       module without a body
     - the final stage
     - simulation, equivalence, flat timing
   * - ``LEVEL.spef``
     - extracted parasitics of the final layout
     - sign-off's extraction
     - flat timing with the netlists
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode's constraints as the timer read them at sign-off's slow
       corner
     - sign-off (``timing/MODE/SS/effective.sdc``)
     - timing the netlists in each mode
   * - ``flat_timing_MODE_CORNER.rpt`` (top only)
     - flat timing of the top with its partitions as netlists
     - ``make top-flat-timing``
     - the timing hand-off; ``runs/`` keeps an excerpt

The kit's extraction rules have one corner, which sign-off uses at the
slow, typical and fast corners alike. ``make handoff`` checks that
sign-off's three SPEF files of a level are the same file and ships one.

The SDC files stand alone, with no ``source``. Their port budgets count
from the clock's mean arrival at the registers, which the timer writes as a
``-reference_pin`` on one register near that mean, so they time the final
netlist and not the abstract. At the fast corner sign-off took another
register of the same arrival. The delays are the same.

The SRAM (``fakeram7_128x64``) has no layout in the kit and stays an empty
box with its pins in both GDS files. Its layout, abstract and timing come
with the memory and are not part of this hand-off.

The top's abstract
------------------

The abstract of ``simd_array`` is 524.88 x 244.08 um, the bounding box of
the L. Its obstructions cover the L on every layer from the implants to M9
and leave the notch (x above 261.792 um, y below 116.505 um) free for the
controller tile. Every signal pin stands on the notch's vertical edge at
x = 261.792 um, from the clock at y = 115.98 um near the inner corner down
to ``axi_rdata[127]`` at y = 9.55 um. The order along the edge is the
floorplan's (``flow/simd_array/floorplan.tcl``): clocks, resets and scan
enable, the op link, the result, AHB, the scan chains, then AXI.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - signal pins
     - 740, on M4 and M6 in turn (370 each)
   * - pin shape
     - 0.3 um deep into the L; 0.024 um wide on M4, 0.032 um on M6
   * - pin pitch along the edge
     - 0.144 um, so 0.288 um between two pins of one layer
   * - supply pins
     - VDD and VSS on the top's M8 and M9 straps

The router works with the pins 0.1 um inside the edge (``port_setback``),
because it takes the notch as an obstruction, and a pin touching it breaks
the short and end-of-line rules against it. After routing, the final stage
draws each pin out to the edge and checks the pin strip with the router's
own check, which must find nothing against another net. The tile's wires
therefore end on the notch's edge, each on its pin's end face and on the
pin's track. Next to the pins, the tile's other metal must keep the layer's
spacing from the edge (0.024 um on M4, 0.032 um on M6).

The partition's abstract is 77.76 x 112.32 um, with its obstructions cut
to the outline and its supply straps stated as pieces of about 5.6 um (see
``flow/lane_pair/views.tcl``).

Timing views
------------

Each level's views are written from its final database, one corner a
session, from the level's constraints without their driving cells, which
the model would otherwise add to every arc. The top's views use sign-off's
extraction and the partition's view of the same corner.

Sign-off's derating (0.95 early, 1.05 late) is in those constraints. The
setup and hold arcs at the inputs hold it already. The delays from the
clock to the outputs do not, and take it from the timer that reads the
view. The level above must therefore time the views with the same derating
on, as the top's sign-off does with the partition's views. Without it, the
top's output paths read 10 to 31 ps more slack through the views than in
flat timing (a trial recorded in
``runs/2026-12-21-handoff-and-flat-timing.rst``).

The model writer's own setup tables at the top's inputs depart from the
timer that signs the top off, in two ways (``runs/2026-12-21-view-tables.rst``):

- At a data slew of 0 some ports' arcs read over the timer's: ``axi_rvalid``,
  ``axi_wready`` and ``axi_awready`` by 8 to 13 ps, four ``ahb_hwdata`` bits
  by 2 to 4 ps, ``op_valid`` by 1.3 ps. On ``axi_rvalid`` the cause is
  shown: the writer lets the arcs of a gate's other inputs into the port's
  arc, here a register's output meeting the port at an AND. ``make
  handoff-side-arcs`` (``scripts/view_side_arcs.tcl``) prints the model's
  arc against the timer's, as built and with those arcs turned off, when
  the two agree.
- Its setup figures grow less with the data slew at the pin than the
  timer's, where a long wire runs from the pin to the first cell. At
  ``scan_in[23]``, whose pin wire holds 32 fF, the writer's table is 15 ps
  under the timer's at a slew of 316 ps, so that the view gave more slack
  than flat timing: the unsafe side. The timer's wire delay there rises
  from 38 ps at a step to 55 ps at 316 ps, which is the step response's
  0.69 of the Elmore delay rising towards the whole of it.

Its hold tables agree with the timer's to 0.33 ps at every slew, and the
partition's views agree with the partition's timer to 0.04 ps everywhere.

So at the top, ``flow/view_constraints.tcl`` fills every setup and hold
table of every input port again from the timer of the same session, after
the model is written: for each of the table's clock and data slews, the
worst path from the port to the registers of the arc's clock, launched at
time 0 of that clock, without uncertainty and with sign-off's derating.
A setup figure is the period less the worst setup slack, a hold figure the
negative of the worst hold slack. ``rst_n`` keeps the writer's tables,
because its one path is bounded by a maximum delay that leaves the clock
latency out, which no setup arc can carry. Its arc in the views is thus the
writer's ordinary setup arc to ``clk``; ``rst_n`` is asynchronous
(``doc/integration.rst``, Resets), and the chip bounds the wire to the pin
with its own constraint rather than by that arc. The outputs' arcs are the
writer's, and agree with the timer's within 1.1 ps. Each view says so in
a comment below its first line.

The SRAM has a typical Liberty only, which every corner reads, with the
partition's own derating of 10% on it. Any figure from these views on a
path that reaches an SRAM, also through the partition's views inside the
top's, is an estimate. The nine ports of the Liberty check below start or
end at registers, of the hub or (``scan_in[23]``) the first scan flop of a
partition, and none reaches an SRAM, so its figures are not.

Checks
------

``make handoff`` runs these after collecting the files. Each was seen to
fail on a bad input, and the last three have a ``-bad`` target that builds
one from the real view. Every step runs even when an earlier one fails,
and ``make handoff`` then fails. The figures quoted here are from the run
named with each.

.. list-table::
   :header-rows: 1

   * - check
     - holds
     - fails on
   * - every file (``handoff-files``)
     - all 18 files present and not empty
     - an emptied copy; a sign-off file that is missing
   * - abstracts (``handoff-abstracts``, ``scripts/check_abstract.py``)
     - each level's LEF against its final DEF: size equal to the die's
       bounding box, every port as a pin with the same shapes, layers and
       direction, obstructions over the whole die on every layer in use and
       nowhere past the outline, every signal pin on the outline, the top's
       on the notch's two edges
     - ``handoff-abstract-bad``: the top's abstract with its obstructions
       over the bounding box
   * - top's Liberty (``handoff-liberty``, ``scripts/liberty_arcs.tcl``)
     - the worst setup and hold slack of nine ports' paths (op link, AXI
       and AHB, in and out, and ``scan_in[23]``) at all three corners,
       inputs at a slew of 0 and of 160 ps at the pin, through the views
       and through the flat netlists of both levels: 84 slacks, which
       agree within 5 ps
     - ``handoff-liberty-bad``: the slow view with ``op_valid``'s tables
       scaled by 1.5; ``handoff-liberty-writer``: the model writer's own
       views, without the tables from the timer (9 of 84 slacks fail)
   * - flat timing (``top-flat-timing``)
     - no setup or hold miss in either mode at the slow and fast corners
     - ``top-flat-timing-bad``: the core clock cut to 700 ps

The Liberty check times each port at time 0 of its clock, with propagated
clocks, the specification's uncertainty and sign-off's derating, and
without the port budgets, which would need the registers inside the
netlist. Its slacks are therefore not the sign-off figures, and the hold
slacks of inputs come out negative. The check compares the two sides only.
The 5 ps tolerance is 0.45% of the 900 MHz period (0.5% at 1 GHz), and covers the model's
table lookup. With the inputs' tables from the timer, all 84 slacks agree
within 0.53 ps. The model writer's own views fail on 9: ``axi_rvalid``'s
setup, 7.1 to 13.2 ps less slack than flat timing at both slews and every
corner, and ``scan_in[23]``'s setup at 160 ps, 13.6 to 14.0 ps more
(``runs/2026-12-21-view-tables.rst``).

The sign-off command's own abstract check serves drawn cells on the
sky130 and IHP kits only. On ASAP7 it stops with "asap7 has no deck for
drawn layouts". ``scripts/check_abstract.py`` stands in for it. The
partition's abstract is also held by the top's sign-off run (its
``macros`` check compares it with the LEF that the top was built with).

The 1 GHz grade
---------------

``make GRADE=1ghz handoff`` collects the 1 GHz grade in
``build/handoff/1ghz/``, beside the 900 MHz grade's in ``build/handoff/``.
It writes the same 18 files in the same two folders (``lane_pair/`` and
``simd_array/``) and runs the same checks, on the grade's files listed
above. The grade's top views are written with the grade's partition views
of the same corner. Its SDC files are those that the grade's sign-off read,
from ``constraints/1ghz/`` with ``clk`` at 1,000 ps. The grade's layout
stages have their own keys in ``build/1ghz/``, and ``THREADS`` must again
be the count that built them.
