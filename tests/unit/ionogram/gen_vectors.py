#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py
# Ionogram vectors and expected rows from an independent model
# =============================================================================
"""Writes vectors.txt for tb_ionogram.sv.

Line kinds (fields in hex):
  M frames                 ROW_FRAMES
  L ctx link valid         link of a context
  P ctx tag p0 .. p255     one frame of the power stream, a bin every two clocks
  F ctx tag power frames   frames whose bins all have one power
  G clocks                 idle
  X link                   close a row
  C                        credit pulse
  S run                    run on or off
  W words                  wait until the row being received has this many words
  R clocks                 crossing reset for this many clocks
  Q rows                   wait until this many complete rows were received
  O header d0 .. d255      expected row, in order
  K skips dropped n l..    expected skips, dropped partial rows, n freed links in order
"""

import random
import sys

TRACK = 0x30
SEARCH = 0x20
INVALID_TRACK = 0x10


class Model:
    def __init__(self):
        self.lines = []
        self.expected = []
        self.row_frames = 16
        self.links = {}
        self.rows = {l: dict(frames=0, total=[0] * 256, complete=False, closing=False, ctx=0) for l in range(8)}
        self.credits = 0
        self.skips = 0
        self.freed = []
        self.dropped = 0
        self.rng = random.Random(11)

    def emit(self, *fields):
        self.lines.append(" ".join(f if isinstance(f, str) else format(f, "x") for f in fields))

    def set_frames(self, frames):
        self.emit("M", frames)
        self.row_frames = max(frames, 1)

    def link(self, ctx, link, valid=1):
        self.emit("L", ctx, link, valid)
        if valid:
            self.links[ctx] = link
        else:
            self.links.pop(ctx, None)

    def drain(self, link):
        row = self.rows[link]
        header = (1 << 32) | (row["frames"] << 8) | (row["ctx"] << 3) | link
        self.expected.append([header] + row["total"])
        if row["closing"]:
            self.freed.append(link)
        row.update(frames=0, complete=False, closing=False)

    def try_drain(self):
        # Rows wait for a credit, closed rows first, then lowest link first
        closed = [link for link in range(8) if self.rows[link]["closing"]]
        waiting = [link for link in range(8) if self.rows[link]["complete"] and link not in closed]
        for link in closed + waiting:
            row = self.rows[link]
            if row["frames"] == 0:
                self.freed.append(link)
                row.update(complete=False, closing=False)
                continue
            if self.credits == 0:
                return
            self.credits -= 1
            self.drain(link)

    def frame(self, ctx, tag):
        powers = [self.rng.getrandbits(24) for _ in range(256)]
        self.emit("P", ctx, tag, *powers)
        self.accumulate(ctx, tag, powers)

    def flat_frames(self, ctx, tag, power, frames):
        self.emit("F", ctx, tag, power, frames)
        for _ in range(frames):
            self.accumulate(ctx, tag, [power] * 256)

    def accumulate(self, ctx, tag, powers):
        if tag != TRACK or ctx not in self.links:
            return
        link = self.links[ctx]
        row = self.rows[link]
        if row["complete"]:
            self.skips += 1
            return
        if row["frames"] == 0:
            row["total"] = powers
        else:
            row["total"] = [(a + b) & 0xFFFFFFFF for a, b in zip(row["total"], powers)]
        row["ctx"] = ctx
        row["frames"] += 1
        if row["frames"] >= self.row_frames:
            row["complete"] = True

    def close(self, link):
        self.emit("X", link)
        self.rows[link].update(complete=True, closing=True)

    def credit(self):
        self.emit("C")
        self.credits += 1
        if self.credits > 2:
            sys.exit("more credits than banks")

    def crossing_reset(self, after_words, clocks, stop=False):
        # The drain in flight restarts from its header, so its row is expected
        # again and the partial copy is dropped. A stop discards every other
        # row. Credits come back for the two free banks only.
        self.emit("W", after_words)
        if stop:
            self.emit("S", 0)
        self.emit("R", clocks)
        self.credits = 0
        link = self.expected[-1][0] & 7
        head = self.expected.pop()
        if stop:
            for row in self.rows.values():
                row.update(frames=0, complete=False, closing=False)
        self.rows[link].update(complete=True, frames=(head[0] >> 8) & 0xFF, ctx=(head[0] >> 3) & 0x1F,
                               total=head[1:])
        self.dropped += 1
        self.credit()
        self.credit()
        self.credits -= 1
        self.drain(link)

    def settle(self):
        self.try_drain()
        self.emit("Q", len(self.expected))


def main():
    m = Model()
    m.credit()
    m.credit()
    m.set_frames(2)
    m.link(5, 6)
    m.link(9, 1)

    # Two frames complete link 6, other frames are not track frames of a link
    m.frame(5, TRACK)
    m.emit("G", 40)
    m.frame(7, SEARCH)
    m.frame(9, TRACK)
    m.frame(5, INVALID_TRACK)
    m.frame(12, TRACK)
    m.frame(5, TRACK)
    m.settle()

    # Lost lock on link 1: its partial row drains and the link is freed
    m.link(9, 1, 0)
    m.close(1)
    m.settle()

    # No credit left: the complete row waits and the next frame is skipped
    m.frame(5, TRACK)
    m.frame(5, TRACK)
    m.frame(5, TRACK)
    m.emit("G", 200)
    m.emit("Q", len(m.expected))
    m.credit()
    m.try_drain()

    # A crossing reset in mid-drain restarts the row from its header
    m.crossing_reset(40, 20)
    m.emit("Q", len(m.expected))

    # A new row starts from zero, an empty close frees at once, then a close
    # with one frame drains
    m.frame(5, TRACK)
    m.link(2, 1)
    m.frame(2, TRACK)
    m.close(3)
    m.settle()
    m.link(5, 6, 0)
    m.close(6)
    m.settle()

    # ROW_FRAMES of 0 acts as 1. Link 2 accumulates in bank 0 while link 1
    # drains from it
    m.credit()
    m.credit()
    m.set_frames(0)
    m.link(4, 2)
    m.frame(2, TRACK)
    m.frame(4, TRACK)
    m.settle()

    # A crossing reset that stops the scanner in mid-drain keeps the row being
    # drained and sends it again while run is 0, and the stop discards the
    # partial row of link 3
    m.set_frames(2)
    m.link(10, 0)
    m.link(11, 3)
    m.frame(11, TRACK)
    m.frame(10, TRACK)
    m.frame(10, TRACK)
    m.credit()
    m.try_drain()
    m.crossing_reset(40, 20, stop=True)
    m.settle()
    m.emit("S", 1)

    # A closed row drains ahead of the complete rows of lower, running links
    m.link(12, 7)
    m.frame(10, TRACK)
    m.frame(10, TRACK)
    m.settle()
    m.frame(11, TRACK)
    m.frame(11, TRACK)
    m.frame(10, TRACK)
    m.frame(10, TRACK)
    m.frame(12, TRACK)
    m.link(12, 7, 0)
    m.close(7)
    m.emit("G", 200)
    m.emit("Q", len(m.expected))
    m.credit()
    m.settle()
    m.credit()
    m.credit()
    m.settle()

    # A row of 255 frames of the largest power reaches 255 * (2^24 - 1), the
    # largest bin, 16,777,471 below 2^32
    m.settle()
    while m.credits < 2:
        m.credit()
    m.set_frames(255)
    m.link(8, 5)
    m.flat_frames(8, TRACK, (1 << 24) - 1, 255)
    m.settle()
    largest = m.expected[-1]
    if largest[1] != 255 * ((1 << 24) - 1) or (largest[0] >> 8) & 0xFF != 255:
        sys.exit("the row of 255 frames does not reach 255 * (2^24 - 1)")

    m.emit("K", m.skips, m.dropped, len(m.freed), *m.freed)
    for row in m.expected:
        m.emit("O", *row)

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
