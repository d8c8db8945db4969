Release 1.1: the bank-wait count as an ECO, sign-off from a clean checkout
==========================================================================

Release 1.1 is commit ``b6f7bf0``, and its stage inputs are those of
``76169f2``. The commits between them add records, documents, a make
target for the integration tables and the CI target's side-by-side
function runs, and change no file that a stage's key reads; ``ec66d72``
had the tables' target in ``flow/eco.mk``, which the ECO stage's key
reads, and ``b6f7bf0`` moved it out. With ``a13c2bd`` checked out in the clean
checkout, all 29 stage keys of its build were made again and none
changed. It adds one register,
WAIT_COUNT at AHB offset 0x18 (``doc/interface.rst``), to release 1.0.3 as
an ECO on its routed top (``doc/eco.rst``). The release's RTL, flow scripts
and layouts are those of release 1.0.3, and ``make`` still rebuilds them;
the change is the patch ``eco/wait_count.patch``, which ``make`` applies to
a copy, and the ECO stages under ``build/simd_array_eco``. The ECO itself,
its figures against release 1.0.3 and what failed on the way are in
``runs/2026-12-21-eco-wait-count.rst``.

Changes since release 1.0.3
---------------------------

- WAIT_COUNT is specified, marked as added in release 1.1, in
  ``doc/interface.rst`` and ``doc/spec.rst``, and in the reference model
  (``model/gen_cases.py --count-reads``). Its plan was reviewed by reading
  before the RTL, and the thirteen findings stand in ``doc/design_review.rst``
  (DR-23 to DR-35).
- The patch holds the RTL change and the tests: the bench's count checks
  in all twelve runs, and the extended unit test of the crossing, the AHB
  slave and the count.
- The ECO flow (``flow/eco.mk``, ``flow/simd_array/functional_eco.tcl``,
  ``scripts/eco_cones.py``) and its sign-off configuration
  (``signoff/simd_array_eco.toml``, which includes
  ``signoff/simd_array.limits.toml`` unchanged and the settings it shares
  with the top in ``signoff/simd_array_common.toml``).
- ``make handoff`` takes the ECO top, with release 1.0.3's partition.
- Review findings on release 1.0.3: the router's reports are read line by
  line, and the final stage's pin-strip count comes from the same reading
  as the router-marker count, and fails on a line it cannot read
  (``tests/flow/router_report_test.tcl`` shows it refusing three bad
  reports); ``flow/scan_stitch.tcl`` says where the top's chains end; the
  README's release history moved into the release records. Both scripts
  are inputs of every stage, so both levels were built again: the same
  DEF, netlist and GDS as release 1.0.3, and all 160 stage figures equal
  (``runs/2026-12-21-eco-wait-count.rst``).

Sign-off
--------

Commit ``76169f2`` was cloned into an empty folder, with an empty build
folder and an empty home, and built and judged with ``make signoff
SIGNOFF_ARGS=--record``. The run took 6,583 s (110 minutes), with CI, two
drc draws and the ECO's release run beside it for part of the time: both
levels from RTL to GDS, the sign-off command on each, flat timing and the
project's checks on the release 1.0.3 top, then the ECO from that top's
final database to GDS, the sign-off command on the ECO top, and flat timing
and the project's checks on it. Every step passed::

    SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS simd_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat func: pass
    flat shift: pass
    PASS scan shift: 74 chains, 268 to 603 flops
    eco: 457 cells added, 170 removed, 1977 fill cells under new cells, 836 nets rerouted, estimate 441
    SIGNOFF PASS simd_array-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    flat func slow setup_wns_ps 33.6 tns_ps 0.0 hold_wns_ps 22.9
    flat func fast setup_wns_ps 284.4 tns_ps 0.0 hold_wns_ps 9.6
    PASS scan shift: 74 chains, 287 to 610 flops
    PASS reset-x simd_array: 10 control outputs known from cycle 2 to 317
    PASS latency-netlist: broadcast 5 cycles (bound 6, all 16 lanes in one cycle), reduction 6 cycles (bound 8), on build/simd_array_eco/6_final.v
    PASS slvt-share: SLVT 0.90% of the array's cells, and each level within 32%
    PASS ir-split: partition 0.301% (share 0.6%), top 1.181% (share 2.4%), sum 1.482% (limit 3.0%)
    PASS port-skew boundary: neighbor hops and station paths within the specification's 50.0 ps
    make signoff exit 0 in 6583 s

The rebuilt release 1.0.3 levels are the same files as that release (top
DEF ``3ad30f1adfb8``, netlist ``5dea4e4dbc29``, GDS ``289285bcee99``,
partition GDS ``ebbc2e39b467``), and their figures equal its record. The
ECO's files are the same as the working build's (DEF ``e2bd9d3f6e45``,
netlist ``b59f83186ed9``, GDS ``c67a974eeb0b``), on which the drc draws of
``runs/2026-12-21-eco-wait-count.rst`` covered every window that the ECO
touched. The ECO's figures went into ``runs/signoff.csv`` under
``simd_array-eco``.

.. list-table::
   :header-rows: 1

   * - figure (ECO top)
     - value
   * - setup at SS, TT, FF
     - +53.6, +212.8, +296.5 ps
   * - hold at SS, TT, FF
     - +23.2, +17.2, +9.1 ps
   * - flat timing across both levels (setup SS, hold FF)
     - +33.6 ps, +9.6 ps
   * - ``frozen``
     - ports, pins, pin order, outline, placement and clock tree kept; 457 cells added (goal 882), 170 removed, none resized or moved
   * - clock skew, port skew (SS)
     - 43.9 ps, 20.1 ps
   * - power at the workload, static drop
     - 259.0 mW, 1.18%
   * - coverage, mutants
     - 99.7% lines, 99.1% branches; 100% and 100% (control)
   * - throughput, latencies
     - 16.000 FMAs and 1.000 beats a cycle; broadcast 5, reduction 6, op to result 15 cycles

The clock skew over all of the top's registers rose from 32.9 to 43.9 ps:
the count's 32 flops sit behind their own gate and clock buffer, about
100 ps later than most of the top's flops at SS (528 ps against 429 ps
for a flop of the I/O channel), and their data paths start and end on that
branch alone, apart from the reply's. Skew at the port registers, which the specification bounds, went
from 22.0 to 20.1 ps.

Release run and hand-off
------------------------

In the same checkout, once the recorded run had written the ECO's rows to
``runs/signoff.csv``, ``signoff run signoff/simd_array_eco.toml --release
--out build/signoff/simd_array_eco_release`` passed in 1,864 s, every bar
included and nothing open for the ECO top::

    PASS  frozen       7 of 7 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  drc          3 of 3 items passed, 1855 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS simd_array-eco: 31 passed; not applicable: antenna, rebuilt, faults

The partition and the release 1.0.3 top are release 1.0.3's files, whose
own release runs passed at ``90e7ef5`` (``runs/2026-12-21-release-1.0.3.rst``);
they were not run with ``--release`` again.

``make handoff`` in the same checkout passed every step in 97 s: 18 files,
both abstracts held to their DEFs, the top's Liberty views within 0.54 ps of
flat timing on 84 slacks, and flat timing in both modes. The top's
abstract is the same file as one written by the same commands from release
1.0.3's final database (sha256 ``a3570cf15e53``), so an integrator keeps
the pins; the top's GDS is the ECO's (``c67a974eeb0b``) and the
partition's is release 1.0.3's (``ebbc2e39b467``). ``doc/integration.rst``
was written again from the ECO top (``make eco-integration-tables
BUILD_COMMIT=76169f2``), and the README's picture is the ECO top.

CI on a fresh clone of ``ca35571``, which adds only the side-by-side
function runs to the Makefile's CI target, passed in 835 s with the sign-off
run beside it, and CI on a fresh clone of ``210bae7`` passed in 809 s.

What stays open
---------------

One row stays in ``signoff/pending``: the sign-off command has no ``lef``
check for a block (tried again at ``76169f2``), so the project's own
abstract check stands in. The SRAM has a typical timing view only, so SRAM
paths, the power and the drop are estimates. The bench bounds the count
within about 14 cycles and reads counts up to about 12,000, so bits 0 to 3
and 14 to 31 of the count are checked only by the unit test and by
equivalence (``tb/README.rst`` of the patched copy).

After the release
-----------------

A read of the change found two net walks in ``scripts/eco_cones.py`` that
repeated one another, three scans of every cell for a register by name, a
line that did nothing, and in ``flow/simd_array/functional_eco.tcl`` an
unused proc and variable and a net lookup written twice. The next commit
mends them. Both scripts are inputs of the ECO's stages, which were made
again on the working build: ``cones.tcl`` is the same file as the release
run's, and the ECO stage wrote the same database (sha256 ``74af5d8f599b``),
so the final stage did not run again and the DEF, netlist and GDS are
release 1.1's.
