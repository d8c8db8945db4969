Release 1.3: queue and reset mends, new tops of both grades
============================================================

Release 1.3 mends four faults of the top's RTL at its ports and the two
faults in the evidence for the static drop, and lays out both grades' tops
again from the mended sources. The partitions are release 1.0.3's (900 MHz)
and release 1.2's (1 GHz), rebuilt byte for byte (DEF ``ec22e3c92ca7`` and
``2407eaac2f11``, GDS ``ebbc2e39b467`` and ``7e30cd6d6ec8``).

The faults
----------

The RTL mends are ``eco/queue_and_reset.patch``, applied after
``eco/wait_count.patch`` to a copy of the locked sources
(``flow/source.mk``). Each has tests in the patched bench that fail on the
sources before it (``tb/README.rst`` in the copy, "Transfer order" and the
reset trials) and pass after it.

1. A transfer whose bank was not yet released issued its addresses in
   queue order, so with one AXI ID a gather held ``axi_rready`` low and a
   scatter made no bank reads while a later transfer on the other bank,
   whose data the program needed first, waited behind it. The bench's
   program hung with STATUS 0xE8. A transfer now starts only when its bank
   is owned by the I/O channel or a RELEASE of it is certain to issue, and
   a head that may not start changes places with a later transfer on the
   other bank that may.
2. Only the head's queue entry was freed, so a finished later transfer kept
   its entry and the next doorbell was refused. Either entry is now freed
   when its own transfer completes.
3. ARVALID, AWVALID and WVALID were reset from a registered copy of
   ``axi_aresetn`` and stayed high one edge into the reset. They now also
   reset from the pin.
4. ``op_ready`` was reset from the core reset register and stayed high in
   the first cycle of the issue unit's reset, where an op could be taken
   and lost. It now also resets from that register's next state.

The first version of mend 1 started a transfer only on an owned bank. The
review of the change (``doc/design_review.rst``, DR-43) showed that this
cost the AXI channel about one NoC round trip at each bank change whose
RELEASE came late: a balanced double-buffered kernel at a 100-cycle round
trip fell from 0.978 beats and 15.66 FMAs a cycle to 0.80 and 12.8. The
issue unit now reports a RELEASE that has issued, or that waits in its queue
with no op on the other bank ahead of it, which issues whatever the I/O
channel does, and a transfer on that bank may start on it as before. The
same kernel was back at 0.978 and 15.66 at round trips of 20, 50 and 100
cycles (the review's directed bench, not committed).

5. The bump map of the top's drop analysis put VDD and VSS pads over each
   other in nine places per array. ``flow/simd_array/bumps.tcl`` now keeps
   25 um between bumps and 8 um between pads and stops on a fault
   (``make top-bumps-bad`` shows it failing), and the map is written into
   ``signoff/simd_array_common.toml`` (44 VDD and 34 VSS bumps).
6. The partition's drop analysis took every point of its M5 straps as a
   supply. It is now fed only where the top's stacks land on them
   (``signoff/lane_pair_supply_*.toml``, written by ``make
   partition-supply``). With stacks every 10.8 um the partition read 0.79%
   and 0.86% at 900 MHz and 0.88% and 0.95% at 1 GHz, over its 0.6% share,
   so the top's M8 mesh now has a 5.4 um pitch with stacks of two cut rows,
   and the partition reads 0.46% and 0.47% (900 MHz) and 0.51% and 0.52%
   (1 GHz). ``runs/2026-12-23-bump-map-and-strap-drop.rst`` has the runs.

The new tops
------------

Both grades' tops are synthesized from the patched copy and laid out with
the flow of this release; release 1.1's functional ECO and release 1.2.1's
metal-only ECO are no longer built (they run at ``8aaa751``). The layout
changed in three places besides the grid:

* The route and slew ECO stages block the partitions' grid shapes past
  their outline (``flow/simd_array/edge_obstructions.tcl``), the cause of
  the M3.S.6 marker that release 1.2.1 mended by a metal-only ECO. Both
  tops routed with no router marker.
* Sign-off takes each corner's port reference in a session of its own. The
  stages pick it at the slow corner, and on the first 1 GHz top five scan
  inputs into ``u_part3`` met hold there and missed it at sign-off by up to
  18.9 ps at FF. The ECO stage now repairs hold at the fast corner's
  reference (``tools/layout_hooks.tcl`` keeps the stage's first slow
  picks for the rest of it, since a pick made again on the loaded
  extraction sat 50 ps early).
* On the 1 GHz top ``scan_out[0]`` missed setup at sign-off by 20 to 29 ps:
  repair had put the last buffer of its 290 um chain at the notch's inner
  corner, and the router led the last net 175 um round the crowded column
  beside the port strip (55 to 78% of its M5 and M7 tracks taken). The ECO
  stage now lays the chain of every output port under 10 ps again along an
  L, 20 um west of the strip, with its first buffer at the driver
  (``port_chain_margin`` in ``flow/1ghz/simd_array/settings.tcl``; the
  900 MHz grade does not set it).

.. list-table::
   :header-rows: 1

   * - 1 GHz top, sign-off ``slack``
     - setup
     - hold
   * - first layout of the mended sources, 10.8 um grid
     - -19.9 ps (``scan_out[0]``)
     - -18.9 ps (``scan_in[29]`` into ``u_part3``, FF)
   * - hold repaired at the fast reference
     - -20.4 ps
     - +10.0 ps
   * - port chains laid again, first buffer 50 um from the pin
     - -10.9 ps
     - +10.0 ps
   * - release 1.3: 5.4 um grid, first buffer at the driver
     - +14.9 ps
     - +10.0 ps

Sign-off
--------

The four levels were signed off in the working build of ``d5559ba`` (plus
the unit-test split of the next commit, which touches no stage), each in a
run of its own, the tops with ``--record``; ``runs/signoff.csv`` holds their
figures. Excerpts of the verdicts::

    SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_pair_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS simd_array: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS simd_array_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - setup / hold (ps)
     - static drop VDD / VSS
     - power
   * - ``lane_pair``
     - +64.3 / +9.7
     - 0.46% / 0.47% (share 0.6%)
     - 31.8 mW
   * - ``lane_pair_1ghz``
     - +41.0 / +8.4
     - 0.51% / 0.52%
     - 35.1 mW
   * - ``simd_array``
     - +58.5 / +9.7
     - 0.98% / 1.43% (share 2.4%)
     - 259.3 mW
   * - ``simd_array_1ghz``
     - +15.0 / +10.0
     - 1.21% / 1.54%
     - 285.8 mW

The sum of the two levels' worst rails is 1.91% at 900 MHz and 2.06% at
1 GHz, within the 3%. Flat timing of each top with its partitions
(``make top-flat-timing``) passed: 900 MHz setup +29.2 ps at SS and hold
+0.8 ps at FF, 1 GHz +9.3 ps and +8.5 ps, in the functional mode. The
900 MHz grade's project checks (``make checks``) all passed: scan shift
through 74 top chains of 287 to 609 flops, reset-x, latency 5 and 6
cycles, SLVT 5.04% at the top, the drop split (sum 1.907%) and the
boundary skew (station paths 28.8 ps, limit 42.9 ps). The function checks of the patched copy (``make
source-design``) passed: 16 bench runs, 99.69% of lines and 99.14% of
branches, 29 of 30 mutants caught (the survivor is ``a_frac_zero`` stuck at
1 in ``fp_fma``'s ``a_inf``, which changes ``a_inf`` only for a NaN operand,
where the NaN result wins; argued, not proved) and 20 of 20 in control
logic. The drc check drew 265 of each top's 1,325 windows on its default
draw, with no marker in a judged rule.

Not run or not finished in this session
---------------------------------------

* ``make signoff`` from a clean clone; the levels were signed off one at a
  time in the working build.
* The 1 GHz grade's project checks (``make GRADE=1ghz checks``) passed
  scan shift, reset-x, latency, SLVT (5.78% at the top) and the drop split
  (sum 2.062%), and **failed the boundary skew**: ``FIGURE
  boundary_station_skew_ps -70.1`` against 29.1 ps (``u_part7``'s station
  paths read a worst skew of 47.5 ps; neighbor hops 20.8 ps). The cause was
  not looked at: the port-chain and fast-reference hold steps of the ECO
  stage, or the clock tree of this build, are the first suspects.
* ``make handoff``, ``--release`` runs, seeded drc draws of the new tops,
  and the mutant draws of seeds 2 and 3 on the final patched copy (on the
  first version of the mend, draw 3 left one survivor in the ``oldest``
  register, argued equivalent).
* ``make ci`` on a clean clone of ``377cd9d`` failed in the lane unit test,
  which needs the checkout's ``tools/`` folder and ran from the patched
  copy; the next commit runs it from the checkout. ``.ci/run`` then passed
  on a clean clone of ``4d4640f`` with an empty ``HOME`` in 828 s.
