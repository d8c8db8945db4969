#!/usr/bin/env python3
"""Writes the hand-written cases of the reset and AXI error runs into tests/cases/.

The expected results come from the few operation rules below, which cover only what these cases use.
Memory images are sparse, with '@' addresses, because the testbench zero-fills them before loading.
"""

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# opcodes and operand sources
MOV, STORE, RADD, RIMAX, ROR, RELEASE = 0x04, 0x18, 0x28, 0x2A, 0x2D, 0x30
REG, SCALAR, MEMORY, LANE = 0, 1, 2, 4

# stimulus kinds
END, OP, AHB_WRITE, DOORBELL, DOORBELL_ERR, WAIT, SYNC, STATUS_EXPECT, STATUS_CLEAR = range(9)

ERROR_BASE = 0x8_0000
ERROR_LIMIT = 0x8_1000


def op_word(opcode, rd=0, ra=0, rb=0, bank=0, addr=0, asel=REG):
    return opcode | rd << 6 | ra << 11 | rb << 16 | bank << 26 | addr << 27 | asel << 55


class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.items = []
        self.results = []
        self.regs = [[0] * 16 for _ in range(16)]
        self.banks = [[[0] * 128 for _ in range(2)] for _ in range(16)]
        self.mem_init = {}
        self.mem = {}
        self.desc = [0, 0, 0, 0]

    def init_words(self, base, count, seed):
        for i in range(count):
            word = 0
            for j in range(4):
                word |= ((seed * 0x9E3779B9 + i * 0x10003 + j * 0x01000001) & 0xFFFFFFFF) << (32 * j)
            self.mem_init[base // 16 + i] = word
            self.mem[base // 16 + i] = word

    def operand(self, lane, word, scalar):
        asel = word >> 55 & 7
        if asel == SCALAR:
            return scalar
        if asel == LANE:
            return lane
        if asel == MEMORY:
            addr = word >> 27 & 0xFF
            row = self.banks[lane][word >> 26 & 1][addr >> 1]
            return row >> 32 if addr & 1 else row & 0xFFFFFFFF
        return self.regs[lane][word >> 11 & 15]

    def op(self, opcode, rd=0, ra=0, rb=0, bank=0, addr=0, asel=REG, scalar=0):
        word = op_word(opcode, rd, ra, rb, bank, addr, asel)
        self.items.append((OP, word << 32 | scalar))
        values = [self.operand(lane, word, scalar) for lane in range(16)]
        if opcode == MOV:
            for lane in range(16):
                self.regs[lane][rd] = values[lane]
        elif opcode == STORE:
            for lane in range(16):
                self.banks[lane][bank][addr >> 1] = self.regs[lane][rb] << 32 | self.regs[lane][ra]
        elif opcode == RADD:
            self.results.append(sum(values) & 0xFFFFFFFF)
        elif opcode == RIMAX:
            signed = [v - (1 << 32) if v >> 31 else v for v in values]
            lane = signed.index(max(signed))
            self.results.append(lane << 32 | values[lane])
        elif opcode == ROR:
            lane = next((i for i, v in enumerate(values) if v), 0)
            total = 0
            for v in values:
                total |= v
            self.results.append(lane << 32 | total)

    def write(self, addr, data):
        self.items.append((AHB_WRITE, addr << 32 | data))
        if addr <= 0x0C:
            self.desc[addr >> 2] = data

    def transfer(self, base, stride, beats, rows, first_row, bank, scatter, ret=1):
        self.write(0x00, base)
        self.write(0x04, stride)
        self.write(0x08, rows << 16 | beats)
        self.write(0x0C, first_row | bank << 8 | int(scatter) << 9 | ret << 10)
        self.items.append((DOORBELL, 0))
        for k in range(beats * rows):
            word = (base + (k // beats) * stride + (k % beats) * 16) // 16
            part, row = k % 8, first_row + k // 8
            if scatter:
                self.mem[word] = self.banks[2 * part + 1][bank][row] << 64 | self.banks[2 * part][bank][row]
            else:
                data = self.mem.get(word, 0)
                self.banks[2 * part][bank][row] = data & (1 << 64) - 1
                self.banks[2 * part + 1][bank][row] = data >> 64

    def wait(self, cycles):
        self.items.append((WAIT, cycles))

    def sync(self):
        self.items.append((SYNC, 0))

    def status_expect(self, mask, value):
        self.items.append((STATUS_EXPECT, mask << 32 | value))

    def status_clear(self, bits):
        self.items.append((STATUS_CLEAR, bits))

    def save(self):
        folder = os.path.join(ROOT, "tests", "cases", self.name)
        os.makedirs(folder, exist_ok=True)
        head = f"// hand-written case {self.name}: {self.title}; written by tb/scripts/hand_cases.py\n"
        with open(os.path.join(folder, "stim.hex"), "w") as out:
            out.write(head)
            for kind, body in self.items + [(END, 0)]:
                out.write(f"{kind << 152 | body:040x}\n")
        with open(os.path.join(folder, "res_expect.hex"), "w") as out:
            out.write(head)
            for value in self.results:
                out.write(f"{value:010x}\n")
            out.write("ffffffffff\n")
        for name, image in (("mem_init.hex", self.mem_init), ("mem_expect.hex", self.mem)):
            with open(os.path.join(folder, name), "w") as out:
                out.write(head)
                for word in sorted(image):
                    if image[word]:
                        out.write(f"@{word:04x}\n{image[word]:032x}\n")


def basic(case, offset):
    """Register moves, reductions, a store scattered out and a gather read back."""
    case.init_words(0x2000 + offset, 16, 7 + offset)
    case.op(MOV, rd=1, asel=LANE)
    case.op(MOV, rd=2, asel=SCALAR, scalar=0x100 + offset)
    case.op(RADD, ra=1)
    case.op(RIMAX, ra=1)
    case.op(STORE, ra=1, rb=2, bank=0, addr=10)
    case.op(RELEASE, bank=0)
    case.transfer(0x1000 + offset, 0x100, 8, 1, 5, 0, scatter=True)
    case.sync()
    case.op(RELEASE, bank=1)
    case.transfer(0x2000 + offset, 0x80, 8, 2, 0, 1, scatter=False)
    case.op(RADD, bank=1, addr=0, asel=MEMORY)
    case.op(ROR, bank=1, addr=3, asel=MEMORY)
    case.op(MOV, rd=3, bank=1, addr=2, asel=MEMORY)
    case.op(RIMAX, ra=3)
    case.sync()

    # rows that cross a 4 KB boundary, out and back
    case.op(STORE, ra=3, rb=1, bank=0, addr=16)
    case.op(STORE, ra=2, rb=3, bank=0, addr=18)
    case.op(RELEASE, bank=0)
    case.transfer(0x4FA0 + 4 * offset, 0x1000, 8, 2, 8, 0, scatter=True)
    case.sync()
    case.op(RELEASE, bank=1)
    case.transfer(0x4FA0 + 4 * offset, 0x1000, 8, 2, 4, 1, scatter=False)
    case.op(ROR, bank=1, addr=11, asel=MEMORY)
    case.op(RADD, bank=1, addr=8, asel=MEMORY)
    case.sync()

    # wait_release is set while a gather waits for bank 0 and clear once the bank is released.
    # The 256 beats keep the gather busy well past the second read.
    case.init_words(0x20000 + 4 * offset, 256, 13 + offset)
    case.transfer(0x20000 + 4 * offset, 0x100, 16, 16, 0, 0, scatter=False)
    case.wait(64)
    case.status_expect(0x0000_0078, 0x0000_0048)
    case.wait(1)
    case.op(RELEASE, bank=0)
    case.wait(24)
    case.status_expect(0x0000_0078, 0x0000_0018)
    case.wait(1)
    case.op(RADD, bank=0, addr=61, asel=MEMORY)
    case.sync()
    case.status_expect(0x0000_3F3F, 0x0000_2004)


def axi_error(case):
    """Error responses on R and on B; data is moved as received and err_axi clears by W1C."""
    case.init_words(ERROR_BASE, 32, 11)
    case.op(RELEASE, bank=0)
    case.transfer(ERROR_BASE, 0x100, 8, 2, 0, 0, scatter=False)
    case.sync()
    case.status_expect(0x0000_0308, 0x0000_0100)
    case.op(RADD, bank=0, addr=2, asel=MEMORY)
    case.status_clear(0x100)
    case.status_expect(0x0000_0100, 0)

    case.op(MOV, rd=4, asel=LANE)
    case.op(MOV, rd=5, asel=SCALAR, scalar=0xE000_0000)
    case.op(STORE, ra=5, rb=4, bank=1, addr=0)
    case.op(RELEASE, bank=1)
    case.transfer(ERROR_BASE + 0x800, 0x10, 1, 8, 0, 1, scatter=True)
    case.sync()
    case.status_expect(0x0000_0308, 0x0000_0100)
    case.status_clear(0x100)
    case.status_expect(0x0000_0100, 0)

    case.op(RELEASE, bank=0)
    case.transfer(0x3000, 0x100, 8, 2, 0, 0, scatter=True)
    case.sync()
    case.status_expect(0x0000_3F3F, 0x0000_2004)


def main():
    cases = []
    for name, offset in (("reset_core", 0x400), ("reset_fabric", 0x800), ("reset_axi", 0xC00)):
        case = Case(name, "the small case played after the resets")
        basic(case, offset)
        cases.append(case)
    error = Case("axi_error", "SLVERR on reads and writes in 0x80000 to 0x80fff")
    axi_error(error)
    cases.append(error)
    for case in cases:
        case.save()
    print(f"wrote {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
