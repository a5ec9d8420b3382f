#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py
# Register access vectors from the interface register map
# =============================================================================
"""Writes vectors.hex for the host unit test.

Each line holds six hexadecimal fields: operation (0 read, 1 write,
2 sample copy check), transfer size, byte address or slot, write data or the
upper 16 bits of a checked value, response (0 OKAY, 1 ERROR) and the
expected read data or the lower 32 bits of a checked value.
"""

import argparse

LANES = 6
CTX = 4 * LANES
TIME_SEC = 0x1234
TIME_SMP = 0x1ABCDEF

OKAY, ERROR = 0, 1
READ, WRITE, CHECK = 0, 1, 2

# Configuration registers: address, field width, reset value, clamp
SMALL = {
    0x020: ("RATIO_SEARCH", 14, 2000, lambda v: min(max(v, 64), 16000)),
    0x024: ("RATIO_TRACK", 14, 16000, lambda v: min(max(v, 64), 16000)),
    0x028: ("DET_SHIFT", 5, 12, lambda v: v),
    0x02C: ("THRESH_FACTOR", 8, 8, lambda v: v),
    0x030: ("TRACK_WINDOW", 5, 8, lambda v: min(max(v, 1), 16)),
    0x034: ("LOCK_LOSS_FRAMES", 8, 4, lambda v: v if v else 1),
    0x038: ("ROW_FRAMES", 8, 16, lambda v: v if v else 1),
    0x03C: ("OFFSET_COUNT", 16, 32, lambda v: max(v, 32)),
}

# Slots of the sample copy as the testbench names them
SLOT = {0x020: 0, 0x024: 1, 0x028: 2, 0x02C: 3, 0x030: 4, 0x034: 5,
        0x038: 6, 0x03C: 7, 0x040: 8, 0x048: 9, 0x004: 18}
for r in range(8):
    SLOT[0x080 + 8 * r] = 10 + r


class Vectors:
    def __init__(self):
        self.lines = []
        self.copy = {}

    def read(self, address, expect, response=OKAY, size=2):
        self.lines.append((READ, size, address, 0, response, expect))

    def write(self, address, data, response=OKAY, size=2):
        self.lines.append((WRITE, size, address, data, response, 0))

    def check(self, slot, value):
        self.lines.append((CHECK, 0, slot, value >> 32, OKAY, value & 0xFFFFFFFF))

    def text(self):
        return "".join(" ".join(f"{field:x}" for field in line) + "\n"
                       for line in self.lines)


def build():
    v = Vectors()
    copy = {address: reset for address, (_, _, reset, _) in SMALL.items()}
    copy[0x004] = 0
    wide = {0x040: 0, 0x048: 0}
    for r in range(8):
        wide[0x080 + 8 * r] = 0

    # Status after the power-on reload
    v.write(0x008, 1)
    v.read(0x000, 0x4B435301)
    v.read(0x008, (LANES << 8) | 0x4)
    v.read(0x00C, 0)
    v.read(0x010, 0)

    # Reset values
    for address, value in copy.items():
        v.read(address, value)
    for address in wide:
        v.read(address, 0)
        v.read(address + 4, 0)

    # Clamped writes, each read back and checked in the sample copy
    trials = {
        0x020: [0, 63, 64, 65, 2000, 16000, 16001, 0x3FFF, 0xFFFF0000 | 500],
        0x024: [1, 16383, 12345],
        0x028: [0, 31, 0xFFFFFFE7],
        0x02C: [0, 255, 0x1234],
        0x030: [0, 1, 16, 17, 31, 0x25],
        0x034: [0, 1, 255, 0x100],
        0x038: [0, 7, 0x300],
        0x03C: [0, 31, 32, 0xFFFF, 0x12345],
    }
    for address, values in trials.items():
        name, width, _, clamp = SMALL[address]
        for data in values:
            field = data & ((1 << width) - 1)
            copy[address] = clamp(field)
            v.write(address, data)
            v.read(address, copy[address])
        v.check(SLOT[address], copy[address])

    # CTRL: RUN only, LEAKY reads 0
    for data, run in ((0x3, 1), (0x2, 0), (0xFFFFFFFF, 1), (0, 0)):
        v.write(0x004, data)
        v.read(0x004, run)
        v.check(SLOT[0x004], run)

    # 48-bit registers, low word first, bits above 47 ignored
    for index, address in enumerate(wide):
        low = (0x89ABCDEF + 0x01010101 * index) & 0xFFFFFFFF
        high = 0xABCD0000 | (0x1357 + index)
        v.write(address, low)
        v.read(address, low)
        v.read(address + 4, 0)
        v.write(address + 4, high)
        v.read(address, low)
        v.read(address + 4, high & 0xFFFF)
        wide[address] = ((high & 0xFFFF) << 32) | low
        v.check(SLOT[address], wide[address])
        v.write(address, 0x00000001 + index)
        wide[address] = (wide[address] & ~0xFFFFFFFF) | (0x00000001 + index)
        v.read(address + 4, high & 0xFFFF)
        v.check(SLOT[address], wide[address])

    # Interrupt enables
    v.write(0x010, 0xFFFFFFFF)
    v.read(0x010, 0x7F)
    v.write(0x010, 0x15)
    v.read(0x010, 0x15)
    v.write(0x010, 0)
    v.read(0x010, 0)

    # Writes to read-only registers are ignored
    v.write(0x000, 0)
    v.read(0x000, 0x4B435301)
    v.write(0x100, 0xFFFF)
    v.write(0x104, 0xFFFF)
    v.write(0x400, 0xFFFF)
    v.write(0x800, 0xFFFF)
    v.write(0x804, 0xFFFF)
    v.read(0x800, 0)
    v.read(0x804, 0)
    v.read(0x808, 0)

    # Sample-domain reads
    v.read(0x100, TIME_SEC)
    v.read(0x104, TIME_SMP)
    for address in range(0x108, 0x11C, 4):
        v.read(address, 0)
    for k in (0, 1, 7, CTX - 1):
        for word in range(8):
            v.read(0x400 + 32 * k + 4 * word,
                   0xC7A00000 | (k << 8) | word)

    # Counter clears are sample writes
    for address in range(0x108, 0x11C, 4):
        v.write(address, 0)

    # Errors: size, alignment, unmapped addresses, contexts beyond the last
    for size in (0, 1, 3):
        v.read(0x000, 0, ERROR, size)
        v.write(0x010, 0x7F, ERROR, size)
    v.read(0x010, 0)
    for address in (0x001, 0x002, 0x003, 0x406, 0x805):
        v.read(address, 0, ERROR)
    for address in (0x014, 0x018, 0x01C, 0x050, 0x07C, 0x0C0, 0x0FC, 0x11C,
                    0x200, 0x3FC, 0x400 + 32 * CTX, 0x7FC, 0x80C, 0xFFC):
        v.read(address, 0, ERROR)
        v.write(address, 0, ERROR)
    v.write(0x400 + 32 * CTX, 0, ERROR)

    # Nothing above changed the copies
    for address, value in copy.items():
        v.read(address, value)
        v.check(SLOT[address], value)
    for address, value in wide.items():
        v.read(address, value & 0xFFFFFFFF)
        v.read(address + 4, value >> 32)
        v.check(SLOT[address], value)
    return v


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", nargs="?", default="vectors.hex")
    arguments = parser.parse_args()
    vectors = build()
    with open(arguments.output, "w") as output:
        output.write("// Generated by gen_vectors.py, do not edit\n")
        output.write(vectors.text())


if __name__ == "__main__":
    main()
