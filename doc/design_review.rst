Design review
=============

The plan was reviewed twice by reading, against the requirements, before
design work, the plan of release 1.1's ECO once more before its RTL, and
the plan of the 1 GHz grade before its settings. Each finding was worked through with a concrete failing case
and the plan was changed as given below. The last column names the test or
run that covers the finding; ``bench`` runs are the sign-off testbench runs
(``+test=NAME``), ``unit`` tests live under ``tests/unit/`` and the latency
bench is ``tb/latency_tb.sv``. Whether a covering run passes today is kept
in ``tb/pending`` and ``signoff/pending``, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - An FMA writes r3 at cycle 0 and a dependent FADD issues at cycle 1. With a scoreboard that covered only D to W, the FADD is still in a broadcast station when checked and reads r3 five cycles early.
     - serious
     - The scoreboard is a shadow pipeline from the issue register to W, with the station count as one shared parameter. A dependent op issues 6 cycles after its producer.
     - bench ``hazards`` (dependent ops at distances 1 to 7, against the model); unit ``issue``
   * - DR-02
     - A shift writes the neighbor register in W while the next op reads it in M, so every lane reads the old value.
     - serious
     - The neighbor register is read and written only in M, so no interlock is needed.
     - bench ``neighbor`` (shift then read at once, repeated shifts over all 16 lanes and both chain ends)
   * - DR-03
     - A bank swap written over AHB lands at an op chosen by the clk/hclk phase, so a repeated FMA can finish on the other bank.
     - serious
     - Every op carries its bank bit and every descriptor names its bank. RELEASE in the op stream hands a bank to I/O after every earlier op passes M, and a transfer with ``ret`` hands it back. Memory ops on a released bank wait at issue.
     - bench ``banks`` and ``workload`` (alternating phases), run again at another ``hclk`` phase
   * - DR-04
     - A swap that waits for the I/O channel to go idle and then a NoC round trip leaves about 36 idle cycles per 1,024 beats (0.97 beats and 15.5 FMAs a cycle).
     - serious
     - The next transfer issues its addresses before its bank is granted, once a RELEASE of that bank is certain to issue (issued, or queued with no op on the other bank ahead of it, DR-43), and its R beats wait on ``axi_rready``. The remaining handover cost is stated in the specification.
     - bench ``workload``: ``fma_per_cycle``, ``beats_per_cycle`` and ``handover_cycles``
   * - DR-05
     - Doorbells D1, D2, a swap, D3: the swap overtakes D2 or deadlocks with it.
     - serious
     - There is no swap entity. Transfers on one bank start in AHB write order, a transfer whose RELEASE is not yet certain lets a later one on the other bank start first (DR-41), and ops on a released bank wait for its return. STATUS shows what waits.
     - bench ``banks`` (two queued transfers on alternating banks, a late RELEASE)
   * - DR-06
     - A core reset with eight read bursts outstanding leaves 115 beats owed on ID 0, and the next gather takes them as its own. A reset inside a write burst leaves W and AW misaligned.
     - serious
     - A core reset first drains the AXI master (no new address, VALID held, open write bursts finished with WSTRB = 0, R and B dropped until nothing is outstanding), and the core reset is stretched by the drain.
     - bench ``reset_core`` (mid-gather and mid-scatter, then a transfer right after release); unit ``io``
   * - DR-07
     - A core reset right after a doorbell: a one-cycle acknowledge is caught half the time, so a descriptor is lost after OKAY or run twice. A fabric-only reset clears one toggle and makes a phantom request.
     - serious
     - Each reset is synchronized into the other domain, both handshake halves clear while either reset is asserted, a domain leaves reset only after the other side has seen it, and the doorbell is not posted (ERROR while the core is in reset).
     - bench ``reset_core`` and ``reset_fabric`` at several phases; unit ``ctrl``
   * - DR-08
     - Accesses in the first three ``hclk`` cycles after ``hresetn`` rises are dropped while HREADYOUT completes them OKAY.
     - serious
     - The AHB slave takes ``hresetn`` directly as its synchronous reset, timed as an AHB input.
     - bench ``reset_fabric`` (write and read in the first cycle after release); unit ``ctrl``
   * - DR-09
     - Four SRAMs along the 76 um north edge need 86 um rotated, and unrotated leave 4.6 um per lane for 276 pins and their hold buffers.
     - serious
     - Each lane's two SRAMs are stacked in one column at the west or east edge, pin edge facing the lane's logic, with an 8 um channel.
     - ``lane_pair`` floorplan and placement; ``scripts/check_floorplan.tcl`` (macro orientation, keep-outs)
   * - DR-10
     - The top row's SRAMs form a strip of about 6.6 W/mm2 along the die edge. With 50 um bumps the top's drop is 2.3 to 4.8%, above a 2.0% share.
     - serious
     - The 3% is split 0.6% partition and 2.4% top, each rail on its own 50 um bump grid with rows of bumps over the SRAM columns, and sign-off is fed at the bump footprints.
     - sign-off ``ir`` at both levels with the bump map as the top's sources
   * - DR-11
     - WHERE (lane >= 8), then RIMIN over values equal to the identity 0x7FFFFFFF: all inputs tie and inactive lane 0 is reported.
     - moderate
     - An active bit climbs the tree with each value, and an inactive input loses every compare, ties included.
     - bench ``reduce`` (ties, identity values, NaN, -0 and +0, no active lane)
   * - DR-12
     - The plan said both that inactive lanes write no neighbor register and that shifts run in every lane.
     - moderate
     - Every write of the neighbor register ignores the predicate.
     - bench ``predication`` and ``neighbor`` (shifts under WHERE)
   * - DR-13
     - Eight outstanding bursts of a 4-beat row with a 40-cycle round trip give 0.8 beats a cycle.
     - moderate
     - Up to 16 bursts and 128 beats are outstanding, which gives full rate for rows of 8 beats or more up to a 100-cycle round trip. The specification gives the rate of shorter rows.
     - unit ``io`` (short and long rows at 100 cycles of latency); bench ``banks``
   * - DR-14
     - Without a queue bypass the broadcast takes 6 cycles and leaves no spare for a layout station.
     - moderate
     - An op reaching an empty queue goes from the input register straight to the issue register, so 5 cycles are planned.
     - latency bench at RTL and on the final netlists
   * - DR-15
     - Busy and error cross through separate synchronizers, so a read between them shows "done, no error" after a failed scatter.
     - moderate
     - Status crosses as one held word qualified by the acknowledge toggle, and a STATUS read returns a word taken after the read began.
     - bench ``axi_error`` (STATUS polled from the first cycle)
   * - DR-16
     - Both latency bounds start or end on internal registers, which the sign-off bench may not reach.
     - moderate
     - The latency bench measures both through kept register names at RTL and on the final netlists. The sign-off bench checks only the port-level total.
     - latency bench; every bench run prints ``op_to_result_cycles``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-17
     - At power-up the AXI master's outstanding counters hold random values, so the drain waits for R beats that never come and the core stays in reset. A chip reset in mid-burst does the same, because the NoC forgets its transactions.
     - serious
     - A new input ``axi_aresetn``, asserted at power-up and with every NoC reset, clears the master at once without a drain and holds the core in reset. The drain stays for ``rst_n`` alone.
     - bench ``reset_axi``; every gate-level run starts from random state with ``axi_aresetn`` asserted
   * - DR-18
     - Bank 0 released, D1 scatters rows 0 to 15 and D2 gathers into the same rows. With WREADY held low, D2's R beats overwrite rows that D1 has not read yet.
     - serious
     - A transfer's data moves only once every earlier transfer has finished its accesses to the same bank. Addresses may still go out early.
     - unit ``io`` (scatter then gather on one bank with W back-pressure); bench ``banks``
   * - DR-19
     - The controller fills the descriptor queue and then rings a doorbell for a fourth transfer while the first waits for a RELEASE that the same controller must send. HREADYOUT stays low for good.
     - serious
     - A doorbell to a full queue is answered ERROR at once, and STATUS shows the free entries.
     - bench ``banks`` (refused doorbell on a full queue)
   * - DR-20
     - D1 scatters to 0x1000 and D2 then gathers from 0x1000. AXI orders no read against a write, so D2 can read the old data.
     - moderate
     - Memory order between transfers is free, and the specification says so. A descriptor with the ``ordered`` flag issues its first address only after every earlier transfer has all its responses.
     - bench ``banks`` (an ordered gather of a scattered block); unit ``io``
   * - DR-21
     - RELEASE 0, register ops, RELEASE 0, a load from bank 0, with two ``ret`` transfers queued on bank 0. The second RELEASE issues while I/O still owns the bank and is lost, so the load reads D1's data and D2 waits for good.
     - serious
     - A RELEASE waits at issue until compute owns its bank.
     - bench ``banks``; unit ``issue``
   * - DR-22
     - A fabric reset lands while the core copies a descriptor that the crossing holds, so the core can take a mix of old and cleared bits.
     - serious
     - The command crosses from holding registers that have no reset and are loaded only while both handshake halves are idle. ``hresetn`` clears only the registers that software sees.
     - bench ``reset_fabric``; unit ``ctrl`` (reset at several phases around a doorbell)

Third review: the release 1.1 ECO
---------------------------------

The plan of the WAIT_COUNT ECO (``doc/eco.rst``) was reviewed by reading,
against the requirements and the specification, before its RTL was
written. The bench runs named below are those of the ECO's configuration,
``signoff/simd_array_eco.toml``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - The new clock gate drives the 32 count flops directly: 32 SDFH clock pins are 15.7 fF, where the gate's rising slew is about 62 ps before wire, over the 60 ps clock slew limit. Every other gate of the tree drives a clock buffer.
     - serious
     - The ECO puts a clock buffer under the new gate, as the tree does, and the gate itself takes its clock from the nearest leaf of the core clock's tree, never from the port.
     - sign-off ``clocks`` and ``electrical`` of the ECO top
   * - DR-24
     - ``ctrl_core`` has no ``scan_en``, so the count's gate has no test enable. In shift its flops clock only when ``wait_bank | rst`` happens to be 1, and the chain through them loses data.
     - serious
     - ``ctrl_core`` gets a ``scan_en`` input, wired in ``simd_array``, to the gate's test enable.
     - ``make scan-shift`` on the ECO netlist
   * - DR-25
     - The top's nine ``clk`` chains hold 602 and 603 flops against a limit of 610. All 51 new ``clk`` flops in one chain make it 654.
     - moderate
     - The new flops join in runs of at most 7, each run in a chain that has none yet, so every chain stays at 610 or fewer.
     - ``make scan-shift`` on the ECO netlist (chain lengths in its log)
   * - DR-26
     - The bench already has twelve runs, the most that sign-off takes, so new runs for the count fail the bench check.
     - moderate
     - The count's checks go into the existing runs.
     - sign-off ``bench`` of the ECO configuration
   * - DR-27
     - With ``hclk`` at exactly twice ``clk`` and one phase a run, every read of a run meets the crossing at the same phase, so reads at other phases are never tried.
     - moderate
     - A run has ``hclk`` slightly off twice ``clk``, so that the phase slides over the run, and reads that meet a core reset are stepped over the handshake.
     - bench (see ``tb/pending`` of the ECO copy for the runs that carry it)
   * - DR-28
     - The wrap from 2^32 - 1 to 0 takes 4.3e9 cycles, which no bench run reaches, so a mutant with the top bit stuck at 0 survives.
     - moderate
     - A unit test loads the count near the top and checks the wrap; equivalence carries it to the netlist.
     - unit ``ctrl`` of the ECO copy
   * - DR-29
     - The reference model has no cycle timing, so it cannot give an exact count to compare against.
     - moderate
     - The count is checked against bounds that the specification states from the reads' address phases and last wait states, and against 0 where the model knows that no operation can have waited.
     - bench ``banks`` and ``workload``
   * - DR-30
     - Repair buffers of the ECO are put in no region, and legalisation keeps such a cell out of every region, so a buffer on a path inside the hub is moved out of it.
     - moderate
     - Every cell added by the ECO, its repair's among them, joins the hub's region before legalisation.
     - the ECO stage's log (cells added by repair); sign-off ``placement``
   * - DR-31
     - A sweep of dead gates that counts only D pins as loads removes the enable logic of the descriptor registers' clock gates, which shares gates with the changed cones.
     - moderate
     - The sweep starts only from the nets that the moved D pins left, counts every input pin and port as a load, and never removes registers, clock gates or partitions.
     - sign-off ``equiv`` of the ECO netlist against the patched synthesis
   * - DR-32
     - The copied cones come unbuffered from synthesis, and ``core_rst`` and the count-read select gain many loads.
     - minor
     - The ECO repairs slew and capacitance, and setup and hold, on the new cells with every start cell held, and routes the result.
     - sign-off ``electrical`` and ``slack`` of the ECO top
   * - DR-33
     - The names of the dead gates and of the fill under new cells are known only after the ECO has run, so ``[frozen]`` cannot list them beforehand, and fill placed anew gets new names.
     - minor
     - The ECO puts back every fill cell of the hub by name where no new cell stands, and writes the cells it removed to a list from which the configuration's ``except`` is made.
     - sign-off ``frozen`` of the ECO top
   * - DR-34
     - A read of WAIT_COUNT while the core is in reset that simply leaves ``ahb_hrdata`` alone returns the last read's data instead of 0.
     - minor
     - The slave writes 0 for a count read answered locally.
     - bench ``reset_core`` (a non-zero read before the read in reset)
   * - DR-35
     - The specification's reset sections said that a core reset leaves the AHB registers alone, a fabric reset clears them and a register read after ``hresetn`` completes at once, each of which WAIT_COUNT breaks; it also left open when the count is taken and which cycles count.
     - minor
     - ``doc/interface.rst`` states the count's sampling cycle, the read bounds, the lag of the slave's view of the core reset, and WAIT_COUNT's behaviour under each reset; ``doc/spec.rst`` lists the fourth command.
     - the bench checks above, written from that text

Fourth review: the 1 GHz grade
------------------------------

The grade's plan (``doc/spec.rst``, section "1 GHz grade") was reviewed by
reading, against the requirements, the specification and the grade's
constraints and limits, after the trial at 1.000 ns
(``runs/2026-12-21-1ghz-trial.rst``) and before any setting of the grade
was changed. The cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-36
     - The plan kept the boundary-skew limit at 50 ps, from ``red_valid`` changing 45 ps after the registers in the 900 MHz fast view. In the 1 GHz partition's fast view ``red_data[2]`` changes 31.5 ps after them, which leaves (31.5 - 14) / 0.6 = 29 ps at SS. Even at 900 MHz ``io_rdata[5]`` changed first (39.7 ps, so 43 ps). ``scripts/port_skew.tcl`` held a fixed 50 ps, so a grade layout with 30 to 50 ps of station skew would have passed.
     - moderate
     - The limit is derived in every run from the partition's fast view, over every output that a top register captures (``scripts/boundary_skew_limit.py``): 29.1 ps for the grade and 42.9 ps for release 1.1's partition. ``make port-skew-bad`` adds a fast view whose ``red_valid`` changes 10% earlier.
     - ``make GRADE=1ghz port-skew`` and ``make port-skew-bad``
   * - DR-37
     - The plan said a port path needs about 24 ps more at the top than flat timing shows, and set the ECO's sizing margin from that. In the trial the two references were 472.0 ps (top) and 473.8 ps (flat), and ``scan_in[15]`` read +6.2 ps at the top and +4.5 ps flat, so the shift is the build's own, not 24 ps. A later flat reference also helps outputs rather than costing them.
     - moderate
     - The specification gives the shift by build (23.8 ps at ``c694c0d``, 20.0 ps at release 1.1, 1.8 ps in the trial) and states that it tightens inputs only; the grade is judged on its own flat run.
     - ``make GRADE=1ghz top-flat-timing`` beside the grade's top sign-off
   * - DR-38
     - The grade's tightest paths at both levels' edges are the scan ports in the functional mode (``scan_in[15]`` into a partition's first flop's SI, +6.2 ps), which carry no data there, since ``scan_en`` is held at 0 and the shift mode times them at 10 ns. The plan spent its reserve of scan-wire repeaters on them without a written reason for their budget.
     - moderate
     - The budget is kept as a guard, with its reason written in the specification: an at-speed test can later use the wires without new routing, and every port stays constrained. No exception is added.
     - sign-off ``slack`` of both grades' tops and flat timing of the grade
   * - DR-39
     - The plan cited -107.4 ps after global routing on the 900 MHz views as the reason for the 1 GHz views, but the 1 GHz views read -122.5 ps at the same stage. The 1 GHz view's ``scan_out`` arcs are later on 6 of 8 chains, and its outputs average only 3.9 ps earlier.
     - minor
     - The plan now cites what does differ (placement -225.7 against -160.7 ps, hold at the tree stage -12.3 against +10.0 ps) and states that the top is timed on the partition it holds.
     - the trial record
   * - DR-40
     - The comment at the head of ``signoff/lane_pair_1ghz.limits.toml`` says the port budgets are those of the 900 MHz grade. The partition keeps 400 ps inside and 567 ps outside at 1 GHz, not 444 and 634.
     - minor
     - The limits file is the specification's and holds no partition port budget, so it stays as it is; the budgets are in ``constraints/1ghz/period.sdc`` and ``signoff/lane_pair_1ghz.toml``.
     - none needed

These cases held: every budget of the plan recomputes (567, 167, 123, 523,
467, 1,078 and 5,967 ps), and each hop's 900 MHz slack in the hop table is
that of the bus plan. Hold on the neighbor hops with the 1 GHz views leaves
about 60 ps of pin skew at FF. The trial's final layouts hold 1.46% SLVT in
the partition and 5.00% in the top, about 1.9% over the array. The drop
estimate scales as stated (1.65% of 3%). The ``scan_en`` cut is needed both
ways, since the clocks' edges come 2 ps apart, and no other path between
``clk`` and ``hclk`` lost its bound: the crossings follow the core period
and kept over 800 ps.

Fifth review: transfer order and the reset edges
------------------------------------------------

The I/O channel's new start rule and queue freeing (``doc/interface.rst``,
"Transfers" and "Doorbell, status and the crossing"), and the reset edges of
the AXI VALIDs and ``op_ready``, were reviewed against the requirements and
the plan by working programs through the documents and the RTL of
``eco/queue_and_reset.patch``, cycle by cycle, in a directed bench of the
review's own beside the project's bench. The first version of the rule, a
start only on an owned bank, is the one that DR-43 found wanting.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-41
     - RELEASE 1, a reduction on bank 1, RELEASE 0; D1 a gather into bank 0 with ``ret``, D2 a gather into bank 1. D1's addresses go out first and its R beats wait for RELEASE 0, which waits behind the reduction, which waits for D2, whose beats cannot pass D1's: STATUS stays 0xE8. The same with two scatters on the W channel.
     - serious
     - A transfer starts only when its bank is owned by the I/O channel or its RELEASE is certain (DR-43), and never behind an earlier transfer that returns the same bank. A head that may not start changes places with a later transfer on the other bank that may, unless that one is ordered.
     - bench ``banks`` (transfer order programs, two gathers, two scatters and both mixed orders, each also behind a finished transfer)
   * - DR-42
     - D1 a scatter from bank 0 that waits for RELEASE 0, D2 a gather into bank 1 that completes; D3 is refused, because only the head's entry was freed, and the program hangs as in DR-41.
     - serious
     - Either entry is freed when its own transfer completes; the next start is chosen from the entries' state, and STATUS ``wait_release`` follows the oldest entry in AHB write order.
     - bench ``banks`` (freed-entry program); unit ``io``
   * - DR-43
     - With starts only on an owned bank, the AXI channel idles about one NoC round trip at every bank change whose RELEASE comes after the current transfer's last address. A balanced double-buffered kernel at a 100-cycle round trip fell from 0.978 beats and 15.66 FMAs a cycle to 0.80 and 12.8, which undoes DR-04.
     - serious
     - The issue unit reports, from a register, a RELEASE of each bank that has issued or waits in its queue with no op on the other bank ahead of it. Such a RELEASE issues whatever the I/O channel does, so a transfer on that bank may start and its beats wait on ``axi_rready``, as before. The kernel is back at 0.978 and 15.66 at round trips of 20, 50 and 100 cycles.
     - the review's ``pingpong`` and ``late_release`` cases; unit ``io`` (``drain_gather`` starts a gather behind a RELEASE on its way); bench ``workload``
   * - DR-44
     - Two transfers that wait for RELEASEs fill the queue, and the reduction that those RELEASEs wait behind needs a third transfer, whose doorbell is refused on every retry.
     - moderate
     - No queue of fixed size can take it. The interface now states that while both entries wait for RELEASEs every doorbell is refused, so a program must not make those RELEASEs wait for a transfer that it has not yet queued.
     - none needed (a rule of the documents)
   * - DR-45
     - DR-41's program with D2 ordered still hangs: D2 waits for D1, D1 for RELEASE 0, and RELEASE 0 for D2's return of bank 1.
     - minor
     - The ordered flag asks for exactly that wait. The interface now states that the RELEASE an earlier transfer waits for must not depend on an ordered transfer behind it.
     - none needed (a rule of the documents)
   * - DR-46
     - ``axi_aresetn`` low after edge E: a raised ARVALID, AWVALID or WVALID is still high after E+1, and ``op_ready`` is still high then, so an op is taken at E+2 by an issue unit already in reset.
     - serious
     - The VALID registers also reset from the pin itself, and ``op_ready`` from the core reset's next state, so both are low after E+1 and in every cycle of the issue unit's reset. The rest of the AXI master keeps the registered reset, so the pin reaches four flops only.
     - bench ``reset_axi`` and ``reset_core`` (reset edge trials, also a one-cycle ``axi_aresetn``)

These cases held: gathers and scatters in either order and mixed on both
banks; both entries on one bank with ``ret``, where the second transfer
issues no address until the second RELEASE; a swap with its RELEASE 0 to
300 cycles later, with every gathered and scattered word intact; STATUS
across a swap and across freeing in either order; a core reset in the
middle of a swapped queue with eight bursts outstanding, whose drain took
all 128 beats; ``axi_aresetn`` of one and of three cycles with each VALID
held against a low READY; and the project's bench runs ``workload``,
``banks`` (also at another ``hclk`` phase), ``reset_core``, ``reset_axi``,
``reset_fabric``, ``axi_error`` and ``hazards``.
