Release 1.0.3: sign-off and hand-off from a clean checkout
==========================================================

Release 1.0.3 is commit ``90e7ef5``. Its stages' inputs are those of
``4fb79f7``, and the layouts of both levels are the same files as release
1.0.2's. The RTL is that of release 1.0, frozen with the outline at
``30f1000``, with one later change in the I/O channel's read-beat count
(``53f1130``), made for setup margin.

Changes since release 1.0.2
---------------------------

The top's Liberty views take their input ports' setup and hold tables from
the timer (``flow/view_constraints.tcl``, ``c431317``). On the working
build of ``c431317`` (``runs/2026-12-21-view-tables.rst``), the model
writer's own tables read up to 13 ps over the timer where a port meets a
register's output at a gate (``axi_rvalid``), and up to 15 ps under it at
high data slews where a long wire runs from the pin (``scan_in[23]``). The
check of the views against flat timing now also times the inputs at a
160 ps slew and samples ``scan_in[23]``, and ``make
handoff-liberty-writer`` shows it refusing the model writer's own views. In
that run the views of releases 1.0 to 1.0.2 gave ``scan_in[23]`` up to
14 ps more setup slack than flat timing at that slew, so a chip built on
them should take 1.0.3's.

At ``4fb79f7`` the ECO's setup margin stands with the other margins in
``flow/simd_array/settings.tcl``, and the view check takes its clocks,
uncertainty and derating from ``constraints/simd_array.sdc``. ``make
handoff`` now passes every step (below), which closes the view check's row
in ``signoff/pending``.

Two items stay open at this release. The sign-off command has no ``lef``
check for a block (its ``--only`` list at 1.6d has none), so the abstracts
of both levels are held to their layouts by the project's own check in
``make handoff`` (``scripts/check_abstract.py``), and that row stays in
``signoff/pending``. The SRAM has a typical timing view only, which makes
every figure on an SRAM path, the power and the drop estimates.

For the chip's integrator the release holds ``doc/integration.rst``
(placement, pins, clocks, resets, budgets, scan, power),
``doc/pin_map.rst``, ``doc/handoff.rst`` (the files of ``make handoff``
and how the views are made) and ``doc/bus_plan.rst``.

Sign-off
--------

Commit ``4fb79f7`` was cloned into an empty folder, with an empty build
folder and an empty home, and built and judged with ``make signoff
SIGNOFF_ARGS=--record``. The run took 3,314 s (55.2 minutes), with the
working build's top layout and one drc draw beside it: both levels from RTL
to GDS, the sign-off command at each level, flat timing across both levels
and the project's own checks. Every step passed::

    SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS simd_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat func: pass
    flat shift: pass
    PASS scan shift: 8 chains, 542 to 543 flops
    PASS scan shift: 74 chains, 268 to 603 flops
    PASS reset-x simd_array: 10 control outputs known from cycle 2 to 317
    PASS reset-x lane_pair: 2 control outputs known from cycle 3 to 317
    PASS latency-netlist: broadcast 5 cycles (bound 6, all 16 lanes in one cycle), reduction 6 cycles (bound 8), on build/simd_array/6_final.v
    PASS slvt-share: SLVT 0.88% of the array's cells, and each level within 32%
    PASS ir-split: partition 0.301% (share 0.6%), top 1.181% (share 2.4%), sum 1.482% (limit 3.0%)
    PASS port-skew boundary: neighbor hops and station paths within the specification's 50.0 ps

The top's 29 checks include ``levels``, which judges the array with its
eight partitions. ``--record`` left ``runs/signoff.csv`` unchanged: every
figure equals release 1.0.2's. The final DEF, netlist and GDS of both
levels are the same files as release 1.0.2's (sha256 of the top's DEF
``3ad30f1adfb8``, netlist ``5dea4e4dbc29``, GDS ``289285bcee99``; the
partition's GDS ``ebbc2e39b467``). The changes since ``a89b409`` that reach a stage (the
ECO's margin moved into ``flow/simd_array/settings.tcl``, one ``set block``
fewer in ``flow/simd_array/eco.tcl``) re-ran the whole top and gave the
same files; so did the working build's own run of the top at ``4fb79f7``
(604 s).

Release runs and hand-off
-------------------------

The checkout was then brought to ``90e7ef5``: documents, records,
``signoff/pending`` and ``scripts/drc_windows.py``, none an input of a
stage. On it, ``make handoff`` passed every step (73 s)::

    PASS handoff: 18 files in build/handoff
    PASS abstract lane_pair: pins equal to the design's and on the outline's edge, obstructions cover the die
    PASS abstract simd_array: pins equal to the design's and on the notch's edge, obstructions cover the die
    PASS liberty arcs: 84 slacks within 5 ps of flat timing, the largest difference 0.53 ps
    flat func: pass
    flat shift: pass

Its views are the same files as the working build's of
``runs/2026-12-21-view-tables.rst``. The bad-input targets, on the same
checkout: ``handoff-abstract-bad`` refused the top's abstract with the
notch obstructed; ``handoff-liberty-bad`` refused the slow view with
``op_valid``'s tables scaled by 1.5; ``handoff-liberty-writer`` refused the
model writer's own views on 9 of 84 slacks; ``top-flat-timing-bad`` failed
at both corners with the core clock cut to 700 ps (-379.1 ps of setup at
the slow corner, -127.9 ps at the fast). ``make handoff-side-arcs`` printed
+8.75 and +12.71 ps as built and 0.00 with the side arcs off.

``signoff run signoff/NAME.toml --release`` ran at each level, each with
its own ``--out``, side by side::

    SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS simd_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 1,027 s and 1,677 s. Both passed the ``record`` check. The
release bars found nothing open: ``signoff/pending`` holds one row, of the
project's own (the abstract check, which the sign-off command has no
``lef`` check for at a block).

Drc draws
---------

The drc check runs the kit's deck on a draw of 265 of the top's 1,325
windows of about 10 um; ``--seed`` draws others. On this layout (the same
GDS file in each case) these draws have passed: the release runs' own
(default seed, at release 1.0.2 and again here), ``--seed`` 1 and 2 (at
release 1.0.2), and ``--seed`` 3 to 13 on the working build
(``signoff run signoff/simd_array.toml --only drc --seed N``, each with its
own ``--out``; 3 at ``2d6ae10``, 4 and 5 at ``90e7ef5``, 6 to 8 at
``aef2455``, 9 at ``a28e13c``, 10 and 11 at ``a2128ce``, 12 and 13 at
``94269d7``)::

    simd_array --seed 3: PASS  drc          3 of 3 items passed, 2062 s
    simd_array --seed 4: PASS  drc          3 of 3 items passed, 2807 s
    simd_array --seed 5: PASS  drc          3 of 3 items passed, 2740 s
    simd_array --seed 6: PASS  drc          3 of 3 items passed, 1742 s
    simd_array --seed 7: PASS  drc          3 of 3 items passed, 1859 s
    simd_array --seed 8: PASS  drc          3 of 3 items passed, 1700 s
    simd_array --seed 9: PASS  drc          3 of 3 items passed, 1547 s
    simd_array --seed 10: PASS  drc          3 of 3 items passed, 1410 s
    simd_array --seed 11: PASS  drc          3 of 3 items passed, 1425 s
    simd_array --seed 12: PASS  drc          3 of 3 items passed, 1777 s
    simd_array --seed 13: PASS  drc          3 of 3 items passed, 1812 s

``scripts/drc_windows.py`` finds each clip's window from its shapes and
counts the distinct windows. A draw repeats some windows, so 265 clips
cover 241 to 250 distinct ones::

    drc windows: /var/cache/lubango/rel103/build/signoff/simd_array_release: 265 clips, 241 distinct windows
    drc windows: /var/cache/lubango/rel102/build/signoff/drc_seed1: 265 clips, 250 distinct windows
    drc windows: /var/cache/lubango/rel102/build/signoff/drc_seed2: 265 clips, 245 distinct windows
    drc windows: drc_seed3: 265 clips, 247 distinct windows
    drc windows: drc_seed4: 265 clips, 250 distinct windows
    drc windows: drc_seed5: 265 clips, 237 distinct windows
    drc windows: drc_seed6: 265 clips, 242 distinct windows
    drc windows: drc_seed7: 265 clips, 253 distinct windows
    drc windows: drc_seed8: 265 clips, 241 distinct windows
    drc windows: drc_seed9: 265 clips, 249 distinct windows
    drc windows: drc_seed10: 265 clips, 250 distinct windows
    drc windows: drc_seed11: 265 clips, 250 distinct windows
    drc windows: drc_seed12: 265 clips, 248 distinct windows
    drc windows: drc_seed13: 265 clips, 245 distinct windows
    drc windows: all 14 runs: 821 distinct windows of 1325 (62.0%)
    drc windows: 1039 of the 1325 windows overlap the die's outline; the runs covered 79.0% of those

The release run's draw (default seed) covered the same 241 windows at
release 1.0.2 and here. The 286 windows that miss the outline lie in the
notch. The remaining 218 windows of the L were not run. Six draws had
covered 598 (57.6%), nine 719 (69.2%) and twelve 792 (76.2%), so each
further draw adds about 15 to 40 windows. The partition's GDS
is the same file as at release 1.0.1, where two draws of its windows
passed (``runs/2026-12-21-release-1.0.1.rst``).

After the release
-----------------

``39dbc6b`` made the view tables' reader compare the length of every row
of a table and added its test to ``make ci``
(``runs/2026-12-21-view-tables.rst``). It is an input of the top's view
stages only; the three views rebuilt from it on the working build are the
same files as the release's.

``d9e7da9`` added the ECO's test hook (``make eco-delay-cell-test``,
``runs/2026-12-21-eco-delay-cell-test.rst``) to
``flow/simd_array/eco.tcl``, an input of the ECO stage. The top rebuilt
from it on the working build gave the same final DEF and netlist as the
release, and so the same GDS. The sign-off command was not run again on the
files rebuilt after either commit.

CI
--

``.ci/run`` on a fresh clone of ``90e7ef5``, with an empty home and a bare
environment, passed in 896 s, with both release runs beside it. On a fresh
clone of ``39dbc6b``, which adds the view reader's test to ``make ci``, it
passed in 800 s, with two drc draws beside it::

    PASS view constraints reader: 6 cases

On a fresh clone of ``918bfe1`` (after the ECO's test hook) it passed in
669 s.
