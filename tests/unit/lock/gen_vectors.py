#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py
# Lock unit vectors from an independent model
# =============================================================================
"""Writes vectors.txt for tb_lock.sv.

Line kinds (fields in hex):
  K count base step ratio_search ratio_track lock_loss   configuration
  A r rate                 RATE[r]
  U n                      raise run, n start reloads follow
  D limit                  last command came at most limit clocks after run rose
  S ctx count b0..b3 s0..s3 floor    search result
  T ctx offset pm p0 pp above        track result
  F link                   freed link
  C ctx reload track f r   expected command
  E detect lost no_link close_link   expected event counts and last close
  R ctx word data          expected host word
  N clocks                 idle, no command expected
  Z                        clear run
"""

import random
import sys

LANES = 6
CTX = 4 * LANES
MASK48 = (1 << 48) - 1

OFFSET_COUNT = 40
OFFSET_BASE = 0x123456789ABC
OFFSET_STEP = 0x0000F1E2D3C5
RATIO_SEARCH = 2000
RATIO_TRACK = 16000
LOCK_LOSS = 3

random.seed(7)
RATES = [random.getrandbits(48) for _ in range(8)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def interpolate(pm, p0, pp):
    den = 2 * p0 - pm - pp
    if den <= 0:
        return 0
    num = 128 * (pp - pm)
    magnitude = abs(num) // den
    frac = magnitude if num >= 0 else -magnitude
    return max(-128, min(128, frac))


class Model:
    def __init__(self):
        self.lines = []
        self.busy = [False] * 8
        self.events = [0, 0, 0]
        self.held = None
        self.close_link = 0
        self.ctx = [dict(mode=0, link_valid=0, link=0, rate=0, offset=0, miss=0,
                         corr=0, toff=0, frac=0, count=0, peaks=[(0, 0)] * 4, floor=0)
                    for _ in range(CTX)]

    def emit(self, *fields):
        if self.held is not None and fields[0] == "C":
            self.held.append(fields)
            return
        self.lines.append(" ".join(f if isinstance(f, str) else format(f, "x") for f in fields))

    def reload_f(self, offset):
        return (OFFSET_BASE + offset * OFFSET_STEP) & MASK48

    def command(self, k, reload, track, f):
        c = self.ctx[k]
        self.emit("C", k, reload, track, f & MASK48, RATES[c["rate"]])

    def step(self, k):
        c = self.ctx[k]
        c["offset"] += CTX
        if c["offset"] >= OFFSET_COUNT:
            c["offset"] -= OFFSET_COUNT
            c["rate"] = (c["rate"] + 1) % 8
        self.command(k, 1, 0, self.reload_f(c["offset"]))

    def start(self):
        self.emit("U", CTX)
        for k in range(CTX):
            c = self.ctx[k]
            c.update(mode=1, link_valid=0, link=0, rate=0, offset=k)
            self.command(k, 1, 0, self.reload_f(k))
        self.emit("D", 64)

    def stop(self):
        self.emit("Z")
        for c in self.ctx:
            c.update(mode=0, link_valid=0, link=0)
        self.busy = [False] * 8

    def search(self, k, peaks, floor):
        bins = [b for b, _ in peaks] + [0] * (4 - len(peaks))
        sums = [s for _, s in peaks] + [0] * (4 - len(peaks))
        self.emit("S", k, len(peaks), *bins, *sums, floor)
        c = self.ctx[k]
        if c["mode"] != 1:
            return
        c["count"] = len(peaks)
        c["peaks"] = list(peaks) + [(0, 0)] * (4 - len(peaks))
        c["floor"] = floor
        if not peaks:
            self.step(k)
            return
        if all(self.busy):
            self.events[2] += 1
            self.step(k)
            return
        link = self.busy.index(False)
        self.busy[link] = True
        self.events[0] += 1
        c.update(mode=2, link_valid=1, link=link, miss=0, corr=0)
        b = signed(peaks[0][0], 8)
        self.command(k, 0, 1, b * ((1 << 40) // RATIO_SEARCH))

    def track(self, k, offset, pm, p0, pp, above):
        self.emit("T", k, offset & 0xFF, pm, p0, pp, above)
        c = self.ctx[k]
        if c["mode"] != 2:
            return
        c["toff"] = offset & 0xFF
        c["miss"] = 0 if above else c["miss"] + 1
        frac = interpolate(pm, p0, pp)
        c["frac"] = frac
        # The result that loses lock updates the correction like any other
        e = signed(offset, 8) * 256 + frac
        corr = signed(e - c["corr"], 16)
        c["corr"] = corr
        if not above and c["miss"] >= LOCK_LOSS:
            self.events[1] += 1
            self.close_link = c["link"]
            c.update(mode=1, link_valid=0, link=0)
            self.step(k)
            return
        self.command(k, 0, 1, (corr * ((1 << 40) // RATIO_TRACK)) >> 8)

    def freed(self, link):
        self.emit("F", link)
        self.busy[link] = False

    def check_events(self):
        self.emit("E", *self.events, self.close_link)

    def read(self, k, word):
        c = self.ctx[k]
        if word == 0:
            data = (c["offset"] << 16) | (c["rate"] << 8) | (c["link"] << 3) | (c["link_valid"] << 2) | c["mode"]
        elif word <= 4:
            b, s = c["peaks"][word - 1]
            data = (s << 8) | b
        elif word == 5:
            data = (c["count"] << 16) | c["floor"]
        elif word == 6:
            data = (c["miss"] << 24) | ((c["frac"] & 0x1FF) << 8) | c["toff"]
        else:
            data = c["corr"] & 0xFFFF
        self.emit("R", k, word, data)

    def read_all(self, k):
        for word in range(8):
            self.read(k, word)


def main():
    m = Model()
    m.emit("K", OFFSET_COUNT, OFFSET_BASE, OFFSET_STEP, RATIO_SEARCH, RATIO_TRACK, LOCK_LOSS)
    for r, rate in enumerate(RATES):
        m.emit("A", r, rate)
    m.start()

    # Search steps, then a wrap of the offset index into the next rate
    m.search(5, [], 0x0123)
    m.search(5, [], 0x0124)
    m.read_all(5)

    # Detection at bin -6 takes link 0
    m.search(3, [(250, 0x4000), (7, 0x3000)], 0x0200)
    m.check_events()

    # Track loop: normal, den <= 0, clamps both ways, misses below the limit
    loop = [
        (0, 100, 900, 300, 1),
        (1, 200, 1000, 100, 1),
        (-1, 500, 400, 600, 1),
        (0, 800, 1000, 100, 1),
        (0, 10, 500, 1200, 1),
        (2, 1200, 500, 10, 0),
        (0, 0, 0, 0, 1),
        (-3, 8191, 8191, 0, 0),
        (1, 4000, 4100, 4050, 1),
        (16, 0, 8191, 8191, 1),
        (-16, 8191, 8191, 0, 1),
        (0, 3000, 3001, 2999, 1),
    ]
    for offset, pm, p0, pp, above in loop:
        m.track(3, offset, pm, p0, pp, above)
    m.read_all(3)

    # A track result for a searching context gives no command
    m.track(5, 1, 10, 20, 30, 1)
    m.emit("N", 200)

    # Three misses lose lock: close link 0, step and reload
    for _ in range(LOCK_LOSS):
        m.track(3, 2, 300, 900, 100, 0)
    m.check_events()
    m.read_all(3)

    # Link 0 stays busy until freed
    m.search(7, [(3, 0x100)], 0x10)
    m.read(7, 0)
    m.freed(0)
    m.emit("N", 4)
    m.search(9, [(128, 0x2000), (129, 0x1FFF), (130, 0x1FFE), (131, 0x1FFD)], 0x20)
    m.read_all(9)

    # Fill every link, then a detection finds none
    for k in (10, 11, 12, 13, 14, 15):
        m.search(k, [(127, 0x800)], 0x8)
    m.search(16, [(1, 0x900)], 0x9)
    m.check_events()
    m.read_all(16)

    # Track loop of a context on link 1 with negative offsets
    for offset, pm, p0, pp, above in [(-2, 700, 2000, 300, 1), (-1, 50, 60, 70, 1), (3, 90, 80, 70, 1)]:
        m.track(7, offset, pm, p0, pp, above)
    m.read_all(7)

    # Results a few clocks apart during a detection: the waiting search result
    # goes ahead of the waiting track result
    m.freed(2)
    m.emit("N", 4)
    m.held = []
    m.search(17, [(9, 0x500)], 0x11)
    m.track(7, 1, 100, 400, 300, 1)
    m.search(18, [], 0x12)
    held, m.held = m.held, None
    for index in (0, 2, 1):
        m.emit(*held[index])
    m.read_all(18)

    # Stop, then start again
    m.stop()
    m.emit("N", 8)
    m.read_all(7)
    m.start()
    m.search(23, [], 0x5)
    m.read_all(23)

    text = "# Generated by gen_vectors.py, do not edit\n" + "\n".join(m.lines) + "\n"
    path = __file__.rsplit("/", 1)[0] + "/vectors.txt" if "/" in __file__ else "vectors.txt"
    if "--check" in sys.argv[1:]:
        with open(path) as existing:
            if existing.read() != text:
                sys.exit("vectors.txt differs from gen_vectors.py")
        return
    with open(path, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
