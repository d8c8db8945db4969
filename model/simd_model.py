"""Operation-level model of the simd_array: lanes, issue unit, banks, I/O channel and status."""

import os
import re
from collections import deque

import fp32

NUM_LANES = 16
NUM_PARTS = 8


def _package_value(name):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "simd_pkg.sv")
    with open(path) as source:
        match = re.search(r"parameter\s+int\s+%s\s*=\s*(\d+)\s*;" % name, source.read())
    if match is None:
        raise RuntimeError("%s not found in rtl/simd_pkg.sv" % name)
    return int(match.group(1))


# the register-file depth is the RTL's sizing parameter
NUM_REGS = _package_value("NUM_REGS")
STACK_DEPTH = 8
BANK_ROWS = 128
MEM_WORDS = 1 << 16
DESC_ENTRIES = 2
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# op fields
F_RD = 6
F_RA = 11
F_RB = 16
F_RC = 21
F_BANK = 26
F_ADDR = 27
F_STRIDE = 35
F_REPEAT = 43
F_STEP = 51
F_ASEL = 55

ASEL_REG = 0
ASEL_SCALAR = 1
ASEL_MEM = 2
ASEL_NEIGHBOR = 3
ASEL_LANE = 4

STEP_RD = 1
STEP_RA = 2
STEP_RB = 4
STEP_RC = 8

# opcodes
NOP = 0x00
FMA = 0x01
FADD = 0x02
FMUL = 0x03
MOV = 0x04
FEQ = 0x08
FLT = 0x09
FLE = 0x0A
FMIN = 0x0B
FMAX = 0x0C
IEQ = 0x0D
ILT = 0x0E
ILE = 0x0F
IMIN = 0x10
IMAX = 0x11
CVTIF = 0x12
CVTFI = 0x13
STORE = 0x18
NBLO = 0x19
NBHI = 0x1A
NBLOAD = 0x1B
WHERE = 0x20
ELSEWHERE = 0x21
ENDWHERE = 0x22
RADD = 0x28
RIMIN = 0x29
RIMAX = 0x2A
RFMIN = 0x2B
RFMAX = 0x2C
ROR = 0x2D
RELEASE = 0x30

OPCODE_NAMES = {
    NOP: "NOP", FMA: "FMA", FADD: "FADD", FMUL: "FMUL", MOV: "MOV",
    FEQ: "FEQ", FLT: "FLT", FLE: "FLE", FMIN: "FMIN", FMAX: "FMAX",
    IEQ: "IEQ", ILT: "ILT", ILE: "ILE", IMIN: "IMIN", IMAX: "IMAX",
    CVTIF: "CVTIF", CVTFI: "CVTFI", STORE: "STORE", NBLO: "NBLO",
    NBHI: "NBHI", NBLOAD: "NBLOAD", WHERE: "WHERE", ELSEWHERE: "ELSEWHERE",
    ENDWHERE: "ENDWHERE", RADD: "RADD", RIMIN: "RIMIN", RIMAX: "RIMAX",
    RFMIN: "RFMIN", RFMAX: "RFMAX", ROR: "ROR", RELEASE: "RELEASE",
}

# result of a two-operand op from (a, b); c is read only by FMA
BINARY = {
    FMUL: fp32.fmul, FEQ: fp32.feq, FLT: fp32.flt, FLE: fp32.fle,
    FMIN: fp32.fmin, FMAX: fp32.fmax, IEQ: fp32.ieq, ILT: fp32.ilt,
    ILE: fp32.ile, IMIN: fp32.imin, IMAX: fp32.imax,
}
UNARY = {MOV: lambda a: a, CVTIF: fp32.cvtif, CVTFI: fp32.cvtfi}
REDUCTIONS = (RADD, RIMIN, RIMAX, RFMIN, RFMAX, ROR)
READS_A = set(BINARY) | set(UNARY) | {FMA, FADD, NBLOAD} | set(REDUCTIONS)
READS_B = set(BINARY) | {FMA, STORE}
READS_C = {FMA, FADD}
IDENTITY = {RADD: 0, ROR: 0, RIMIN: 0x7FFFFFFF, RIMAX: 0x80000000,
            RFMIN: fp32.CANONICAL_NAN, RFMAX: fp32.CANONICAL_NAN}

# stimulus kinds
K_END = 0x00
K_OP = 0x01
K_AHB_WRITE = 0x02
K_DOORBELL = 0x03
K_DOORBELL_ERR = 0x04
K_WAIT = 0x05
K_SYNC = 0x06
K_STATUS_EXPECT = 0x07
K_STATUS_CLEAR = 0x08
K_COUNT_EXPECT = 0x09
KIND_NAMES = {
    K_END: "END", K_OP: "OP", K_AHB_WRITE: "AHB_WRITE", K_DOORBELL: "DOORBELL",
    K_DOORBELL_ERR: "DOORBELL_ERR", K_WAIT: "WAIT", K_SYNC: "SYNC",
    K_STATUS_EXPECT: "STATUS_EXPECT", K_STATUS_CLEAR: "STATUS_CLEAR",
    K_COUNT_EXPECT: "COUNT_EXPECT",
}

# COUNT_EXPECT flags, in field a
COUNT_ZERO = 1 << 0
COUNT_STILL = 1 << 1

# AHB registers
REG_BASE = 0x00
REG_STRIDE = 0x04
REG_SHAPE = 0x08
REG_CTRL = 0x0C
REG_DOORBELL = 0x10
REG_STATUS = 0x14
REG_COUNT = 0x18

# STATUS bits
ST_CORE_RESET = 1 << 0
ST_DESC_FREE = 3 << 1
ST_IO_BUSY = 1 << 3
ST_BANK0_IO = 1 << 4
ST_BANK1_IO = 1 << 5
ST_WAIT_RELEASE = 1 << 6
ST_WAIT_BANK = 1 << 7
ST_ERR_AXI = 1 << 8
ST_ERR_DESC = 1 << 9
ST_ERR_OVERFLOW = 1 << 10
ST_ERR_UNDERFLOW = 1 << 11
ST_RES_NONE = 1 << 12
ST_OP_IDLE = 1 << 13
ST_ALL = (1 << 14) - 1
ST_STICKY = ST_ERR_AXI | ST_ERR_DESC | ST_ERR_OVERFLOW | ST_ERR_UNDERFLOW | ST_RES_NONE

# Ops that the bench may have handed over but that need not have issued yet:
# input register, 8 queue entries and the issue register.
OP_BACKLOG_MAX = 10
# Ops that the link is sure to take while the head waits.
OP_BACKLOG_SAFE = 8

# settling estimates in clk cycles, used to accept a STATUS check without SYNC
SETTLE_OP = 16
SETTLE_INSTANCE = 7
SETTLE_TRANSFER = 300
SETTLE_BEAT = 2
SETTLE_DOORBELL = 32


class ModelError(Exception):
    pass


def encode_op(opcode, rd=0, ra=0, rb=0, rc=0, bank=0, addr=0, stride=0,
              repeat=0, step=0, asel=0):
    return (opcode | rd << F_RD | ra << F_RA | rb << F_RB | rc << F_RC
            | bank << F_BANK | (addr & 0xFF) << F_ADDR
            | (stride & 0xFF) << F_STRIDE | repeat << F_REPEAT
            | step << F_STEP | asel << F_ASEL)


class Op:
    __slots__ = ("word", "opcode", "rd", "ra", "rb", "rc", "bank", "addr",
                 "stride", "repeat", "step", "asel")

    def __init__(self, word):
        self.word = word
        self.opcode = word & 0x3F
        self.rd = (word >> F_RD) & 0x1F
        self.ra = (word >> F_RA) & 0x1F
        self.rb = (word >> F_RB) & 0x1F
        self.rc = (word >> F_RC) & 0x1F
        self.bank = (word >> F_BANK) & 1
        self.addr = (word >> F_ADDR) & 0xFF
        self.stride = (word >> F_STRIDE) & 0xFF
        self.repeat = (word >> F_REPEAT) & 0xFF
        self.step = (word >> F_STEP) & 0xF
        asel = (word >> F_ASEL) & 0x7
        self.asel = ASEL_REG if asel > ASEL_LANE else asel
        if word >> 58:
            raise ModelError("reserved op bits set: %016x" % word)

    def is_memory(self):
        # asel = 2 makes any op wait for its bank, even one that reads no operand a
        return self.opcode == STORE or self.asel == ASEL_MEM

    def instances(self):
        """(rd, ra, rb, rc, addr) of every issued instance."""
        for i in range(self.repeat + 1):
            yield ((self.rd + i * (self.step & STEP_RD)) % NUM_REGS,
                   (self.ra + i * ((self.step & STEP_RA) >> 1)) % NUM_REGS,
                   (self.rb + i * ((self.step & STEP_RB) >> 2)) % NUM_REGS,
                   (self.rc + i * ((self.step & STEP_RC) >> 3)) % NUM_REGS,
                   (self.addr + i * self.stride) & 0xFF)


def disassemble(word, scalar=0):
    op = Op(word)
    name = OPCODE_NAMES.get(op.opcode, "NOP(%02x)" % op.opcode)
    fields = []
    if op.opcode in READS_A or op.opcode == WHERE:
        if op.opcode != WHERE and op.asel == ASEL_SCALAR:
            fields.append("a=#%08x" % scalar)
        elif op.opcode != WHERE and op.asel == ASEL_MEM:
            fields.append("a=b%d[%d]" % (op.bank, op.addr))
        elif op.opcode != WHERE and op.asel == ASEL_NEIGHBOR:
            fields.append("a=nb")
        elif op.opcode != WHERE and op.asel == ASEL_LANE:
            fields.append("a=lane")
        else:
            fields.append("a=r%d" % (op.ra % NUM_REGS))
    if op.opcode in READS_B:
        fields.append("b=r%d" % (op.rb % NUM_REGS))
    if op.opcode in READS_C:
        fields.append("c=r%d" % (op.rc % NUM_REGS))
    if op.opcode == STORE:
        fields = ["b%d[row %d]" % (op.bank, op.addr >> 1),
                  "lo=r%d" % (op.ra % NUM_REGS), "hi=r%d" % (op.rb % NUM_REGS)]
    if op.opcode in (NBLO, NBHI):
        fields.append("end=#%08x" % scalar)
    if op.opcode == RELEASE:
        fields.append("bank %d" % op.bank)
    writes = op.opcode in BINARY or op.opcode in UNARY or op.opcode in (FMA, FADD)
    text = name + (" r%d =" % (op.rd % NUM_REGS) if writes else "")
    if fields:
        text += " " + ", ".join(fields)
    if op.repeat:
        steps = "".join(n for n, bit in (("d", 1), ("a", 2), ("b", 4), ("c", 8)) if op.step & bit)
        text += " x%d" % (op.repeat + 1)
        if op.stride:
            text += " stride %d" % (op.stride - 256 if op.stride > 127 else op.stride)
        if steps:
            text += " step " + steps
    return text


class Descriptor:
    __slots__ = ("index", "base", "stride", "row_beats", "row_count",
                 "first_row", "bank", "scatter", "ret", "ordered", "epoch")

    def __init__(self, regs):
        self.index = None
        self.epoch = None
        self.base = regs[REG_BASE]
        self.stride = regs[REG_STRIDE]
        shape = regs[REG_SHAPE]
        ctrl = regs[REG_CTRL]
        self.row_beats = shape & 0x7FF
        self.row_count = (shape >> 16) & 0x7FF
        self.first_row = ctrl & 0x7F
        self.bank = (ctrl >> 8) & 1
        self.scatter = (ctrl >> 9) & 1
        self.ret = (ctrl >> 10) & 1
        self.ordered = (ctrl >> 11) & 1

    def beats(self):
        return self.row_beats * self.row_count

    def bad(self):
        if self.base & 0xF or self.stride & 0xF:
            return True
        if self.row_beats == 0 or self.row_count == 0 or self.row_beats > 1024:
            return True
        return self.first_row * 8 + self.beats() > 1024

    def addresses(self):
        for row in range(self.row_count):
            start = self.base + row * self.stride
            for beat in range(self.row_beats):
                yield (start + beat * 16) & MASK32

    def describe(self):
        return "%s bank %d rows %d+ base %05x stride %x shape %dx%d%s%s" % (
            "scatter" if self.scatter else "gather", self.bank, self.first_row,
            self.base, self.stride, self.row_beats, self.row_count,
            " ret" if self.ret else "", " ordered" if self.ordered else "")


class Lanes:
    """Register files, enables, neighbor registers and banks of all lanes."""

    def __init__(self):
        self.regs = [[None] * NUM_REGS for _ in range(NUM_LANES)]
        self.enable = [1] * NUM_LANES
        self.stack = [[] for _ in range(NUM_LANES)]
        self.neighbor = [None] * NUM_LANES
        self.banks = [[[None] * BANK_ROWS for _ in range(2)] for _ in range(NUM_LANES)]
        self.depth = 0
        self.sticky = 0
        self.results = []
        self.trace = None

    def _defined(self, value, what, lane):
        if value is None:
            raise ModelError("lane %d reads undefined %s" % (lane, what))
        return value

    def operand_a(self, op, lane, ra, addr, scalar):
        if op.asel == ASEL_REG:
            return self._defined(self.regs[lane][ra], "r%d" % ra, lane)
        if op.asel == ASEL_SCALAR:
            return scalar
        if op.asel == ASEL_MEM:
            row = self._defined(self.banks[lane][op.bank][addr >> 1],
                                "bank %d row %d" % (op.bank, addr >> 1), lane)
            return (row >> 32) & MASK32 if addr & 1 else row & MASK32
        if op.asel == ASEL_NEIGHBOR:
            return self._defined(self.neighbor[lane], "neighbor register", lane)
        return lane

    def issue(self, word, scalar):
        op = Op(word)
        for rd, ra, rb, rc, addr in op.instances():
            self.execute(op, rd, ra, rb, rc, addr, scalar)
        return op

    def execute(self, op, rd, ra, rb, rc, addr, scalar):
        code = op.opcode
        lanes = range(NUM_LANES)
        regs = self.regs
        enable = self.enable

        # predication
        if code == WHERE:
            if self.depth == STACK_DEPTH:
                self.sticky |= ST_ERR_OVERFLOW
                return
            self.depth += 1
            for lane in lanes:
                self.stack[lane].append(enable[lane])
                if enable[lane]:
                    cond = self._defined(regs[lane][ra], "r%d" % ra, lane)
                    enable[lane] = int(cond != 0)
            return
        if code in (ELSEWHERE, ENDWHERE):
            if self.depth == 0:
                self.sticky |= ST_ERR_UNDERFLOW
                return
            if code == ENDWHERE:
                self.depth -= 1
            for lane in lanes:
                if code == ENDWHERE:
                    enable[lane] = self.stack[lane].pop()
                else:
                    enable[lane] = self.stack[lane][-1] & (1 - enable[lane])
            return

        # neighbor chain, every lane
        if code == NBLO:
            self.neighbor = [scalar] + self.neighbor[:-1]
            return
        if code == NBHI:
            self.neighbor = self.neighbor[1:] + [scalar]
            return
        if code == NBLOAD:
            self.neighbor = [self.operand_a(op, lane, ra, addr, scalar) for lane in lanes]
            return

        if code == STORE:
            for lane in lanes:
                if enable[lane]:
                    low = self._defined(regs[lane][ra], "r%d" % ra, lane)
                    high = self._defined(regs[lane][rb], "r%d" % rb, lane)
                    self.banks[lane][op.bank][addr >> 1] = high << 32 | low
            return

        if code in REDUCTIONS:
            values = {}
            for lane in lanes:
                if enable[lane]:
                    values[lane] = self.operand_a(op, lane, ra, addr, scalar)
            result = reduce(code, values)
            if result[0]:
                self.sticky |= ST_RES_NONE
            self.results.append(result)
            if self.trace:
                self.trace("    result none=%d lane=%d data=%08x" % result)
            return

        # register results
        if code in (FMA, FADD) or code in BINARY or code in UNARY:
            for lane in lanes:
                if not enable[lane]:
                    continue
                a = self.operand_a(op, lane, ra, addr, scalar)
                if code == FMA:
                    b = self._defined(regs[lane][rb], "r%d" % rb, lane)
                    c = self._defined(regs[lane][rc], "r%d" % rc, lane)
                    value = fp32.fma(a, b, c)
                elif code == FADD:
                    c = self._defined(regs[lane][rc], "r%d" % rc, lane)
                    value = fp32.fadd(a, c)
                elif code in BINARY:
                    b = self._defined(regs[lane][rb], "r%d" % rb, lane)
                    value = BINARY[code](a, b)
                else:
                    value = UNARY[code](a)
                regs[lane][rd] = value


def reduce(code, values):
    """(res_none, res_lane, res_data) over {lane: value} of the active lanes."""
    active = sorted(values)
    if not active:
        return (1, 0, IDENTITY[code])
    if code == RADD:
        return (0, 0, sum(values.values()) & MASK32)
    if code == ROR:
        data = 0
        for value in values.values():
            data |= value
        winner = next((lane for lane in active if values[lane]), active[0])
        return (0, winner, data)
    if code in (RIMIN, RIMAX):
        sign = 1 if code == RIMIN else -1
        winner = active[0]
        for lane in active[1:]:
            if sign * fp32.to_signed(values[lane]) < sign * fp32.to_signed(values[winner]):
                winner = lane
        return (0, winner, values[winner])
    wins = fp32.min_less if code == RFMIN else fp32.max_greater
    winner = active[0]
    for lane in active[1:]:
        if wins(values[lane], values[winner]):
            winner = lane
    data = values[winner]
    if fp32.is_nan(data):
        data = fp32.CANONICAL_NAN
    return (0, winner, data)


class Item:
    """One stimulus word: kind, field a (op, address or mask) and field b (scalar, data or value)."""
    __slots__ = ("kind", "a", "b", "comment")

    def __init__(self, kind, a=0, b=0, comment=None):
        self.kind = kind
        self.a = a
        self.b = b
        self.comment = comment

    def word(self):
        return self.kind << 152 | self.a << 32 | self.b

    @staticmethod
    def from_word(word):
        kind = word >> 152
        if kind == K_OP:
            return Item(kind, (word >> 32) & MASK64, word & MASK32)
        if kind == K_AHB_WRITE:
            return Item(kind, (word >> 32) & 0xFF, word & MASK32)
        if kind in (K_STATUS_EXPECT, K_COUNT_EXPECT):
            return Item(kind, (word >> 32) & MASK32, word & MASK32)
        return Item(kind, 0, word & MASK32)

    def describe(self):
        name = KIND_NAMES.get(self.kind, "kind %02x" % self.kind)
        if self.kind == K_OP:
            return "OP " + disassemble(self.a, self.b)
        if self.kind == K_AHB_WRITE:
            return "AHB_WRITE %02x = %08x" % (self.a, self.b)
        if self.kind == K_STATUS_EXPECT:
            return "STATUS_EXPECT mask %04x value %04x" % (self.a, self.b)
        if self.kind == K_WAIT:
            return "WAIT %d" % self.b
        if self.kind == K_STATUS_CLEAR:
            return "STATUS_CLEAR %04x" % self.b
        if self.kind == K_COUNT_EXPECT:
            flags = [text for bit, text in ((COUNT_ZERO, "zero"), (COUNT_STILL, "still"))
                     if self.a is not None and self.a & bit]
            waiting = " op %d waits" % (self.b - 1) if self.b else ""
            return "COUNT_EXPECT" + "".join(" " + flag for flag in flags) + waiting
        return name


class System:
    """The array with its issue queue, bank owners, descriptor queue and memory.

    Ops and transfers run as early as the ownership rules allow. Every
    interleaving that the rules allow gives the same results, so this one
    stands for the design. The checks below refuse stimulus whose outcome
    would depend on timing: doorbells that may meet a full queue, STATUS
    accesses while the state may still move, and waits that never end.
    A bench may play the OP items and the AHB items between two barriers
    (WAIT, SYNC) at the same time, so a STATUS access never shares such a
    stretch with an OP item, and no OP item follows a refusal for a full
    queue in its stretch.
    """

    def __init__(self, memory=None, trace=None, after_op=None):
        self.lanes = Lanes()
        self.lanes.trace = trace
        self.trace = trace
        self.after_op = after_op
        self.memory = list(memory) if memory is not None else [0] * MEM_WORDS
        self.owner_io = [0, 0]
        self.desc_regs = {REG_BASE: 0, REG_STRIDE: 0, REG_SHAPE: 0, REG_CTRL: 0}
        self.ops = deque()
        self.transfers = deque()
        self.accepted = []
        self.footprints = []
        self.epoch = 0
        self.ops_pushed = 0
        self.op_known = []
        self.known_done = set()
        self.known_frontier = 0
        self.settle = 0
        self.stretch_ops = False
        self.stretch_frozen = None
        self.since_sync = 0
        # WAIT_COUNT: banks that the I/O channel may have owned since the last
        # SYNC, whether an operation may have waited for a bank since reset,
        # the reads of this stretch and the last read
        self.bank_touched = [0, 0]
        self.op_waited = False
        self.count_pending = []
        self.count_last = None

    # execution

    def _run(self):
        progress = True
        while progress:
            progress = False
            while self.ops:
                index, word, scalar = self.ops[0]
                op = Op(word)
                needs_bank = op.opcode == RELEASE or op.is_memory()
                if needs_bank and self.owner_io[op.bank]:
                    self.op_waited = True
                    break
                # the bench may run it while the I/O channel still has the bank
                if needs_bank and self.bank_touched[op.bank]:
                    self.op_waited = True
                self.ops.popleft()
                if self.trace:
                    self.trace("op %d: %s" % (index, disassemble(word, scalar)))
                if op.opcode == RELEASE:
                    self.owner_io[op.bank] = 1
                    self.bank_touched[op.bank] = 1
                else:
                    self.lanes.issue(word, scalar)
                if self.after_op:
                    self.after_op(index)
                known = set()
                if op.opcode == RELEASE or op.is_memory():
                    pending = {d.index for d in self.transfers}
                    known = {d.index for d in self.accepted
                             if d.bank == op.bank and d.index not in pending}
                self.op_known[index] = known
                progress = True
            while self.transfers:
                desc = self.transfers[0]
                if not self.owner_io[desc.bank]:
                    break
                self.transfers.popleft()
                self._transfer(desc)
                if desc.ret:
                    self.owner_io[desc.bank] = 0
                progress = True

    def _transfer(self, desc):
        if self.trace:
            self.trace("transfer %d: %s" % (desc.index, desc.describe()))
        self.settle += SETTLE_TRANSFER + SETTLE_BEAT * desc.beats()
        for beat, address in enumerate(desc.addresses()):
            word = address >> 4
            if word >= MEM_WORDS:
                raise ModelError("transfer %d leaves the 1 MiB memory at %08x" % (desc.index, address))
            part = beat % NUM_PARTS
            row = desc.first_row + beat // NUM_PARTS
            even = self.lanes.banks[2 * part][desc.bank]
            odd = self.lanes.banks[2 * part + 1][desc.bank]
            if desc.scatter:
                if even[row] is None or odd[row] is None:
                    raise ModelError("transfer %d scatters undefined bank %d row %d of partition %d"
                                     % (desc.index, desc.bank, row, part))
                self.memory[word] = odd[row] << 64 | even[row]
            else:
                data = self.memory[word]
                even[row] = data & MASK64
                odd[row] = data >> 64

    def _check_order(self, desc):
        words = [address >> 4 for address in desc.addresses()]
        footprint = set(words)
        if desc.scatter and len(footprint) != len(words):
            raise ModelError("transfer %d writes a memory word twice" % desc.index)
        for other, other_scatter, other_epoch, other_words in self.footprints:
            if other_epoch != desc.epoch or not (desc.scatter or other_scatter):
                continue
            if footprint & other_words:
                raise ModelError("transfers %d and %d overlap in memory without ordering"
                                 % (other, desc.index))
        self.footprints.append((desc.index, desc.scatter, desc.epoch, footprint))

    # stimulus

    def _refresh_known(self):
        limit = self.ops_pushed - OP_BACKLOG_MAX
        while self.known_frontier < limit:
            known = self.op_known[self.known_frontier]
            if known is None:
                raise ModelError("op %d must have issued but still waits" % self.known_frontier)
            self.known_done |= known
            self.known_frontier += 1

    def _outstanding(self):
        self._refresh_known()
        done = 0
        while done < len(self.accepted) and done in self.known_done:
            done += 1
        return len(self.accepted) - done

    def push_op(self, word, scalar):
        op = Op(word)
        if self.stretch_frozen:
            raise ModelError("OP shares a stretch between barriers with " + self.stretch_frozen)
        self.stretch_ops = True
        index = self.ops_pushed
        self.ops_pushed += 1
        self.op_known.append(None)
        self.ops.append((index, word, scalar))
        self.settle += SETTLE_OP + SETTLE_INSTANCE * (op.repeat + 1)
        self._run()
        if len(self.ops) > OP_BACKLOG_SAFE:
            raise ModelError("op %d: %d ops wait for a later stimulus item, the op link stalls for good"
                             % (index, len(self.ops)))

    def ahb_write(self, address, data):
        if address not in self.desc_regs:
            raise ModelError("AHB write to %02x is not a descriptor register" % address)
        self.desc_regs[address] = data

    def doorbell(self, expect_error):
        desc = Descriptor(self.desc_regs)
        outstanding = self._outstanding()
        blocked = len(self.transfers)
        self.settle += SETTLE_DOORBELL
        if desc.bad():
            if not expect_error:
                raise ModelError("doorbell of a bad descriptor expects OKAY: " + desc.describe())
            if self.since_sync > 1:
                raise ModelError("bad descriptor may also meet a full queue")
            self.lanes.sticky |= ST_ERR_DESC
            return None
        if blocked >= DESC_ENTRIES:
            if not expect_error:
                raise ModelError("doorbell meets a full descriptor queue but expects OKAY")
            self.stretch_frozen = "a refusal for a full queue"
            return None
        if outstanding > 1:
            raise ModelError("doorbell may meet a full descriptor queue (%d transfers may be queued)"
                             % outstanding)
        if expect_error:
            raise ModelError("doorbell of a good descriptor with room expects ERROR: " + desc.describe())
        desc.index = len(self.accepted)
        if desc.ordered:
            self.epoch += 1
        desc.epoch = self.epoch
        self._check_order(desc)
        self.accepted.append(desc)
        self.transfers.append(desc)
        self.since_sync += 1
        self._run()
        return desc

    def _barrier(self):
        self._finish_counts()
        self.stretch_ops = False
        self.stretch_frozen = None

    def wait(self, cycles):
        self._barrier()
        self.settle = max(0, self.settle - cycles)

    def sync(self):
        if self.ops or self.transfers:
            raise ModelError("SYNC never ends: %d ops and %d transfers wait"
                             % (len(self.ops), len(self.transfers)))
        self._barrier()
        self.known_done = set(range(len(self.accepted)))
        self.epoch += 1
        self.settle = 0
        self.since_sync = 0
        self.bank_touched = list(self.owner_io)

    def status(self):
        word = self.lanes.sticky
        word |= (DESC_ENTRIES - len(self.transfers)) << 1
        if self.transfers:
            word |= ST_IO_BUSY
            if not self.owner_io[self.transfers[0].bank]:
                word |= ST_WAIT_RELEASE
        word |= self.owner_io[0] * ST_BANK0_IO | self.owner_io[1] * ST_BANK1_IO
        if self.ops:
            word |= ST_WAIT_BANK
        else:
            word |= ST_OP_IDLE
        return word

    def _settled(self, what):
        if self.stretch_ops:
            raise ModelError(what + " shares a stretch between barriers with an OP item")
        self.stretch_frozen = "a STATUS access"
        if self.settle > 0:
            raise ModelError("%s while the state may still change (about %d cycles of work)"
                             % (what, self.settle))

    def status_expect(self, mask, value=None):
        self._settled("STATUS_EXPECT")
        actual = self.status() & mask
        if value is not None and value & mask != actual:
            raise ModelError("STATUS_EXPECT asks %04x under mask %04x, model has %04x"
                             % (value & mask, mask, actual))
        return actual

    def status_clear(self, data):
        self._settled("STATUS_CLEAR")
        self.lanes.sticky &= ~(data & ST_STICKY)

    # WAIT_COUNT reads

    def count_expect(self, item):
        """Marks a WAIT_COUNT read with the operation that surely waits for its bank.

        An OP item of the same stretch may run before the read, so the flags
        (count 0, count unchanged since the last read) wait for the barrier.
        """
        settled = self.settle <= 0 and not self.stretch_ops
        waiting = self.ops[0][0] + 1 if settled and self.ops else 0
        if item.b is None:
            item.b = waiting
        elif item.b != waiting:
            raise ModelError("COUNT_EXPECT names op %d waiting, model has %s"
                             % (item.b - 1, "op %d" % (waiting - 1) if waiting else "none"))
        self.count_pending.append((item, self.count_last))
        self.count_last = (settled and not self.ops, self.ops_pushed)

    def _finish_counts(self):
        for item, last in self.count_pending:
            flags = 0
            if not self.op_waited:
                flags |= COUNT_ZERO
            if last is not None and last[0] and last[1] == self.ops_pushed:
                flags |= COUNT_STILL
            if item.a is None:
                item.a = flags
            elif item.a != flags:
                raise ModelError("COUNT_EXPECT flags %x, model has %x" % (item.a, flags))
        self.count_pending = []

    def end(self):
        self._finish_counts()
        if self.ops or self.transfers:
            raise ModelError("END with %d ops and %d transfers waiting"
                             % (len(self.ops), len(self.transfers)))

    def play(self, items):
        """Run a stimulus list; fills the value of STATUS_EXPECT items given as None."""
        for number, item in enumerate(items):
            try:
                self._play_item(item)
            except ModelError as error:
                raise ModelError("item %d (%s): %s" % (number, item.describe(), error)) from None
            if item.kind == K_END:
                return

        raise ModelError("stimulus has no END")

    def _play_item(self, item):
        kind = item.kind
        if kind == K_OP:
            self.push_op(item.a, item.b)
        elif kind == K_AHB_WRITE:
            self.ahb_write(item.a, item.b)
        elif kind == K_DOORBELL:
            self.doorbell(False)
        elif kind == K_DOORBELL_ERR:
            self.doorbell(True)
        elif kind == K_WAIT:
            self.wait(item.b)
        elif kind == K_SYNC:
            self.sync()
        elif kind == K_STATUS_EXPECT:
            item.b = self.status_expect(item.a, item.b)
        elif kind == K_STATUS_CLEAR:
            self.status_clear(item.b)
        elif kind == K_COUNT_EXPECT:
            self.count_expect(item)
        elif kind == K_END:
            self.end()
        else:
            raise ModelError("unknown stimulus kind %02x" % kind)

    @property
    def results(self):
        return self.lanes.results
