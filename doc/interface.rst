Interface specification
=======================

Lubango-SIMD is a 16-lane FP32 SIMD array. The top level ``simd_array``
takes decoded operations from the cluster's scalar controller, queues them
and broadcasts each one to all lanes in lockstep. Eight copies of the
partition ``lane_pair`` hold two lanes each. This document gives what is
seen at the ports and in the registers, completely enough to verify the
design from it. The architecture and floorplan are in ``doc/spec.rst``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 900 MHz (1.111 ns). Every port below runs on it except ``ahb_*``.
   * - ``hclk``
     - in
     - fabric clock, 450 MHz (2.222 ns), asynchronous to ``clk``. It may also run slower, at any phase to ``clk``. Clocks the AHB-Lite slave and its registers only.
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous input. It must be held low for at least 8 ``clk`` cycles.
   * - ``hresetn``
     - in
     - fabric reset, active low. Asserted and released synchronously to ``hclk``, as AHB-Lite requires.
   * - ``axi_aresetn``
     - in
     - AXI interface reset, active low, synchronous to ``clk``. Asserted at power-up and whenever the NoC router is reset. ARVALID, AWVALID and WVALID are low after the first ``clk`` edge that samples it low, and the rest of the AXI master is cleared at the next edge, with no drain. It holds the core in reset.

All flip-flops use synchronous reset. ``rst_n`` passes a two-flop
synchronizer and one register stage in the top and one at each partition
input, so the core leaves reset 4 ``clk`` cycles after ``rst_n`` rises
(more while the AXI drain below is running).

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - shift enable. It also enables every clock gate (test enable), so all flops shift.
   * - ``scan_in[73:0]``
     - in
     - chain inputs. Bits 0 to 63 feed the partitions (partition ``p`` owns bits ``8p`` to ``8p+7``), bits 64 to 72 the top's ``clk`` chains and bit 73 its ``hclk`` chain.
   * - ``scan_out[73:0]``
     - out
     - chain outputs, in the same order.

Functional mode holds ``scan_en`` low. The scan chains are stitched by the
layout flow, so in the RTL ``scan_out`` is driven low.

Op link
-------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``op_valid``
     - in
     - an operation is offered
   * - ``op_ready``
     - out
     - registered: the issue queue can take one more operation. Low in every cycle in which the issue unit is in reset.
   * - ``op_data[63:0]``
     - in
     - the operation, encoded as below
   * - ``op_scalar[31:0]``
     - in
     - the operation's scalar operand

An operation is transferred in a cycle in which ``op_valid`` and
``op_ready`` are both high. ``op_valid`` may be raised without waiting for
``op_ready``; ``op_data`` and ``op_scalar`` need be stable only in the
transfer cycle. The queue holds 8 operations, the one waiting at its head
included. Operations execute in the order received.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``res_valid``
     - out
     - high for one cycle for each reduction operation
   * - ``res_data[31:0]``
     - out
     - the reduced value
   * - ``res_lane[3:0]``
     - out
     - the winning lane
   * - ``res_none``
     - out
     - no lane was active; ``res_data`` is then the operation's identity and ``res_lane`` is 0

The result port has no back-pressure. The ``res_*`` outputs hold their
values between results.

Operation encoding
------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [5:0]
     - ``opcode``
     - operation, table below
   * - [10:6]
     - ``rd``
     - destination register
   * - [15:11]
     - ``ra``
     - first source register
   * - [20:16]
     - ``rb``
     - second source register
   * - [25:21]
     - ``rc``
     - third source register
   * - [26]
     - ``bank``
     - local-memory bank of a memory operand, a store or a RELEASE
   * - [34:27]
     - ``addr``
     - half-word address: ``addr[7:1]`` is the bank row, ``addr[0]`` the half (0 low, 1 high)
   * - [42:35]
     - ``stride``
     - signed half-word stride added to ``addr`` at each repeat, modulo 256
   * - [50:43]
     - ``repeat``
     - the operation issues ``repeat + 1`` times
   * - [54:51]
     - ``step``
     - add one to ``rd`` (bit 51), ``ra`` (52), ``rb`` (53), ``rc`` (54) at each repeat, modulo ``NUM_REGS``
   * - [57:55]
     - ``asel``
     - source of operand ``a``: 0 register ``ra``, 1 scalar, 2 memory half-word ``bank``/``addr``, 3 own neighbor register, 4 lane index (0 to 15, as an integer)
   * - [63:58]
     - reserved
     - must be zero

``NUM_REGS`` is 24. Register numbers at or above ``NUM_REGS`` wrap modulo
``NUM_REGS``. Operand ``b`` is register ``rb`` and operand ``c`` is register
``rc``. ``asel`` values 5 to 7 read as 0 (register).

.. list-table:: Opcodes
   :header-rows: 1

   * - code
     - name
     - result, written to ``rd`` in active lanes unless stated
     - reads
   * - 0x00
     - NOP
     - nothing
     - none
   * - 0x01
     - FMA
     - ``a * b + c``, one rounding
     - a, b, c
   * - 0x02
     - FADD
     - ``a + c`` (an FMA with ``b`` = 1.0)
     - a, c
   * - 0x03
     - FMUL
     - ``a * b`` (an FMA with ``c`` = -0.0)
     - a, b
   * - 0x04
     - MOV
     - ``a``
     - a
   * - 0x08
     - FEQ
     - the integer 1 if ``a == b`` (FP), else 0
     - a, b
   * - 0x09
     - FLT
     - the integer 1 if ``a < b`` (FP), else 0
     - a, b
   * - 0x0A
     - FLE
     - the integer 1 if ``a <= b`` (FP), else 0
     - a, b
   * - 0x0B
     - FMIN
     - IEEE 754-2019 minimumNumber(a, b)
     - a, b
   * - 0x0C
     - FMAX
     - IEEE 754-2019 maximumNumber(a, b)
     - a, b
   * - 0x0D
     - IEQ
     - 1 if ``a == b`` (integer), else 0
     - a, b
   * - 0x0E
     - ILT
     - 1 if ``a < b`` (signed), else 0
     - a, b
   * - 0x0F
     - ILE
     - 1 if ``a <= b`` (signed), else 0
     - a, b
   * - 0x10
     - IMIN
     - signed minimum
     - a, b
   * - 0x11
     - IMAX
     - signed maximum
     - a, b
   * - 0x12
     - CVTIF
     - int32 ``a`` converted to FP32, round to nearest even
     - a
   * - 0x13
     - CVTFI
     - FP32 ``a`` converted to int32, round to nearest even, saturating; NaN gives 0
     - a
   * - 0x18
     - STORE
     - bank row ``addr[7:1]`` of ``bank`` gets ``{R[rb], R[ra]}`` (``ra`` in bits 31:0); ``addr[0]`` is ignored; no register write
     - ra, rb
   * - 0x19
     - NBLO
     - neighbor register gets the lower lane's neighbor register (lane 0: the scalar); every lane; no register write
     - none
   * - 0x1A
     - NBHI
     - neighbor register gets the higher lane's neighbor register (lane 15: the scalar); every lane; no register write
     - none
   * - 0x1B
     - NBLOAD
     - neighbor register gets ``a``; every lane; no register write
     - a
   * - 0x20
     - WHERE
     - push the enable; enable becomes ``enable & (R[ra] != 0)``; ``asel`` is ignored
     - ra
   * - 0x21
     - ELSEWHERE
     - enable becomes ``top & !enable``, where ``top`` is the pushed enable
     - none
   * - 0x22
     - ENDWHERE
     - pop the enable
     - none
   * - 0x28
     - RADD
     - reduction: integer sum of ``a`` modulo 2^32
     - a
   * - 0x29
     - RIMIN
     - reduction: signed minimum of ``a``
     - a
   * - 0x2A
     - RIMAX
     - reduction: signed maximum of ``a``
     - a
   * - 0x2B
     - RFMIN
     - reduction: FP minimumNumber of ``a``
     - a
   * - 0x2C
     - RFMAX
     - reduction: FP maximumNumber of ``a``
     - a
   * - 0x2D
     - ROR
     - reduction: bitwise OR of ``a``
     - a
   * - 0x30
     - RELEASE
     - hand ``bank`` to the I/O channel
     - none

Any other opcode behaves as NOP. "a" in the last column counts as a
register read only where ``asel`` is 0 or 5 to 7.

Arithmetic
~~~~~~~~~~

FMA, FADD and FMUL are IEEE 754 binary32 with round to nearest even,
subnormal inputs and outputs, and one rounding. A NaN result is always the
canonical quiet NaN 0x7FC00000. The sign of an exact zero sum follows IEEE
754 (``x - x`` is +0; ``-0 + -0`` is -0). Exceptions raise no flags.

FMIN and FMAX order -0 below +0. A NaN operand loses to a number; two NaNs
give the canonical NaN. FEQ, FLT and FLE are false when either operand is a
NaN, and -0 equals +0 in them. CVTFI saturates to 0x7FFFFFFF and
0x80000000 and gives 0 for a NaN.

Predication
~~~~~~~~~~~

Every lane holds an enable bit and an 8-entry enable stack. After reset
the enable is 1 and the stack is empty. Registers, neighbor registers and
bank contents are undefined after reset. An inactive lane (enable 0) writes
no register and no memory, and its reduction input is marked inactive.
Shifts, NBLOAD and the three predication operations act in every lane.
Each operation sees exactly the enables left by the operations before it.

The depth of the stack is counted once, in the issue unit. A WHERE at
depth 8 (overflow), and an ELSEWHERE or ENDWHERE at depth 0 (underflow),
is dropped and sets a sticky status bit.

Reductions
~~~~~~~~~~

Each lane's value climbs the tree with its active bit. An inactive input
loses every comparison, ties included. Min and max return the lowest
active lane among equal winners; RFMIN and RFMAX compare as FMIN and FMAX,
so -0 wins a minimum against +0. ROR returns the lowest active lane whose
value is non-zero; where every active value is zero, ``res_data`` is 0 and
``res_lane`` is the lowest active lane. RADD returns lane index 0. With no active
lane, ``res_none`` is 1, ``res_lane`` is 0 and ``res_data`` is the
identity: 0 for RADD and ROR, 0x7FFFFFFF for RIMIN, 0x80000000 for RIMAX
and 0x7FC00000 for RFMIN and RFMAX.

An RFMIN or RFMAX whose result is a NaN (every active value is a NaN)
returns the canonical NaN 0x7FC00000 and the lowest active lane. A
reduction with ``repeat`` gives one result for each instance. MOV copies a
NaN's bits unchanged.

Local memory and banks
~~~~~~~~~~~~~~~~~~~~~~

Each lane has two banks of 128 rows x 64 bits. A memory operand
(``asel`` = 2) reads the half-word ``addr[0]`` of row ``addr[7:1]`` of bank
``bank``. A STORE writes a whole row. A STORE followed by a read of the same
row in the next operation returns the stored data.

Each bank has an owner, compute or I/O; both are compute after reset. A
RELEASE hands its bank to the I/O channel once every earlier operation has
passed the memory stage. A RELEASE waits at issue while its bank is not
owned by compute. A memory operation (memory operand or STORE) on a
released bank waits at issue until the bank returns. Operations on the
other bank and register-only operations go on, but only behind the waiting
operation, because the queue never reorders. Any operation with ``asel`` = 2
counts as a memory operation here, whatever its opcode. ``wait_bank`` in
STATUS is also set while a RELEASE waits for its bank. Operations ahead of a
RELEASE see the bank's old contents and operations after it see the
transfer's result, whatever the timing of the op link against AHB.

Issue and hazards
~~~~~~~~~~~~~~~~~

The head of the queue issues ``repeat + 1`` times, one instance a cycle
unless held. An operation issues at the earliest 2 cycles after its
handshake on the op link. An operation is held while a source register is
still to be written by an operation issued before it, so a dependent
operation issues 6 cycles after its producer. No lane ever stalls. The
neighbor register is read and written in the memory stage, so shifts and
reads of the neighbor register need no wait.

I/O channel (AXI4 master)
-------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - description
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wlast``
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[31:0]``, ``axi_arlen[7:0]``
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[127:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - read data

The master uses one ID, which is left out of the ports, and always 16-byte
INCR bursts (AxSIZE and AxBURST take their AXI defaults and are left out).
Bursts carry 1 to 16 beats and never cross a 4 KB boundary, so
``axi_*len[7:4]`` and ``axi_*addr[3:0]`` are always 0. ``axi_wstrb`` is all
ones, except in the reset drain.

Transfers
~~~~~~~~~

A descriptor moves ``row_beats x row_count`` beats. Row ``r`` starts at
``base + r * stride``, and its beats are consecutive 16-byte words. Beat
``k`` of the transfer (counted over all rows) belongs to partition
``k mod 8`` and bank row ``first_row + k div 8``. Its bits 63:0 are the
even lane's row and its bits 127:64 the odd lane's. A gather (``dir`` = 0)
reads the NoC and writes the bank; a scatter (``dir`` = 1) reads the bank
and writes the NoC.

Transfers start (issue their first address) one at a time, and never
behind an earlier unfinished transfer on the same bank with the ``ret``
flag. A transfer starts when its bank is owned by the I/O channel, or when
a RELEASE of its bank has issued or waits in the issue queue with no op
ahead of it that uses the other bank (a memory op, STORE or RELEASE). Such
a RELEASE issues whatever the I/O channel does, so a started transfer
waits for its bank only for a bounded time. Transfers on one bank start in
AHB write order. A transfer on the other bank may start ahead of an
earlier one whose RELEASE is not yet on its way, unless it has the
``ordered`` flag. For example, a gather into bank 0 that waits for a
RELEASE 0 queued behind an op on bank 1 lets a later gather into the
released bank 1 run to completion.

A started transfer's data moves once its bank is owned by the I/O channel
and every earlier transfer has finished its own accesses to that bank. A gather holds ``axi_rready`` low until it
may write the bank; otherwise ``axi_rready`` is high while a gather is
active. A scatter sends W data only once it may read the bank. A transfer
that has not started makes no bank access and returns no bank.

Up to 16 read bursts and 128 read beats may be outstanding. A transfer
that may start by then issues its first address right after the current
one's last on the same channel, and on the other channel it may come
before that address's handshake.

Memory order between transfers is free: AXI orders no read against a
write, so a gather that follows a scatter to the same address can return
the old data, and two scatters on different banks can reach the NoC in
either order. A descriptor with the ``ordered`` flag issues its first
address only after every earlier transfer, and every later one that
started ahead of it, has received all its R beats and B responses. The
RELEASE that an earlier transfer waits for must therefore not depend on an
ordered transfer behind it.

When a transfer with the ``ret`` flag has finished its last bank access,
its bank returns to compute.

An error response (SLVERR or DECERR) sets the sticky ``err_axi`` bit. The
transfer still completes every AXI handshake that it started, and its
data is written as received.

Reset drain
~~~~~~~~~~~

On a core reset (``rst_n`` alone) the master first drains: it issues no new
address, holds a raised VALID until its handshake, finishes every accepted
write burst with ``axi_wstrb`` = 0 beats, and accepts and drops R beats and
B responses until nothing is outstanding. Only then is the core reset
released, so the core reset is stretched by the drain. ``axi_aresetn``
clears the master without a drain, its VALIDs at the first edge that
samples it.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[7:0]``
     - in
     - byte address within the slave
   * - ``ahb_htrans[1:0]``
     - in
     - NONSEQ and SEQ are transfers; IDLE and BUSY are not
   * - ``ahb_hwrite``
     - in
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - must be 2 (word); any other size gets an ERROR response, and a write of another size changes nothing
   * - ``ahb_hwdata[31:0]``
     - in
     - write data
   * - ``ahb_hready``
     - in
     - the previous transfer has completed
   * - ``ahb_hreadyout``
     - out
     - this slave's transfer completes
   * - ``ahb_hresp``
     - out
     - ERROR, given in the standard two cycles
   * - ``ahb_hrdata[31:0]``
     - out
     - read data

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``DESC_BASE``
     - RW
     - base address; bits 3:0 must be 0
   * - 0x04
     - ``DESC_STRIDE``
     - RW
     - row stride in bytes, added modulo 2^32; bits 3:0 must be 0
   * - 0x08
     - ``DESC_SHAPE``
     - RW
     - ``row_beats`` [10:0], ``row_count`` [26:16]
   * - 0x0C
     - ``DESC_CTRL``
     - RW
     - ``first_row`` [6:0], ``bank`` [8], ``dir`` [9] (0 gather, 1 scatter), ``ret`` [10], ``ordered`` [11]
   * - 0x10
     - ``DOORBELL``
     - W
     - any write queues the descriptor held in the four registers above
   * - 0x14
     - ``STATUS``
     - R, W1C
     - the status word below; writing ones clears those sticky bits
   * - 0x18
     - ``WAIT_COUNT``
     - R
     - ``clk`` cycles in which ``wait_bank`` was 1, modulo 2^32; writes are ignored (added in release 1.1)

The slave decodes ``ahb_haddr[7:2]``. Unlisted offsets, and a read of
DOORBELL, read as 0 and ignore writes. A write to WAIT_COUNT is answered OKAY
and changes nothing. A transfer with ``ahb_hsize`` other
than 2 gets ERROR at every offset. The descriptor registers reset to 0, and
their unlisted bits read as 0.

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``core_reset``
     - the core is in reset (the drain included)
   * - 2:1
     - ``desc_free``
     - free descriptor-queue entries (0 to 2)
   * - 3
     - ``io_busy``
     - a transfer is queued or active
   * - 4
     - ``bank0_io``
     - bank 0 is owned by the I/O channel
   * - 5
     - ``bank1_io``
     - bank 1 is owned by the I/O channel
   * - 6
     - ``wait_release``
     - the oldest transfer in AHB write order that still has bank accesses to make waits for its bank's RELEASE
   * - 7
     - ``wait_bank``
     - an operation waits at issue for a bank to return
   * - 8
     - ``err_axi``
     - sticky: an AXI error response was received
   * - 9
     - ``err_desc``
     - sticky: a descriptor was refused as bad
   * - 10
     - ``err_overflow``
     - sticky: a WHERE overflowed the enable stack
   * - 11
     - ``err_underflow``
     - sticky: an ELSEWHERE or ENDWHERE underflowed it
   * - 12
     - ``res_none``
     - sticky: a reduction found no active lane
   * - 13
     - ``op_idle``
     - the issue queue is empty and no operation is in flight

Bits 31:14 of STATUS read as 0. A core reset or ``axi_aresetn`` clears the
sticky bits.

Doorbell, status and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A doorbell write, a STATUS read, a STATUS write and a WAIT_COUNT read are
not posted: each
crosses to ``clk`` as one command through a request/acknowledge handshake,
and ``ahb_hreadyout`` stays low until the answer returns, for at most 8
wait states when no reset is under way (fewer with a slower ``hclk``).
Every other access completes with no wait state. The command is
sent from holding registers that have no reset and are loaded only while
both halves of the handshake are idle.

A doorbell is answered ERROR, and nothing is queued, when the core is in
reset, when the descriptor queue is full (``desc_free`` = 0), or when the
descriptor is bad. Only a bad descriptor sets ``err_desc``. A transfer
keeps its queue entry until it has finished, and each entry is freed as
soon as its own transfer has finished, in any order. A transfer that waits
for its RELEASE holds an entry: with one transfer waiting and another not
yet finished, a third doorbell is refused. While both entries hold
transfers that wait for RELEASEs, every doorbell is refused, so a program
must not make those RELEASEs wait for a transfer that it has not yet
queued. A descriptor
is bad when ``base`` or ``stride`` is not 16-byte aligned, ``row_beats``
or ``row_count`` is 0, ``row_beats`` is over 1024, or
``first_row * 8 + row_beats * row_count`` is over 1024.

A STATUS read returns a status word that the core took after the read
began. While the core is in reset, a STATUS read returns only
``core_reset`` = 1 without crossing, and a STATUS write is ignored. Both
answer after one wait state. A sticky bit whose event comes in the cycle
of its clear stays set. A bad descriptor sets ``err_desc`` even when the
queue is also full.

WAIT_COUNT (added in release 1.1) counts the ``clk`` cycles in which
STATUS ``wait_bank`` is 1. That bit is registered: it is 1 in the cycle
after one in which the operation at the head of the queue could not issue
because its bank was not owned by compute (a memory operation on a
released bank, or a RELEASE whose bank the I/O channel still owns), whether
or not a register hazard also held it. The count lets software measure the
compute lost to bank handover over a whole kernel, which STATUS can only
sample. It increases by one at the end of each such cycle and wraps from
2^32 - 1 to 0. One operation that waits adds one for each cycle by which it
issues later than it could have with its bank owned, and one more for each
waiting cycle in which a register hazard also held it. A core reset
(``rst_n``, for the whole stretch including the drain) and ``axi_aresetn``
clear it and hold it at 0. A fabric reset alone
leaves it counting.

A WAIT_COUNT read crosses to the core as a STATUS read does. The core takes
the count in the ``clk`` cycle in which the command reaches it, without
that cycle's own increment, and that cycle lies after the read's address
phase and before its last wait state. Take A as the rising ``hclk`` edge
that starts a read's address phase and E as the rising ``hclk`` edge that
ends its last wait state. For two reads with no core reset between them,
the second count less the first (modulo 2^32) is at most the number of
rising ``clk`` edges from A1 to E2. If the same operation waits for its bank
at both reads and all the time between them, it is also at least the number
of rising ``clk`` edges strictly between E1 and A2, less one.

The slave sees the core's reset through a synchronizer, as STATUS
``core_reset`` shows it: 2 to 3 ``hclk`` cycles after the core's reset
starts (``rst_n`` or ``axi_aresetn`` going low), and 2 to 3 ``hclk`` cycles
after it ends, which is 4 ``clk`` cycles after ``rst_n`` rises, or later
while the drain runs. While the slave sees the core in
reset, a WAIT_COUNT read returns 0 after one wait state without crossing. A
read that meets a core reset, one whose address phase comes before the
slave sees the reset and whose answer has not returned by then, returns
either the core's answer, which may be a count from before the reset, or
0. A read in the first ``hclk`` cycle after the slave sees the core leave
reset crosses and returns the count, which may already be above 0.

For example, with bank 1 released and no transfer queued for it, a load
from bank 1 waits at issue until a transfer with ``ret`` hands the bank
back. Reads taken 1,000 ``clk`` cycles apart while it waits differ by
1,000, within the bounds above, and a read after the bank returns gives the
whole wait, however long the transfer took.

A doorbell that meets a core reset is answered ERROR unless the core's
answer reached the slave first. The core may then have queued the
descriptor just before the reset, and the reset removes it after the
drain; read bursts that it had already issued are drained like any other.
So an ERROR to a doorbell during a core reset means that the transfer did
not complete, not that it never started.

Resets of one domain alone
--------------------------

Core reset (``rst_n`` low, ``hresetn`` high): the lanes and the issue unit
are held in reset from the moment ``rst_n`` has passed its synchronizer, so
operations in flight give no result. The I/O channel is cleared after the
AXI drain, and ``op_ready`` stays low until the core is out of reset. The
AHB registers keep their values (WAIT_COUNT and the STATUS sticky bits,
which are the core's, are cleared). STATUS
shows ``core_reset`` for the whole stretch, and doorbells are answered
ERROR.

Fabric reset (``hresetn`` low, ``rst_n`` high): the AHB registers and the
hclk half of the handshake are cleared, and WAIT_COUNT goes on counting. A transfer already taken by the
core runs to its end. A command caught by the reset is either executed
once or not at all, and a new command after the release is never lost or
run twice. The slave answers a transfer in the first ``hclk`` cycle after
``hresetn`` rises: a register write or read completes at once, and a
doorbell, STATUS or WAIT_COUNT access waits, with ``ahb_hreadyout`` low, until the
crossing is ready again.

``axi_aresetn`` low: as a core reset, without the drain.

Partition ``lane_pair``
-----------------------

Every output comes straight from a register and every input but the
straps goes straight into one.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock
   * - ``rst``
     - in
     - synchronous reset, active high, from the top's reset tree; registered once inside
   * - ``bc_valid``
     - in
     - a broadcast operation instance is on the bus
   * - ``bc_op[34:0]``
     - in
     - bits 34:0 of the instance (``opcode``, registers, ``bank``, ``addr``), with ``addr`` and the register numbers already stepped by the issue unit
   * - ``bc_asel[2:0]``
     - in
     - the instance's ``asel``
   * - ``bc_scalar[31:0]``
     - in
     - its scalar
   * - ``io_valid``
     - in
     - an I/O bank access
   * - ``io_write``
     - in
     - 1: gather beat, write ``io_wdata`` into the row; 0: scatter, read the row
   * - ``io_part[2:0]``
     - in
     - target partition; only the partition whose ``part_id`` matches acts
   * - ``io_bank``
     - in
     - bank
   * - ``io_row[6:0]``
     - in
     - bank row
   * - ``io_wdata[127:0]``
     - in
     - the beat: bits 63:0 to the even lane, 127:64 to the odd lane
   * - ``io_rvalid``
     - out
     - scatter read data is valid
   * - ``io_rdata[127:0]``
     - out
     - scatter read data, zero when ``io_rvalid`` is low
   * - ``red_valid``
     - out
     - a reduction value from this partition
   * - ``red_op[2:0]``
     - out
     - the reduction: 0 RADD, 1 RIMIN, 2 RIMAX, 3 RFMIN, 4 RFMAX, 5 ROR
   * - ``red_active``
     - out
     - at least one of the two lanes is active
   * - ``red_lane``
     - out
     - which lane won (0 even, 1 odd)
   * - ``red_data[31:0]``
     - out
     - the pair's reduced value
   * - ``nb_lo_in[31:0]``, ``nb_lo_out[31:0]``
     - in, out
     - neighbor link on the even lane's side (towards the lower lane numbers)
   * - ``nb_hi_in[31:0]``, ``nb_hi_out[31:0]``
     - in, out
     - neighbor link on the odd lane's side
   * - ``part_id[2:0]``
     - in
     - strap: this partition's number
   * - ``chain_lo_end``, ``chain_hi_end``
     - in
     - straps: the even lane takes the scalar in place of ``nb_lo_in`` (partition 0), the odd lane in place of ``nb_hi_in`` (partition 7)
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan

Lane ``2p`` is the even lane of partition ``p`` and lane ``2p+1`` its odd
lane. ``nb_lo_out`` of partition ``p`` drives ``nb_hi_in`` of partition
``p-1``, and ``nb_hi_out`` drives ``nb_lo_in`` of partition ``p+1``.

Pipeline timing
~~~~~~~~~~~~~~~

Cycle numbers count from the cycle in which an instance is in the issue
register (cycle 0).

.. list-table::
   :header-rows: 1

   * - cycle
     - register stage
     - work
   * - 0
     - issue register (top)
     - drives the broadcast bus
   * - 1, 2
     - stations 1 and 2 (top)
     - bus pipeline
   * - 3
     - partition input register
     - ``bc_*`` captured
   * - 4
     - D, decode register
     - decode; SRAM address, enable and write enable formed
   * - 5
     - R
     - three register reads (write-first against W); predicate sampled; WHERE, ELSEWHERE and ENDWHERE update the enable; STORE data formed; SRAM access at the end of R
   * - 6
     - M
     - SRAM read data; operand ``a`` selected; neighbor register written at the end of M; lane reduction register written at the end of M
   * - 7 to 10
     - E1 to E4
     - FMA; compare/convert result made in E1 and delayed to E4
   * - 11
     - W
     - register write at the end of W

A dependent operation issues at cycle 6 or later and reads in R at cycle
11, when its producer is in W, so the register file is write-first.

The lane reduction register is written at the end of M and holds the
value from cycle 7. The partition node register (8), the pair node (9), the
pair-to-quad station (10), the quad node (11), the root (12) and the result
register (13) follow, so ``res_valid`` rises 6 cycles after the lane
registers. An op sent to an idle array sees its result 15 cycles after its
handshake on the op link. The op input register captures an operation in cycle -1
when the queue is empty, so the broadcast latency from the op input
register to the decode register is 5 cycles.
