#!/usr/bin/env python3
"""Self-test of the reference model: FP32 against the C library, small array programs, the committed cases."""

import ctypes
import ctypes.util
import math
import os
import random
import struct
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402
import simd_model as sm  # noqa: E402

RANDOM_FMA_VECTORS = 120000
SEED = 20261220


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.shown = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
            return
        self.failed += 1
        if self.shown < 20:
            print("FAIL " + message)
            self.shown += 1


def bits_to_float(x):
    return struct.unpack("<f", struct.pack("<I", x))[0]


def float_to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def canonical(x):
    return fp32.CANONICAL_NAN if fp32.is_nan(x) else x


def load_fmaf():
    name = ctypes.util.find_library("m")
    if name is None:
        raise RuntimeError("the C math library was not found")
    libm = ctypes.CDLL(name)
    function = libm.fmaf
    function.argtypes = [ctypes.c_float] * 3
    function.restype = ctypes.c_float
    return function


# operand sets

EDGE = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000,
    0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0x3F800000,
    0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000, 0x3F000000, 0x33800000,
    0x34000000, 0x4B000000, 0x4B7FFFFF, 0x4F000000, 0xCF000000, 0x4EFFFFFF,
    0x00400000, 0x1F800000, 0x5F800000, 0x7E800000, 0x01000000,
]


def random_operand(rng):
    choice = rng.random()
    if choice < 0.3:
        return rng.getrandbits(32)
    if choice < 0.4:
        return rng.choice(EDGE)
    if choice < 0.55:
        # subnormal or near the normal limit
        return rng.getrandbits(1) << 31 | rng.randrange(0, 4) << 23 | rng.getrandbits(23)
    if choice < 0.7:
        # near overflow
        return rng.getrandbits(1) << 31 | rng.randrange(250, 255) << 23 | rng.getrandbits(23)
    return rng.getrandbits(1) << 31 | rng.randrange(100, 155) << 23 | rng.getrandbits(23)


def fma_vector(rng):
    a = random_operand(rng)
    b = random_operand(rng)
    choice = rng.random()
    if choice < 0.35 and not (fp32.is_nan(a) or fp32.is_nan(b) or fp32.is_inf(a) or fp32.is_inf(b)):
        # addend close to minus the product, for cancellation and sticky bits
        product = fp32.fmul(a, b)
        if fp32.is_inf(product) or fp32.is_nan(product):
            c = random_operand(rng)
        else:
            c = (product ^ fp32.SIGN)
            c = (c + rng.randrange(-3, 4)) & fp32.MASK32
            if fp32.is_nan(c) or fp32.is_inf(c):
                c = product ^ fp32.SIGN
    elif choice < 0.6:
        # addend of a nearby exponent
        exponent_a = (a >> 23) & 0xFF
        exponent_b = (b >> 23) & 0xFF
        exponent = max(0, min(254, exponent_a + exponent_b - 127 + rng.randrange(-26, 27)))
        c = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
    else:
        c = random_operand(rng)
    return a, b, c


def test_fma_against_libm(tally):
    fmaf = load_fmaf()
    rng = random.Random(SEED)

    def compare(a, b, c, label):
        expect = canonical(float_to_bits(fmaf(bits_to_float(a), bits_to_float(b), bits_to_float(c))))
        got = fp32.fma(a, b, c)
        tally.check(got == expect, "%s fma(%08x, %08x, %08x) = %08x, libm %08x"
                    % (label, a, b, c, got, expect))

    for a in EDGE:
        for b in EDGE:
            for c in EDGE[::3]:
                compare(a, b, c, "edge")
    for _ in range(RANDOM_FMA_VECTORS):
        a, b, c = fma_vector(rng)
        compare(a, b, c, "random")

    # FADD and FMUL as FMAs, also against double arithmetic rounded once to binary32
    for _ in range(20000):
        a = random_operand(rng)
        c = random_operand(rng)
        fa, fc = bits_to_float(a), bits_to_float(c)
        add = fa + fc
        mul = fa * fc
        tally.check(fp32.fadd(a, c) == canonical(float_to_bits_rne(add)),
                    "fadd(%08x, %08x) = %08x" % (a, c, fp32.fadd(a, c)))
        tally.check(fp32.fmul(a, c) == canonical(float_to_bits_rne(mul)),
                    "fmul(%08x, %08x) = %08x" % (a, c, fp32.fmul(a, c)))


def float_to_bits_rne(value):
    # struct raises on overflow of a finite double
    if math.isnan(value):
        return fp32.CANONICAL_NAN
    if math.isinf(value):
        return 0xFF800000 if value < 0 else fp32.POS_INF
    try:
        return float_to_bits(value)
    except OverflowError:
        return 0xFF800000 if value < 0 else fp32.POS_INF


def test_zero_signs(tally):
    cases = [
        (0x3F800000, 0x00000000, 0x80000000, 0x00000000),  # +0 + -0
        (0x80000000, 0x3F800000, 0x80000000, 0x80000000),  # -0 + -0
        (0x3F800000, 0x3F800000, 0xBF800000, 0x00000000),  # x - x
        (0xBF800000, 0x3F800000, 0x3F800000, 0x00000000),
        (0x00000001, 0x00000001, 0x80000000, 0x00000000),  # underflow keeps +
        (0x80000001, 0x00000001, 0x00000000, 0x80000000),  # underflow keeps -
    ]
    for a, b, c, expect in cases:
        got = fp32.fma(a, b, c)
        tally.check(got == expect, "zero sign fma(%08x, %08x, %08x) = %08x, want %08x"
                    % (a, b, c, got, expect))
    tally.check(fp32.fadd(0x80000000, 0x80000000) == 0x80000000, "fadd(-0, -0)")
    tally.check(fp32.fadd(0x00000000, 0x80000000) == 0x00000000, "fadd(+0, -0)")
    tally.check(fp32.fmul(0x80000000, 0x3F800000) == 0x80000000, "fmul(-0, 1)")
    tally.check(fp32.fmul(0x00000000, 0xBF800000) == 0x80000000, "fmul(+0, -1)")


def test_compare_minmax(tally):
    rng = random.Random(SEED + 1)
    values = EDGE + [random_operand(rng) for _ in range(300)]
    for a in values:
        for b in values[::7]:
            fa, fb = bits_to_float(a), bits_to_float(b)
            tally.check(fp32.feq(a, b) == int(fa == fb), "feq(%08x, %08x)" % (a, b))
            tally.check(fp32.flt(a, b) == int(fa < fb), "flt(%08x, %08x)" % (a, b))
            tally.check(fp32.fle(a, b) == int(fa <= fb), "fle(%08x, %08x)" % (a, b))
            low = fp32.fmin(a, b)
            high = fp32.fmax(a, b)
            if math.isnan(fa) and math.isnan(fb):
                tally.check(low == high == fp32.CANONICAL_NAN, "fmin/fmax of NaNs (%08x, %08x)" % (a, b))
            elif math.isnan(fa) or math.isnan(fb):
                number = b if math.isnan(fa) else a
                tally.check(low == high == number, "NaN loses (%08x, %08x)" % (a, b))
            elif fa == fb == 0.0:
                tally.check(low == (a if a >> 31 else b) and high == (b if a >> 31 else a),
                            "signed zeros (%08x, %08x)" % (a, b))
            else:
                tally.check(bits_to_float(low) == min(fa, fb), "fmin(%08x, %08x)" % (a, b))
                tally.check(bits_to_float(high) == max(fa, fb), "fmax(%08x, %08x)" % (a, b))
            sa, sb = fp32.to_signed(a), fp32.to_signed(b)
            tally.check(fp32.ilt(a, b) == int(sa < sb), "ilt(%08x, %08x)" % (a, b))
            tally.check(fp32.imin(a, b) & 0xFFFFFFFF == min(sa, sb) & 0xFFFFFFFF, "imin(%08x, %08x)" % (a, b))
            tally.check(fp32.imax(a, b) & 0xFFFFFFFF == max(sa, sb) & 0xFFFFFFFF, "imax(%08x, %08x)" % (a, b))


def test_conversions(tally):
    rng = random.Random(SEED + 2)
    integers = [0, 1, -1, 2 ** 24 + 1, 2 ** 24 + 3, -(2 ** 24 + 1), 2 ** 31 - 1, -2 ** 31,
                2 ** 25 + 2, 2 ** 25 + 6, 0x7FFFFFC0, 0x7FFFFF7F]
    integers += [rng.randrange(-2 ** 31, 2 ** 31) for _ in range(5000)]
    for value in integers:
        got = fp32.cvtif(value & 0xFFFFFFFF)
        tally.check(got == float_to_bits(float(value)), "cvtif(%d) = %08x" % (value, got))

    floats = EDGE + [random_operand(rng) for _ in range(5000)]
    floats += [float_to_bits(x) for x in (0.5, 1.5, 2.5, -0.5, -1.5, -2.5, 3.5, 2147483520.0,
                                           -2147483648.0, 2147483648.0, 1e10, -1e10)]
    for x in floats:
        got = fp32.cvtfi(x)
        value = bits_to_float(x)
        if math.isnan(value):
            expect = 0
        elif value >= 2 ** 31:
            expect = 0x7FFFFFFF
        elif value < -2 ** 31:
            expect = 0x80000000
        else:
            expect = max(-2 ** 31, min(2 ** 31 - 1, round(value))) & 0xFFFFFFFF
        tally.check(got == expect, "cvtfi(%08x) = %08x, want %08x" % (x, got, expect))


# array behavior

def op(code, **fields):
    return sm.encode_op(code, **fields)


def fresh_system():
    system = sm.System()
    lanes = system.lanes
    for lane in range(sm.NUM_LANES):
        lanes.regs[lane] = [0] * sm.NUM_REGS
        lanes.neighbor[lane] = 0
    return system


def test_issue_and_predication(tally):
    system = fresh_system()
    lanes = system.lanes

    # lane index into r1, then r2 = lane >= 8 via ILT of 7 < lane
    system.push_op(op(sm.MOV, rd=1, asel=sm.ASEL_LANE), 0)
    system.push_op(op(sm.MOV, rd=3, asel=sm.ASEL_SCALAR), 7)
    system.push_op(op(sm.ILT, rd=2, ra=3, rb=1), 0)
    tally.check([lanes.regs[lane][2] for lane in range(16)] == [0] * 8 + [1] * 8, "ILT lane test")

    # WHERE upper half, ELSEWHERE lower half
    system.push_op(op(sm.WHERE, ra=2), 0)
    system.push_op(op(sm.MOV, rd=4, asel=sm.ASEL_SCALAR), 0x11)
    system.push_op(op(sm.ELSEWHERE), 0)
    system.push_op(op(sm.MOV, rd=4, asel=sm.ASEL_SCALAR), 0x22)
    system.push_op(op(sm.ENDWHERE), 0)
    tally.check([lanes.regs[lane][4] for lane in range(16)] == [0x22] * 8 + [0x11] * 8, "WHERE/ELSEWHERE")
    tally.check(lanes.enable == [1] * 16 and lanes.depth == 0, "stack back to empty")

    # nine WHEREs: the last is dropped, then nine ENDWHEREs: the last underflows
    for _ in range(9):
        system.push_op(op(sm.WHERE, ra=2), 0)
    tally.check(lanes.depth == 8 and lanes.sticky & sm.ST_ERR_OVERFLOW, "overflow")
    for _ in range(9):
        system.push_op(op(sm.ENDWHERE), 0)
    tally.check(lanes.depth == 0 and lanes.sticky & sm.ST_ERR_UNDERFLOW, "underflow")
    tally.check(lanes.enable == [1] * 16, "enable after underflow")

    # rd = 30 wraps modulo NUM_REGS, and the steps go on past the last register to r0
    wrapped = 30 % sm.NUM_REGS
    steps = [(wrapped + i) % sm.NUM_REGS for i in range(sm.NUM_REGS - wrapped + 1)]
    system.push_op(op(sm.MOV, rd=5, asel=sm.ASEL_SCALAR), 0x3F800000)
    system.push_op(op(sm.MOV, rd=30, ra=5, repeat=len(steps) - 1, step=sm.STEP_RD), 0)
    tally.check([lanes.regs[0][r] for r in steps] == [0x3F800000] * len(steps), "rd wraps modulo NUM_REGS")

    # memory operand with negative stride wraps modulo 256
    system.push_op(op(sm.STORE, ra=1, rb=2, addr=0), 0)
    system.push_op(op(sm.STORE, ra=2, rb=1, addr=254), 0)
    system.push_op(op(sm.MOV, rd=6, asel=sm.ASEL_MEM, addr=1, stride=0xFE, repeat=1, step=sm.STEP_RD), 0)
    tally.check(lanes.regs[9][6] == 1 and lanes.regs[9][7] == 9, "addr stride wraps")


def test_neighbor(tally):
    system = fresh_system()
    lanes = system.lanes
    system.push_op(op(sm.NBLOAD, asel=sm.ASEL_LANE), 0)
    system.push_op(op(sm.NBLO), 0xAA)
    tally.check(lanes.neighbor == [0xAA] + list(range(15)), "NBLO takes the scalar at lane 0")
    system.push_op(op(sm.NBHI, repeat=1), 0xBB)
    tally.check(lanes.neighbor == list(range(1, 15)) + [0xBB, 0xBB], "NBHI takes the scalar at lane 15")
    system.push_op(op(sm.MOV, rd=1, asel=sm.ASEL_SCALAR), 0)
    system.push_op(op(sm.WHERE, ra=1), 0)
    system.push_op(op(sm.NBLO), 0xCC)
    tally.check(lanes.neighbor[0] == 0xCC and lanes.neighbor[1] == 1, "shift ignores the predicate")
    system.push_op(op(sm.ENDWHERE), 0)


def test_reductions(tally):
    nan = fp32.CANONICAL_NAN
    cases = [
        (sm.RADD, {0: 5, 3: 0xFFFFFFFF}, (0, 0, 4)),
        (sm.RIMIN, {2: 0x7FFFFFFF, 9: 0x7FFFFFFF}, (0, 2, 0x7FFFFFFF)),
        (sm.RIMAX, {4: 0x80000000, 5: 0x80000000}, (0, 4, 0x80000000)),
        (sm.RIMIN, {1: 3, 6: 0xFFFFFFFE, 7: 0xFFFFFFFE}, (0, 6, 0xFFFFFFFE)),
        (sm.RFMIN, {1: 0x00000000, 5: 0x80000000}, (0, 5, 0x80000000)),
        (sm.RFMAX, {1: 0x80000000, 5: 0x00000000}, (0, 5, 0x00000000)),
        (sm.RFMIN, {0: 0x7F800001, 3: 0x3F800000, 8: 0x3F800000}, (0, 3, 0x3F800000)),
        (sm.RFMAX, {2: nan, 7: 0xFFC00000}, (0, 2, nan)),
        (sm.ROR, {3: 0, 5: 4, 9: 1}, (0, 5, 5)),
        (sm.ROR, {6: 0, 12: 0}, (0, 6, 0)),
        (sm.RFMIN, {}, (1, 0, nan)),
        (sm.RIMAX, {}, (1, 0, 0x80000000)),
        (sm.RADD, {}, (1, 0, 0)),
    ]
    for code, values, expect in cases:
        got = sm.reduce(code, values)
        tally.check(got == expect, "%s %s = %s, want %s" % (sm.OPCODE_NAMES[code], values, got, expect))


def test_transfers(tally):
    memory = [0] * sm.MEM_WORDS
    for word in range(64):
        memory[0x1000 // 16 + word] = (word + 1) * 0x0101010101010101_0202020202020202
    system = sm.System(memory)
    for lane in range(16):
        system.lanes.regs[lane] = [lane] * sm.NUM_REGS

    def descriptor(base, stride, beats, rows, first_row, bank, scatter, ret, ordered=0):
        system.ahb_write(sm.REG_BASE, base)
        system.ahb_write(sm.REG_STRIDE, stride)
        system.ahb_write(sm.REG_SHAPE, rows << 16 | beats)
        system.ahb_write(sm.REG_CTRL, first_row | bank << 8 | scatter << 9 | ret << 10 | ordered << 11)

    # gather of 2 rows of 10 beats: beat k to partition k mod 8, row 3 + k div 8
    system.push_op(op(sm.RELEASE, bank=1), 0)
    descriptor(0x1000, 0x200, 10, 2, 3, 1, 0, 1)
    system.doorbell(False)
    banks = system.lanes.banks
    tally.check(system.owner_io == [0, 0], "ret gives the bank back")
    beat = 13  # row 1, beat 3 of the row
    word = memory[(0x1000 + 0x200 + 3 * 16) // 16]
    tally.check(banks[2 * (beat % 8)][1][3 + beat // 8] == word & sm.MASK64
                and banks[2 * (beat % 8) + 1][1][3 + beat // 8] == word >> 64, "gather beat mapping")

    # a memory op waits for the bank, runs after the gather
    system.push_op(op(sm.RELEASE, bank=0), 0)
    system.push_op(op(sm.STORE, bank=0, ra=0, rb=1, addr=8), 0)
    tally.check(len(system.ops) == 1, "STORE on a released bank waits")
    descriptor(0x1000, 0x10, 1, 8, 4, 0, 0, 1)
    system.doorbell(False)
    tally.check(not system.ops, "STORE runs once the bank returns")
    tally.check(system.status() & sm.ST_OP_IDLE, "op_idle")

    # asel = 2 holds an op that reads no operand a as well
    system.sync()
    system.push_op(op(sm.RELEASE, bank=0), 0)
    system.push_op(op(sm.NOP, bank=0, asel=sm.ASEL_MEM), 0)
    tally.check(len(system.ops) == 1, "NOP with asel = 2 on a released bank waits")
    descriptor(0x1000, 0x10, 1, 8, 5, 0, 0, 1)
    system.doorbell(False)
    tally.check(not system.ops, "NOP runs once the bank returns")

    # scatter of row 4 lane pairs: only defined rows may go out
    system.sync()
    system.push_op(op(sm.RELEASE, bank=0), 0)
    descriptor(0x9000, 0x20, 1, 8, 4, 0, 1, 1)
    system.doorbell(False)
    tally.check(system.memory[0x9000 // 16 + 4] == (5 << 96 | 5 << 64 | 4 << 32 | 4),
                "scatter puts the odd lane in bits 127:64")

    # bad descriptors
    system.sync()
    for base, stride, beats, rows, first in ((8, 0, 1, 1, 0), (0, 4, 1, 1, 0), (0, 0, 0, 1, 0),
                                             (0, 0, 1, 0, 0), (0, 0, 1025, 1, 0), (0, 0, 8, 2, 127)):
        descriptor(base, stride, beats, rows, first, 0, 0, 0)
        system.doorbell(True)
    tally.check(system.lanes.sticky & sm.ST_ERR_DESC, "err_desc")
    descriptor(0, 0, 8, 1, 127, 0, 0, 0)
    tally.check(not sm.Descriptor(system.desc_regs).bad(), "first_row * 8 + beats = 1024 is good")


def test_count_reads(tally):
    def read(system, flags=None, mark=None):
        item = sm.Item(sm.K_COUNT_EXPECT, flags, mark)
        system.count_expect(item)
        return item

    def gather_back(system, bank):
        system.ahb_write(sm.REG_BASE, 0x2000)
        system.ahb_write(sm.REG_STRIDE, 0x80)
        system.ahb_write(sm.REG_SHAPE, 1 << 16 | 8)
        system.ahb_write(sm.REG_CTRL, bank << 8 | 1 << 10)
        system.doorbell(False)

    system = fresh_system()
    first = read(system)
    system.wait(8)
    tally.check(first.a == sm.COUNT_ZERO and first.b == 0, "count 0 before any operation meets a released bank")

    # a load on a released bank: every settled read names it
    system.push_op(op(sm.RELEASE, bank=1), 0)
    system.push_op(op(sm.MOV, rd=1, asel=sm.ASEL_MEM, bank=1, addr=0), 0)
    early = read(system)
    system.wait(100)
    waiting = [read(system), read(system)]
    system.wait(1000)
    waiting.append(read(system))
    tally.check(early.b == 0 and early.a == 0, "a read in the stretch of the waiting op names none")
    tally.check([item.b for item in waiting] == [2, 2, 2], "settled reads name op 1 as waiting")
    gather_back(system, 1)
    after = read(system)
    system.sync()
    tally.check(after.b == 0 and after.a == 0, "read after the bank returned")

    # reads with no operation between them keep the count
    quiet = [read(system)]
    system.wait(300)
    quiet.append(read(system))
    system.wait(8)
    quiet.append(read(system))
    system.push_op(op(sm.MOV, rd=2, ra=1), 0)
    system.wait(8)
    tally.check([item.a for item in quiet] == [0, sm.COUNT_STILL, 0],
                "still flags with an OP after the last read: %s" % [item.a for item in quiet])

    # a load on a bank that came back in the same stretch may still have waited
    system = fresh_system()
    system.push_op(op(sm.RELEASE, bank=0), 0)
    gather_back(system, 0)
    system.push_op(op(sm.MOV, rd=1, asel=sm.ASEL_MEM, bank=0, addr=0), 0)
    late = read(system)
    system.wait(8)
    tally.check(late.a == 0, "a load behind a returned bank may have waited")
    system.sync()
    system.push_op(op(sm.MOV, rd=1, asel=sm.ASEL_MEM, bank=0, addr=0), 0)
    tally.check(not system.bank_touched[0], "SYNC with the bank back clears the touched bank")

    # a replayed read whose flags differ from the model's is refused
    refused = False
    try:
        read(system, sm.COUNT_ZERO, 0)
        system.wait(8)
    except sm.ModelError:
        refused = True
    tally.check(refused, "COUNT_EXPECT with a zero flag after a wait is refused")


def test_committed_cases(tally):
    import case_files
    import gen_cases
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name in gen_cases.CASES:
        folder = os.path.join(root, name)
        if not os.path.isdir(folder):
            tally.check(False, "case %s is missing" % name)
            continue
        items, mem_init, mem_expect, results = case_files.read_case(folder)
        system = sm.System(mem_init)
        try:
            system.play(items)
        except sm.ModelError as error:
            tally.check(False, "case %s: %s" % (name, error))
            continue
        tally.check(system.results == results, "case %s: results differ from res_expect.hex" % name)
        tally.check(system.memory == mem_expect, "case %s: memory differs from mem_expect.hex" % name)

        # the generator must still write exactly these files
        prog, fresh = gen_cases.build(name)
        tally.check([item.word() for item in prog.items] == [item.word() for item in items]
                    and prog.memory == mem_init and fresh.memory == mem_expect
                    and fresh.results == results,
                    "case %s is stale: run python3 model/gen_cases.py" % name)


def main():
    tally = Tally()
    tests = [test_fma_against_libm, test_zero_signs, test_compare_minmax, test_conversions,
             test_issue_and_predication, test_neighbor, test_reductions, test_transfers,
             test_count_reads, test_committed_cases]
    for test in tests:
        try:
            test(tally)
        except Exception as error:  # a crash is a failure, never a skip
            tally.check(False, "%s raised %s: %s" % (test.__name__, type(error).__name__, error))
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
