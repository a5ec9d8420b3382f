#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py
# Expected capture frames of the lane unit test
# =============================================================================

# The stimulus rules and the command schedule must match tb_lane.sv.

import argparse
import math
import pathlib

LANES = 6
LANE = 5
RATIO_SEARCH = 64
RATIO_TRACK = 100
PORT_SAMPLES = 36000
PPS_SAMPLES = (3000, 20000)
CONSTANT_SAMPLES = 19500
CONSTANT_INPUT = (12000, -3000)
FRAMES_PER_CONTEXT = 4
WORDS_PER_FRAME = 130
HEADER_WORDS = 16
SKIPPED = (3, 1)

MASK48 = (1 << 48) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Start reloads, issued with run high before the first sample
START_COMMANDS = [
    # slot, reload, track, f, r
    (0, 1, 0, 0, 0),
    (1, 1, 0, 0x000123456789, 0),
    (2, 1, 1, (-0x0002468ACE00) & MASK48, 0x000000123456),
    (3, 1, 0, 0x080000000000, (-0x40000) & MASK48),
]

# Commands issued right after the port sample of the given index
LATER_COMMANDS = [
    # port sample, slot, reload, track, f, r
    (1000, 1, 0, 0, 0x001000000000, 0),
    (1010, 1, 0, 1, (-0x000001000000) & MASK48, 0x7777),
    (9000, 0, 1, 0, 0x000040000000, 5),
]


# =============================================================================
# Stimulus rules (same as tb_lane.sv)
# =============================================================================

def port_gap(index):
    if index % 211 == 100:
        return 2
    if index % 97 == 50:
        return 7
    return 4


def port_value(index):
    if index < CONSTANT_SAMPLES:
        return CONSTANT_INPUT
    square = 6000 if (index // 25) % 2 == 0 else -6000
    sample_i = 11000 + square + (index * 7919) % 301 - 150
    sample_q = -7000 + (index % 40) * 300
    return sample_i, sample_q


# =============================================================================
# Specification arithmetic
# =============================================================================

TABLE = [math.floor(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5) for i in range(256)]


def sin_lut(phase):
    m = (phase >> 22) & 0x3FF
    quadrant = m >> 8
    index = m & 0xFF
    value = TABLE[index] if quadrant in (0, 2) else TABLE[255 - index]
    return value if quadrant < 2 else -value


def cos_lut(phase):
    return sin_lut((phase + (1 << 30)) & 0xFFFFFFFF)


def stagger(number):
    return 256 * number // max(4 * LANES, 24)


def round_shift_of(ratio):
    return 3 * math.ceil(math.log2(ratio)) - 13


def sat16(value):
    return max(-32768, min(32767, value))


class Context:
    def __init__(self, slot):
        self.slot = slot
        self.number = 4 * LANE + slot
        self.active = False
        self.waiting = False
        self.pending = None
        self.frames = []

    def clear_decimator(self):
        self.integrators = [[0, 0, 0], [0, 0, 0]]
        self.combs = [[0, 0, 0], [0, 0, 0]]
        self.count = 0

    def start(self, command):
        _, track, f, r = command
        self.active = True
        self.phase = 0
        self.frequency = f
        self.rate = r
        self.track = track
        self.ratio = RATIO_TRACK if track else RATIO_SEARCH
        self.clear_decimator()
        self.point = stagger(self.number)
        self.valid_frames = 0
        self.open_frame(valid=False)

    def open_frame(self, valid):
        # The frame after a lost one starts a new dwell
        if (self.slot, len(self.frames)) == (SKIPPED[0], SKIPPED[1] + 1):
            self.valid_frames = 0
        num = min(self.valid_frames, 15)
        if valid:
            self.valid_frames += 1
        self.frame = {
            "tag": (int(valid) << 5) | (int(self.track) << 4) | (num if valid else 0),
            "first": self.point,
            "points": [None] * 256,
        }

    def sample(self, index, sample_i, sample_q):
        if not self.active:
            if self.pending is None:
                return
            self.start(self.pending)
            self.pending = None

        # After a change of ratio the context waits for its stagger slot
        if self.waiting:
            if index % self.ratio != 0 or (index // self.ratio + self.point_of_slot()) % 256 != 0:
                self.advance_oscillator(0)
                return
            self.waiting = False

        lo_cos = cos_lut(self.phase)
        lo_sin = sin_lut(self.phase)
        mixed = (
            (sample_i * lo_cos + sample_q * lo_sin + (1 << 14)) >> 15,
            (sample_q * lo_cos - sample_i * lo_sin + (1 << 14)) >> 15,
        )
        for channel in range(2):
            i1, i2, i3 = self.integrators[channel]
            i1 = signed(i1 + mixed[channel], 60)
            i2 = signed(i2 + (i1 >> 8), 52)
            i3 = signed(i3 + (i2 >> 7), 45)
            self.integrators[channel] = [i1, i2, i3]

        boundary = False
        if self.count == self.ratio - 1:
            self.count = 0
            shift = round_shift_of(self.ratio)
            outputs = []
            for channel in range(2):
                i3 = self.integrators[channel][2]
                previous_i3, previous_c1, previous_c2 = self.combs[channel]
                c1 = signed(i3 - previous_i3, 45)
                c2 = signed(c1 - previous_c1, 45)
                c3 = signed(c2 - previous_c2, 45)
                self.combs[channel] = [i3, c1, c2]
                outputs.append(sat16((c3 + (1 << (shift - 1))) >> shift))
            self.frame["points"][self.point] = ((outputs[1] & 0xFFFF) << 16) | (outputs[0] & 0xFFFF)
            if self.point == 255:
                boundary = True
                self.frames.append(self.frame)
            self.point = (self.point + 1) % 256
        else:
            self.count += 1

        if boundary:
            self.next_frame()
        else:
            self.advance_oscillator(0)

    def point_of_slot(self):
        return stagger(self.number)

    def advance_oscillator(self, correction):
        self.phase = (self.phase + (self.frequency >> 16)) & 0xFFFFFFFF
        self.frequency = (self.frequency + self.rate + correction) & MASK48

    def next_frame(self):
        command = self.pending
        self.pending = None
        ratio_before = self.ratio
        track_before = self.track
        clear = False
        if command is None:
            self.advance_oscillator(0)
        else:
            reload, track, f, r = command
            self.track = track
            if reload:
                self.phase = 0
                self.frequency = f
                self.rate = r
                clear = True
            else:
                self.advance_oscillator(f)
            self.valid_frames = 0
        self.ratio = RATIO_TRACK if self.track else RATIO_SEARCH
        if clear or self.track != track_before or self.ratio != ratio_before:
            self.clear_decimator()
        self.waiting = self.ratio != ratio_before
        self.open_frame(valid=True)


# =============================================================================
# Run
# =============================================================================

def simulate():
    contexts = [Context(slot) for slot in range(4)]
    for slot, reload, track, f, r in START_COMMANDS:
        contexts[slot].pending = (reload, track, f, r)

    later = {entry[0]: entry[1:] for entry in LATER_COMMANDS}
    holdoff = 0
    accepted = 0
    time_sec = 0
    time_smp = 0
    overruns = 0
    for index in range(PORT_SAMPLES):
        if holdoff == 0:
            sample_i, sample_q = port_value(index)
            for context in contexts:
                context.sample(accepted, sample_i, sample_q)
            accepted += 1
            if index in PPS_SAMPLES:
                time_sec += 1
                time_smp = 0
            else:
                time_smp += 1
            holdoff = 4
        else:
            overruns += 1
        holdoff = max(0, holdoff - port_gap(index))
        if index in later:
            slot, reload, track, f, r = later[index]
            contexts[slot].pending = (reload, track, f, r)
    return contexts, (time_sec, time_smp, overruns)


def render(contexts, counters):
    words = [0] * (HEADER_WORDS + 4 * FRAMES_PER_CONTEXT * WORDS_PER_FRAME)
    words[0] = PORT_SAMPLES
    words[1] = counters[0]
    words[2] = counters[1]
    words[3] = counters[2]
    for slot, context in enumerate(contexts):
        frames = context.frames[:FRAMES_PER_CONTEXT]
        words[4 + slot] = len(frames)
        for number, frame in enumerate(frames):
            base = HEADER_WORDS + (slot * FRAMES_PER_CONTEXT + number) * WORDS_PER_FRAME
            points = [point if point is not None else 0 for point in frame["points"]]
            for word in range(128):
                words[base + word] = (points[2 * word + 1] << 32) | points[2 * word]
            words[base + 128] = frame["tag"]
            words[base + 129] = frame["first"]
    lines = ["// Generated by gen_vectors.py; do not edit."]
    lines += [f"{word:016x}" for word in words]
    return "\n".join(lines) + "\n"


def check_constant(contexts):
    # Context 20 mixes with LO(0) = (T[255], T[0]) and decimates by 64, a gain
    # of 64^3 / 2^15 / 2^5 = 1/4, so its first valid frame stays within one
    # step of y / 4 (the pruned integrators leave a one-step ripple).
    sample_i, sample_q = CONSTANT_INPUT
    mixed_i = (sample_i * TABLE[255] + sample_q * TABLE[0] + (1 << 14)) >> 15
    mixed_q = (sample_q * TABLE[255] - sample_i * TABLE[0] + (1 << 14)) >> 15
    outputs = [(signed(point, 16), signed(point >> 16, 16)) for point in contexts[0].frames[1]["points"]]
    for output_i, output_q in outputs:
        assert abs(output_i - mixed_i / 4) <= 1 and abs(output_q - mixed_q / 4) <= 1
    print(f"context 20 on a constant input: I {min(o[0] for o in outputs)} to {max(o[0] for o in outputs)}, "
          f"Q {min(o[1] for o in outputs)} to {max(o[1] for o in outputs)}, y / 4 = ({mixed_i / 4}, {mixed_q / 4})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=str(pathlib.Path(__file__).with_name("expected.hex")))
    arguments = parser.parse_args()
    contexts, counters = simulate()
    check_constant(contexts)
    pathlib.Path(arguments.output).write_text(render(contexts, counters))
    for context in contexts:
        tags = ", ".join(f"{frame['tag']:02x}@{frame['first']}" for frame in context.frames)
        print(f"context {context.number}: {len(context.frames)} frames ({tags})")
    print(f"time {counters[0]} s + {counters[1]} samples, {counters[2]} overruns")


if __name__ == "__main__":
    main()
