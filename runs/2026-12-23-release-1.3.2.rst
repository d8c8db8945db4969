Release 1.3.2: no bank access before a transfer starts, new tops of both grades
===============================================================================

Release 1.3.2 mends a fault of the I/O channel that release 1.3's start
rule exposed, and lays out both grades' tops again from the mended
sources. The partitions are unchanged and were rebuilt byte for byte (DEF
``ec22e3c92ca7`` and ``2407eaac2f11``, GDS ``ebbc2e39b467`` and
``7e30cd6d6ec8``).

The fault
---------

A queue entry whose transfer had not yet issued its first address could
access its bank as soon as the bank was open and the head entry had no
accesses left (``slot_allowed`` in ``io_channel.sv``). Until release 1.3
every transfer started in queue order, so those early reads did no harm.
Since release 1.3 a transfer starts only on a ready bank, and a later
transfer on the other bank may start first, so two programs went wrong at
both grades' tops:

* A one-row scatter from bank 1 with ``ret``, queued behind a gather into
  bank 0 whose first read address waited for ARREADY, read its rows and
  returned bank 1 to compute before it had started. It could then never
  start, and STATUS stayed at 0x200A.
* An ordered scatter from bank 1 that waited for the B response of an
  earlier one read its rows into the W FIFO. A later scatter of bank 0
  started first, and its burst carried bank 1's data.

The mend is ``eco/transfer_start.patch``, applied after
``eco/queue_and_reset.patch``. Each entry gets a ``started`` flag, set by
its first address and cleared when the entry completes, and every bank
access (gather beats and scatter reads, and with them bank returns and W
data) needs it. The start rule, the queue freeing and the stated rates
stay. The I/O channel's unit test gives the same rates as before for every
stated case (1.0000 beats a cycle for 1,024-beat transfers and rows of 8,
0.6191 and 0.6081 for rows of 4, 0.1624 and 0.1594 for rows of 1); only its
random mixed run, which the specification states no rate for, moved from
0.4882 / 0.4311 to 0.4877 / 0.4285 beats a cycle on R / W. The workload
reads 16.000 FMAs and 1.000 beats a cycle, as before.

The same patch adds the two programs to the bench's banks run (``tb/README.rst``
in the patched copy, "Transfer order"), with a slave knob that delays the B
response of one burst. On the sources before the mend both fail, 13 misses
in each banks run::

    BENCH FAIL scatter queued behind a gather whose read address is held: not finished after 5000 cycles, STATUS 0000200a, 0 results missing (cycle 24321)
    BENCH FAIL ordered scatter behind a late write response, then a scatter of bank 0: scattered beat 0 reads 00000f200000000100000f2000000000, expected 00000f100000000100000f1000000000 (cycle 29817)

After the mend all twelve bench runs pass, in Verilator and in the
four-state simulator. The banks run takes 1.3 s instead of 0.9 s.

New tops
--------

Both tops were built again from synthesis to stream, since the RTL
changed (900 MHz routing 507 s, 1 GHz 420 s, each top under 12 minutes).
The first layouts, with release 1.3.1's ECO script, missed at both grades:

* The 900 MHz top failed sign-off's clocks check, ``port_skew/func/SS/clk:
  0.05897 ns (at most 0.05555), u_red.g_pair[3].u_node.data_out[21]$_DFF_P_/CLK
  at 0.307, mean 0.3659``. That register, the first flop of scan chain 64,
  sits behind reduction node 3's gate, which the clock balance delays, so
  the ECO moves it to a copy of the gate. The copy drives it directly,
  without the buffers of the original gate's branch, and it came 46 ps
  earlier than before the ECO (374.1 to 328.4 ps by the stage's timer).
  The rest of the run passed.
* The 1 GHz top signed off (PASS 30, setup +56.0 ps, hold +7.9 ps), but
  ``make GRADE=1ghz checks`` failed the boundary skew: neighbor hop
  ``u_part1`` to ``u_part2`` -37.1 ps and ``u_part2``'s station paths
  -33.8 ps against 29.1 ps. ``u_part2``'s clock pin stood at 196.9 ps
  where the other seven stood at 211 to 233 ps. The clock balance moved
  only stations and nodes, to the middle of their partitions, and could not
  mend a partition that the routed tree clocks early.

The ECO's clock balance (``flow/simd_array/eco.tcl``, ``deeaaa5``) now
delays a partition that stands more than 10 ps before the partitions'
mean, ahead of its clk pin, before the stations take their targets, and
delays registers that moved to a gate copy towards their station's target,
no further than half of sign-off's port window past the port registers'
mean. A first version that delayed them to the mean alone signed the
900 MHz top off (PASS 30, setup +59.1 ps, port registers 21.8 ps) but
left that register about 40 ps before its partitions, so both grades were
laid out again with the final version.

.. list-table::
   :header-rows: 1

   * - top
     - partitions delayed
     - held register (stage's timer)
     - ECO buffers, passes routed
   * - 900 MHz
     - ``u_part4`` (413.3 ps, mean 423.7 ps), ``u_part7``
     - 329.2 to 406.6 ps, node 3's target 422.1 ps
     - 28, 2
   * - 1 GHz
     - ``u_part2`` (433.8 ps, mean 454.7 ps), ``u_part5``, ``u_part6``
     - 394.5 to 442.6 ps, node 3's target 461.6 ps
     - 28, 3

Sign-off
--------

Every level was signed off with ``--record`` on the layouts of
``deeaaa5`` (900 MHz DEF ``0d383819bf1d``, GDS ``92d8dc1822d7``; 1 GHz DEF
``90508b803030``, GDS ``81013953697a``)::

    SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_pair_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS simd_array: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS simd_array_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The partitions' figures are those of release 1.3 (setup +64.3 and
+41.0 ps, hold +9.7 and +8.4 ps).

.. list-table::
   :header-rows: 1

   * - top
     - setup / hold (ps)
     - drop, VDD / VSS
     - power
     - clock at port registers
   * - ``simd_array``
     - +57.4 / +6.5
     - 0.977% / 1.393% (share 2.4%)
     - 259.1 mW
     - 22.0 ps (limit 55.6 ps)
   * - ``simd_array_1ghz``
     - +37.9 / +8.2
     - 1.078% / 1.537%
     - 285.8 mW
     - 21.5 ps (limit 50 ps)

The worst setup paths are ``scan_in[42]`` into ``u_part5`` (900 MHz) and
``u_red.g_hop[0].u_station`` into ``u_red.g_quad[0].u_node`` (1 GHz). The
function checks on the patched copy passed at both tops: 12 bench runs,
99.69% of lines and 99.15% of branches, 29 of 30 mutants caught and 20 of
20 in control logic. The survivor is release 1.3's, ``a_frac_zero`` stuck
at 1 in ``fp_fma``'s ``a_inf`` (argued equivalent, not proved).

Project checks (``make checks`` and ``make GRADE=1ghz checks``) all passed:

.. list-table::
   :header-rows: 1

   * - check
     - 900 MHz
     - 1 GHz
   * - boundary skew, neighbor hops / station paths
     - -9.8 / -19.9 ps (limit 42.9 ps)
     - 16.2 / 16.9 ps (limit 29.1 ps)
   * - scan shift
     - 74 top chains of 287 to 609 flops, 8 of 542 to 543 a partition
     - the same
   * - SLVT share, top / array
     - 5.07% / 1.07%
     - 8.19% / 2.32%
   * - drop split, partition + top
     - 0.473% + 1.393% = 1.866%
     - 0.525% + 1.537% = 2.062%
   * - latency on the final netlist
     - broadcast 5, reduction 6 cycles
     - the same
   * - cells, top / array
     - 27,707 / 217,139
     - 27,876 / 217,564

Flat timing (``make top-flat-timing``), functional mode: 900 MHz setup
+23.9 ps at SS and hold +6.5 ps at FF; 1 GHz +34.0 ps and +8.3 ps.
``make handoff`` and ``make GRADE=1ghz handoff`` passed: 18 files each,
both levels' abstracts checked, and the top's Liberty arcs within 5 ps of
flat timing (84 slacks, largest difference 0.44 ps and 0.94 ps). The
integration notes' tables, the pin map and the bus plan were written again
from the 900 MHz top (``make doc-tables BUILD_COMMIT=deeaaa5``).

The drc check drew 265 of each top's 1,325 windows a draw. Its default
draw and ``--only drc --seed`` 1, 2 and 3 found no marker in a judged rule
at either top, and together reached 509 and 495 of the 1,039 windows that
overlap the outline (49.0% and 47.6%; ``runs/drc_windows/simd_array_900_r132.txt``
and ``simd_array_1ghz_r132.txt``, ``signoff/pending``).

``.ci/run`` passed on a clean clone of ``e773dfa`` with an empty ``HOME``
in 952 s, and again on ``284901b``, after a comment-only change to the ECO
script (same DEF and GDS of both tops), in 973 s.

Not run
-------

* ``make signoff`` from a clean clone and ``--release`` runs; the levels
  were signed off one at a time in the working build, the two tops side by
  side.
* More drc draws of the new tops; the windows that no draw reached are
  listed.
* The mutant draws of seeds 2 and 3 on the final patched copy.
* The boundary skew of the held register on each top is read only by the
  ECO stage's timer; the project's check does not measure it.
