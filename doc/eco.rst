Release 1.1 ECO: the bank-wait count
====================================

Release 1.1 adds one read-only register, WAIT_COUNT at AHB offset 0x18,
to the top of release 1.0.3. It counts the ``clk`` cycles in which
STATUS.``wait_bank`` is 1 (``doc/interface.rst``, section "Doorbell, status
and the crossing"). The change is a patch to the top's RTL, testbench and
tests. The partition ``lane_pair`` is not touched.

Since release 1.3 the patch is built into a new layout of the top at both
grades. ``flow/source.mk`` applies it, and then
``eco/queue_and_reset.patch`` and ``eco/transfer_start.patch``, to a copy
of the locked RTL, testbench and tests in ``build/source/src``, from which
both grades' tops are synthesized. The ECO stage that copied the
change into release 1.0.3's routed top stays in the tree, but neither the
Makefile nor CI runs it. It runs at commit ``8aaa751``, as the section "ECO
flow" describes.

RTL change
----------

The patch, ``eco/wait_count.patch``, touches four top-level modules.

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``ctrl_core``
     - a 32-bit register ``wait_count`` on ``clk``, behind a ``clock_gate`` enabled by ``wait_bank | rst``. It loads 0 in reset and ``wait_count + 1`` otherwise. The reply to the crossing widens to 32 bits: the count for a count read, the 14-bit status word otherwise.
   * - ``cmd_crossing``
     - the held reply (``reply_status_held``, on the existing ``reply_clk`` gate) and the captured answer (``answer_status_held``, on the existing ``answer_clk`` gate) widen from bits 13:1 to 31:0. The handshake, its toggles and its gates do not change.
   * - ``ahb_slave``
     - word 6 read is a command of a fourth kind (``kind`` = 3, a count read). It is launched and answered as a STATUS read. The local answer while the core is in reset is 0 instead of 1. A write to word 6 stays an ignored write with no wait state.
   * - ``simd_array``
     - the wider reply and answer buses between the three modules

``ctrl_core`` also gets the ``scan_en`` input for the new gate's test
enable. New registers: ``u_ctrl.wait_count[31:0]`` (32), ``u_cross.reply_status_held``
bits 0 and 31:14 (19), ``u_cross.answer_status_held`` bits 0 and 31:14 (19),
and the clock gate ``u_ctrl.u_gate_count``. Registers whose next state
changes: ``u_ahb.state``, ``u_ahb.kind``, ``u_ahb.ahb_hreadyout``,
``u_ahb.ahb_hresp``, ``u_ahb.ahb_hrdata[31:0]`` and
``u_cross.reply_status_held[13:1]``, as ``eco/wait_count.registers`` lists
them. No port of ``simd_array`` changes.

Crossing
~~~~~~~~

The count crosses inside the existing answer path, so the scheme is the
one that sign-off's crossings check accepts today: ``u_cross.reply_*`` is
held data, loaded on the ``clk`` side in the cycle in which the command is
valid and captured on the ``hclk`` side by a gate enabled from the
synchronized acknowledge. The new bits are held and captured by the same
gates as the old ones, so all 32 bits of one answer come from one
``clk`` cycle. No new synchronizer is added and no crossing entry
changes.

Resets
~~~~~~

``wait_count`` uses the core reset ``core_rst``, which is high for a
synchronized ``rst_n`` (stretched by the drain) and for ``axi_aresetn``.
``hresetn`` does not reach it. The clock gate's enable includes the reset,
so the register clears even while no operation waits.

Tests
-----

The patch carries the bench's checks of the count and the extended unit
test of the crossing, the AHB slave and the count (``tests/unit/ctrl``).
Sign-off takes twelve bench runs at most, and the locked bench has
twelve, so the checks go into the existing runs: every run checks each
count read against the bounds of ``doc/interface.rst`` and the access
rules of offset 0x18; ``banks`` and ``workload`` read the count where the
model (``model/gen_cases.py --count-reads``) says it is 0, unchanged, or
growing with one waiting operation; the second ``banks`` run has ``hclk``
0.2% slow, so that its reads meet the crossing at every phase;
``reset_core``, ``reset_axi`` and ``reset_fabric`` read the count in
mid-count around each reset alone, in the first ``hclk`` cycle after it,
and while a read meets it at 16 phases of the handshake. The unit test
checks the count exactly, cycle by cycle, and its wrap from 2^32 - 1 to 0,
which no bench run reaches. ``tb/README.rst`` in the patched copy lists
what the bench cannot see.

ECO flow
--------

At commit ``8aaa751`` the ECO runs as stages of its own under
``build/simd_array_eco`` (``flow/eco.mk`` and
``flow/simd_array/functional_eco.tcl``, ``make eco-final``), from release
1.0.3's final database, which ``make`` rebuilds unchanged at that commit.
It applies ``eco/wait_count.patch`` alone.

.. list-table::
   :header-rows: 1

   * - step
     - what is done
   * - source
     - the patch is applied, with no offset or fuzz, to a copy of the RTL, bench and tests (``build/simd_array_eco/src``)
   * - synthesis
     - the patched RTL with the release's synthesis script and constraints; this netlist is the ECO's ``files.synth``
   * - cones
     - ``scripts/eco_cones.py`` compares the release's final netlist with the patched synthesis. A register or clock gate is changed where ``eco/wait_count.registers`` names it and its input's structure differs; it is new where the release has none of its name. An input whose structure differs but which the change does not name must give the same values under 8,192 random patterns, and keeps the routed logic. The changed inputs' fan-in is copied back to the first nets whose structure (a Liberty function over the same inputs, through any buffers) a net of the routed netlist has, and the copy reads those nets. The estimate is the cells copied plus the new registers and gate.
   * - database
     - the copied cells and new registers are added; the changed registers' D pins move to their new cones; gates left without a load, counting every input pin and port as a load, are removed, starting only from the nets that those D pins left. Registers, clock gates and partitions are never removed.
   * - scan
     - the new flops are swapped to scan flops as in the base flow, take the scan enable net of the nearest start flop, and join chains of their own clock in runs of at most 7 flops, a chain without a run first, so that every chain stays within the flow's limit of 610.
   * - clocks
     - the new ``reply_status_held`` and ``answer_status_held`` bits join the leaf net of their gate's tree nearest to them. The new gate takes ``clk`` from the nearest leaf of the core clock's tree and drives its 32 flops through a clock buffer, as every gate of the tree does.
   * - placement
     - each new cell starts at the mean place of the cells on its nets and joins the hub's region; a pin that reads a routed net takes the equal net whose driver is nearest
   * - repair
     - with every start cell and every net without a new cell on it held (dont_touch), slew and capacitance, setup (sizes, threshold, buffers) and hold are repaired on the placement's estimates; the cells that repair adds join the hub
   * - legal placement
     - the hub's fill is taken out, every other cell is locked and the new cells are legalised; fill goes back by name wherever no new cell stands, and new fill (``ECO_FILLER_*``) closes the gaps
   * - routing
     - every net with a new, lost or moved pin loses its wires and is routed again, by incremental global routing and detailed routing; the rest keep their wires
   * - final
     - the base flow's final stage (fill, pins to the outline and their check, DEF, netlist), the GDS merge with the release's partition GDS, and views

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration, ``signoff/simd_array_eco.toml``,
includes ``signoff/simd_array.limits.toml`` unchanged, and the settings
that it shares with the release's top (``signoff/simd_array_common.toml``),
so the ECO top is held to the same
limits, modes, budgets and crossings. It points at the patched copy's
design description and at the ECO's synthesis, DEF and GDS. Its
``[frozen]`` table starts from the release's final DEF and keeps ports,
pins, pin order, outline, placement and the clock tree. Its ``except``
list, written by ``scripts/eco_frozen.py`` from the ECO stage's record
(``make eco-frozen``), names the flops, gate and buffer that the ECO adds to
the clock tree and the dead gates it removes. Its own goals are
``cells_moved`` = 0 and ``cells_added`` at most twice the estimate; the die
area goal is the limits file's.

Equivalence is sign-off's own check of the ECO netlist against the patched
synthesis (``equiv``) and against the patched RTL (``rtl``).
