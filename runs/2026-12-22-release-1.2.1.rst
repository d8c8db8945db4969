Release 1.2.1: drc windows and the metal-only ECO
=================================================

Release 1.2's record left one drc marker in the 1 GHz top: M3.S.6, M3
corner-to-corner spacing under 20 nm, at (150.03, 127.40) to (150.06,
127.43) um near the west stations. The draws with ``--seed 1`` and
``--seed 2`` reached its window after the release run, whose own draw did
not. Release 1.2.1 finds the cause, looks for the same fault in every
released layout, mends it as a metal-only ECO on the released routed tops
and draws further windows of the four released layouts. The released RTL,
constraints and stage scripts are unchanged, and ``make`` still rebuilds
release 1.1's and release 1.2's databases byte for byte.

The marker
----------

Two shapes meet at the marker. Both were read in the 1 GHz top's GDS and
DEF (``build/1ghz/simd_array/6_final.*``):

.. list-table::
   :header-rows: 1

   * - shape
     - net
     - M3 extent (um)
     - drawn by
   * - M3 wire ending in a VIA23, at the top level
     - ``net2843`` (``rebuffer2843`` to ``u_part4/io_wdata[1]``)
     - x 150.048 to 150.066, y 127.155 to 127.409
     - the top's detailed route (``5_route``), kept by the routed ECO and the final stage
   * - M3 enclosure of a grid via stack (VIA23 and VIA34) on the partition's lower rail
     - supply of ``u_part4``
     - x 149.955 to 150.045, y 127.423 to 127.457
     - the partition's power grid stage

``u_part4``'s outline starts at y = 127.440 um. Its lower rail is centred
on that edge, and the via stack on the rail reaches 17 nm below it on M3.
The two corners stand 3 nm apart in x and 14 nm in y, 14.3 nm in all,
against 20 nm.

The router did not report it because it never saw the via. The top reads
the partition's abstract, whose obstructions end at the outline, and the
technology LEF does hold the rule (``LEF58_CORNERSPACING`` of 0.020 um on
M3). Given the partition's shapes past its outline as obstructions, the
router's own check reports the same place as Corner Spacing, end-of-line
keep-out and Metal Spacing at (150.040, 127.409) to (150.048, 127.423).

Where else
~~~~~~~~~~

``flow/lane_pair/edge_shapes.tcl`` lists every supply shape of the
partition's final database that stands past its outline: 3,683 shapes, all
on the lower and upper rails (M1 4, M2 26, M3 66, M4 44, M5 56, V1 3,333,
V2 66, V3 44, V4 44). They reach 23 nm past the edge on M5, 17 nm on M3,
12 nm on M4 and 9 nm on M1 and M2. Both grades' partitions have the same
list. The router's check along all 16 partition edges, with those shapes
in as obstructions, found four places, each where a top wire comes up to a
partition pin on the lower edge of a partition in the upper row:

.. list-table::
   :header-rows: 1

   * - top
     - net
     - pin
     - router's markers (M3)
     - drawn by
     - drc deck
   * - 1 GHz
     - ``net2843``
     - ``u_part4/io_wdata[1]``
     - corner spacing, end-of-line keep-out, metal spacing at (150.040, 127.409)
     - detailed route
     - M3.S.6 (seeds 1 and 2)
   * - 1 GHz
     - ``net2872``
     - ``u_part3/io_wdata[8]``
     - metal spacing, end-of-line keep-out at (232.308, 127.409)
     - detailed route
     - nothing, in the three draws that reached its window (default seed, seeds 1 and 2)
   * - 900 MHz (release 1.0.3 and 1.1)
     - ``net1334``
     - ``u_part1/scan_out[7]``
     - corner and metal spacing, end-of-line keep-out at (359.043, 127.409)
     - the routed ECO of release 1.0.3 (its wire differs from the detailed route's)
     - nothing, in the four draws that reached its window (default seed, seeds 1, 3 and 4)
   * - 900 MHz (release 1.0.3 and 1.1)
     - ``net3969``
     - ``u_part0/bc_scalar[21]``
     - metal spacing at (473.760, 127.409)
     - detailed route
     - nothing, in the one draw that reached its window (seed 1)

So the 900 MHz tops hold the pattern too. Only the first place breaks the
deck's rules as well as the router's, and the other three break the
technology LEF's rules as the router reads them. The ECO routes all four
nets again, since the router judges the routing by those rules and the
abstract hid them from it. Release 1.0.3's top has the same two places as
release 1.1's, which did not change those wires.

The same shapes stand past the top's own outline (doc/integration.rst,
"Halo and keep-outs"), and ``scripts/check_abstract.py``, which stands in
for the sign-off command's abstract check, does not compare them with the
abstract. Later builds should give the top's route stage the partition's
edge shapes as obstructions before detailed routing, as the ECO does, or
write the partition's abstract with its obstructions 23 nm past the lower
and upper edges. Either changes a stage input of the released tops, so
neither is in this release.

The fix
-------

``flow/simd_array/metal_eco.tcl`` runs on each released routed top as
``make`` rebuilds it (``make metal-final``, and ``make GRADE=1ghz
metal-final``): release 1.1's ECO top and the 1 GHz top. It

1. puts the partition's shapes past its outline (from
   ``build/.../lane_pair/edge_shapes.tcl``) into the top as obstructions,
2. runs the router's check along every partition edge, and takes the drc
   deck's markers from ``flow/1ghz/simd_array/metal_eco_settings.tcl``,
3. finds the nets at each marker by their wires' places (within 5 nm of the
   marker on its layer), times them on extracted wires,
4. sets the ports back from the notch while the router runs, holds every
   other routed net as fixed special wires, removes the marked nets' wires
   and routes them again,
5. checks the rerouted nets' surroundings and the partition edges with the
   router's check, restores the ports' drawn shapes, removes the
   obstructions, checks that no cell was added, removed, moved or resized
   and that only the marked nets' wires changed, and writes the database,
   DEF, netlist (which must equal the start's) and a list of the nets.

The GDS is streamed again with the same partition GDS. Left free, the
router tore up 118 neighbours of ``net2843`` to clear its new route's
markers, which is why every other net is held.

Each mended top has its own sign-off configuration,
``signoff/simd_array_metal.toml`` (900 MHz, name ``simd_array-metal``) and
``signoff/simd_array_1ghz_metal.toml``. Both hold the top to its released
final DEF with ``[frozen]`` ``ports``, ``netlist``, ``placement``,
``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``,
and set 0 as the most cells added, removed, moved and resized, and 2 as
the most nets rerouted. ``layers`` in ``[frozen]`` names the layers that
must not change, so it lists M1, V1, V7, M8, V8, M9 and V9. The router
works on M2 to M7 and V2 to V6, which are left out. A first try that listed
the reroute's layers there failed on every one of them.

Results of the stage (``build/.../simd_array_metal/6_final.log``, both
tops, commit ``9c45940``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1 GHz top, released
     - 1 GHz top, mended
     - release 1.1 top
     - release 1.1 top, mended
   * - router's markers along the partition edges
     - 13 (two places)
     - 0
     - 10 (two places)
     - 0
   * - nets rerouted, cells changed
     - 
     - 2, 0
     - 
     - 2, 0
   * - worst setup slack through those nets (stage's extraction)
     - +429.5 ps
     - +421.1 ps
     - +67.4 ps
     - +50.3 ps
   * - worst hold slack through those nets
     - +107.4 ps
     - +110.0 ps
     - +140.0 ps
     - +139.1 ps
   * - top's setup WNS (stage's extraction)
     - +6.0 ps
     - +6.0 ps
     - +43.0 ps
     - +42.9 ps

Coverage of the released layouts
--------------------------------

The drc check draws 36 of the partition's 96 windows a run and 265 of the
top's 1,325 (of which 1,039 overlap the L), a new sample with each
``--seed``. ``scripts/drc_windows.py`` finds each clip's window from its
shapes. Its window finding was checked first: on the clips of this
release's clean-run partition draw (``build/signoff/lane_pair``, default
seed), the committed version of release 1.2 and this one find the same 36
windows clip by clip, and they are the windows that release 1.2's own draw
of the same partition DEF was saved with (``runs/drc_windows/lane_pair_900.txt``).
So the count was right, and the draws are not uniform. Two bad inputs make
it fail: a saved list with one window taken off a run line ("lists 35
windows and 0 empty for 36 drawn") and one with a misspelled run line
("is out of place"), each with exit status 1.

Which windows a seed draws follows what they hold. Set beside the
partition's DEF (release 1.0.3's, ``ec22e3c92ca7``), the 16 saved draws of
the 900 MHz partition fell 6 to 14 times on each window of the logic rows
and not at all, or once, on windows that hold few cells besides fillers and
taps: the four SRAMs' columns (``x`` 0 to 9.7 and 68.0 to 77.8 um, ``y``
from 65.5 um up; the SRAM is a black box with LEF pins only), the top row
of windows above the SRAM bar (``y`` from 103.0 um), which holds 0 to 44
cells and over 3,000 fillers, and window (7,1), 52 cells and 3,098
fillers. The check's own report says only that the deck ran on 36 of the
die's 96 windows and that ``--seed`` draws others; it does not name the
weighting. No seed can be chosen for a window without starting its run, so
seeds were screened: each run was started with ``--only drc --seed N -j 1``,
stopped once its clips were written (about two minutes), and its clips
mapped. Screening is not a draw: only runs that ran the deck to the end
count below.

The release run
---------------

``make signoff SIGNOFF_ARGS=--record`` ran once, whole, from a fresh clone
of ``b1db0fd`` (the build inputs of ``9c45940``; the later commit changes
only ``scripts/drc_windows.py`` and the saved draws) cloned beside the
working checkout, so that the sign-off command's ``lock`` check found the
locked files and judged them. It ran with an empty environment (``env -i``
with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty
``HOME``) into an empty build folder, on 2026-12-22 from 15:31 UTC.

Every layout was rebuilt byte for byte (sha256, first 12 digits):

.. list-table::
   :header-rows: 1

   * - layout
     - DEF
     - GDS
     - as released in
   * - 900 MHz partition (``build/lane_pair``)
     - ``ec22e3c92ca7``
     - ``ebbc2e39b467``
     - release 1.0.3
   * - release 1.0.3's top (``build/simd_array``)
     - ``3ad30f1adfb8``
     - ``289285bcee99``
     - release 1.0.3
   * - release 1.1's ECO top (``build/simd_array_eco``)
     - ``e2bd9d3f6e45``
     - ``c67a974eeb0b``
     - release 1.1
   * - 1 GHz partition (``build/1ghz/lane_pair``)
     - ``2407eaac2f11``
     - ``7e30cd6d6ec8``
     - release 1.2
   * - 1 GHz top (``build/1ghz/simd_array``)
     - ``710108308393``
     - ``4235174a1616``
     - release 1.2
   * - 900 MHz mended top (``build/simd_array_metal``)
     - ``14e0a628a5ae``
     - ``6fb26aae6930``
     - release 1.2.1 (the same as the development build)
   * - 1 GHz mended top (``build/1ghz/simd_array_metal``)
     - ``43d707f76631``
     - ``2822358e6c08``
     - release 1.2.1 (the same as the development build)

The layouts of both grades took 2,315 s. The metal-only ECO stage gave the
figures of the table above again, to the tenth of a picosecond.

An earlier whole run of ``9c45940``, from a clean clone on the same day
from 07:35 UTC, rebuilt the same files but did not pass at every level: the
kernel killed the sign-off of release 1.2's 1 GHz top for want of memory
(a 9 GB process), while two drc draws and window screening ran beside the
two grades' top sign-offs. A top's sign-off takes up to about 20 GB, and
``make signoff`` runs the two grades' side by side on a 47 GB machine, so
nothing else should run beside it. That run's build folder was lost with
the machine before its results were saved; it is not counted here.

Results of the release run (run folders under the clone's
``build/signoff/``):

.. list-table::
   :header-rows: 1

   * - level
     - sign-off run
     - verdict
     - setup / hold (ps)
     - flat timing, setup / hold (ps)
     - project checks
   * - 900 MHz partition
     - ``lane_pair``
     - PASS, 28 passed (``lock`` judged)
     - +64.3 / +9.7
     - 
     - passed (with the tops' checks)
   * - release 1.0.3's top
     - ``simd_array``
     - PASS, 29 passed
     - +53.0 / +9.1
     - +31.9 / +9.7
     - passed
   * - release 1.1's ECO top
     - ``simd_array_eco``
     - PASS, 30 passed
     - +53.6 / +9.1
     - +33.6 / +9.6
     - passed
   * - 900 MHz mended top
     - ``simd_array_metal``
     - PASS, 30 passed
     - +54.8 / +8.4
     - +33.6 / +9.6
     - passed
   * - 1 GHz partition
     - ``lane_pair_1ghz``
     - PASS, 28 passed
     - +41.0 / +8.4
     - 
     - passed (with the tops' checks)
   * - release 1.2's 1 GHz top
     - ``simd_array_1ghz``
     - PASS, 30 passed (the layout holds the marker all the same)
     - +5.4 / +10.0
     - +0.1 / +8.5
     - passed
   * - 1 GHz mended top
     - ``simd_array_1ghz_metal``
     - PASS, 30 passed
     - +5.4 / +10.0
     - +0.3 / +8.5
     - passed

Setup is at SS and hold at FF, as the sign-off report's ``setup_slack_ns``
and ``hold_slack_ns`` give them; flat timing is ``make top-flat-timing``,
``eco-flat-timing`` and ``metal-flat-timing``, mode ``func``. The project's
checks are scan shift, four-state reset, latency on the final netlists,
SLVT share, IR split and the skew at the partition boundaries. The ECO did
not move any of the 1 GHz top's sign-off figures beyond the last digit
(power 285.954 mW before and after; wire length 636,175 um and 636,196 um).

Release bars and the marker's window
------------------------------------

Each ``--release`` run has its own ``--out`` in the same clone's build
folder. The mended tops' release runs take a ``--seed`` whose draw reaches
the ECO's windows, so that one run judges the release bars and draws those
windows; the default draw of the same layout was judged by the release run
above.

.. list-table::
   :header-rows: 1

   * - layout
     - run
     - verdict
     - drc
   * - 900 MHz partition
     - ``lane_pair_release``
     - PASS, 29 passed
     - default draw, 0 markers
   * - 1 GHz partition
     - ``lane_pair_1ghz_release``
     - PASS, 29 passed
     - default draw, 0 markers
   * - 1 GHz mended top
     - ``simd_array_1ghz_metal_release_s1``, ``--release --seed 1``
     - PASS, 31 passed
     - 241 windows and 24 empty, among them the marker's window (15,13); 0 markers (4,238 s)
   * - 900 MHz mended top
     - ``simd_array_metal_release_s17``, ``--release --seed 17``
     - PASS, 31 passed
     - 242 windows and 23 empty, among them six of the ECO's windows; 0 markers (3,774 s)

``make handoff`` and ``make GRADE=1ghz handoff`` then ran in the same clone
(204 s and 408 s) and passed every step; the hand-off GDS of each top is
the mended top's (``6fb26aae6930`` and ``2822358e6c08``).

The run had a 16 GB swap file on the machine, added at 16:47 UTC while the
two grades' top sign-offs ran beside three partition draws and CI; at most
4 GB of it was in use. Besides ``make signoff``, the same clone ran the
partitions' ``--release`` runs and draws, the mended tops' ``--release``
runs and draws, and the hand-off, each with its own ``--out``; none of them
writes a file that ``make signoff`` reads.

Draws of this release
---------------------

Every finished draw is saved in ``runs/drc_windows/`` (one list a layout)
and tabled in ``runs/drc_windows/draws.rst`` (``make drc-draws-table``).
``scripts/drc_windows.py --cells`` sorts the windows that no draw reached
by the logic cells that the level's DEF places in them.

.. list-table::
   :header-rows: 1

   * - layout
     - release 1.2's record
     - draws now
     - windows drawn
     - undrawn, with logic cells
   * - 900 MHz partition
     - 77 of 96 drawn
     - 18 (seeds 121, 135 and 160 added here, found by screening)
     - 88 of 96
     - 8: 0,8 0,11 4,11 5,11 7,1 7,9 7,10 7,11; only 5,11 holds logic cells (2 of 23,679)
   * - 1 GHz partition
     - 79 of 96 drawn
     - 23 (seeds 116, 111, 121 and 115 added here)
     - 90 of 96
     - 6: 0,8 0,11 5,11 7,1 7,9 7,10; only 5,11 holds a logic cell (1 of 23,711)
   * - release 1.1's ECO top
     - 548 of 1,039 drawn
     - 6
     - 607 of 1,039
     - 432, 11 with logic cells (80 of 26,928)
   * - release 1.2's 1 GHz top
     - 444 of 1,039 drawn
     - 5
     - 572 of 1,039
     - 467, 18 with logic cells (115 of 27,594)

Windows with few logic cells are drawn rarely or never, so the partitions'
last windows were not reached by any of 60 screened seeds, and each top
draw of 25 to 90 minutes adds fewer new windows than the one before. The
undrawn windows are listed in ``signoff/pending``, one key a layout. The
draws of the tops in this release were spent on the mended tops' ECO
windows.

The windows that each ECO touched (``drc_windows.py --eco``, from the
mended DEF and the stage's list of rerouted nets):

.. list-table::
   :header-rows: 1

   * - mended top
     - windows touched
     - draws on the mended top
     - touched windows drawn
   * - 1 GHz
     - 14
     - default (release run), seed 1 (``--release``), seeds 8 and 5
     - all 14, the marker's (15,13) by seed 1; 0 markers in the four draws (233, 241, 231 and 234 windows; 3,683, 4,238, 5,484 and 4,943 s)
   * - 900 MHz
     - 13
     - default (release run), seed 17 (``--release``), seeds 1 and 16
     - all 13, 48,13 by seed 1 and 48,12 by seed 16; 0 markers in the four draws (3,569, 3,774, 3,163 and 3,136 s)

No draw of a mended top found a marker.

Sign-off excerpt
----------------

The verdict lines and the summary of the release run's log (``signoff_run.log``
beside the clone), as printed:

::

    signoff: layouts of both grades in 2315 s
    SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS simd_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS simd_array-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS simd_array-metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lane_pair_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS simd_array_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS simd_array_1ghz_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: both grades in 20174 s
    exit 0 in 20175 s

The mended tops' release runs:

::

    PASS  drc          3 of 3 items passed, 4238 s
    SIGNOFF PASS simd_array_1ghz_metal: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  drc          3 of 3 items passed, 3774 s
    SIGNOFF PASS simd_array-metal: 31 passed; not applicable: antenna, rebuilt, faults
