#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py                 Generates the model cases for the testbench
# ==============================================================================

import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.kilmar_css_model import (  # noqa: E402
    MASK32, MASK48, MODE_SEARCH, MODE_TRACK, REG_CTX, REG_FRAMES_DONE,
    REG_FRAME_DROP_COUNT, REG_IRQ_STATUS, REG_NO_LINK_COUNT, REG_OVERRUN_COUNT,
    REG_ROW_SKIP_COUNT, REG_TIME_SEC, REG_TIME_SMP, Config, Scanner, bank_conflicts, bank_low_bit,
    bank_xor, cos_lut, nco, sin_lut)

OUTPUT = Path(__file__).resolve().parent
TOP    = ROOT / "rtl" / "kilmar_css.sv"

# ==============================================================================
# Size
# ==============================================================================

LANES    = 3
CONTEXTS = 4 * LANES
LINKS    = 8


def check_lanes():
    # The cases hold the contexts of one size, so they must match the top's default
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", TOP.read_text())
    if match is None:
        sys.exit(f"gen_cases.py: no 'parameter int LANES = N' in {TOP.relative_to(ROOT)}")
    if int(match.group(1)) != LANES:
        sys.exit(f"gen_cases.py: LANES is {LANES} here and {match.group(1)} in "
                 f"{TOP.relative_to(ROOT)}")


# ==============================================================================
# Stimulus
# ==============================================================================

AMPLITUDE = 8000
BIN_64    = 1 << 34

# Full scale less the largest noise sample, so that no sample wraps. A
# full-scale tone on a bin centre gives a power of about 2^19 at a ratio of
# 64, since the decimator's gain is 1/4.
FULL_SCALE   = 32767 - 64
STRONG_POWER = 1 << 18
FRAME_64  = 256 * 64
MARGIN    = 64


def preset(k):
    return 256 * k // max(CONTEXTS, 24)


def dwell_end(k, ratio=64):
    # Sample after the decision frame of the first dwell
    return (256 - preset(k) + 9 * 256) * ratio


def slot_after(k, sample, ratio):
    # First sample from the given one on which context k starts a frame
    # after a change to the given ratio
    slot = (256 - preset(k)) % 256 * ratio
    return sample + (slot - sample) % (256 * ratio)


# Contexts in the order in which their first dwell ends
BY_DWELL_END = sorted(range(CONTEXTS), key=dwell_end)
FIRST        = BY_DWELL_END[0]


def lfsr_noise(count, seed):
    state = seed
    noise_i = np.empty(count, dtype=np.int64)
    noise_q = np.empty(count, dtype=np.int64)
    for n in range(count):
        for _ in range(8):
            state = (state >> 1) ^ (0x80200003 if state & 1 else 0)
        noise_i[n] = (((state & 0xFF) ^ 0x80) - 0x80) >> 1
        noise_q[n] = ((((state >> 8) & 0xFF) ^ 0x80) - 0x80) >> 1
    return noise_i, noise_q


def tone(count, freq, rate=0, amplitude=AMPLITUDE):
    phases, _, _ = nco(freq, 0, rate, count)
    tone_i = (amplitude * cos_lut(phases) + (1 << 14)) >> 15
    tone_q = (amplitude * sin_lut(phases) + (1 << 14)) >> 15
    return tone_i, tone_q


def hypothesis(cfg, offset):
    return (cfg.offset_base + offset * cfg.offset_step) & MASK48


# ==============================================================================
# Case files
# ==============================================================================

def write_hex(path, words):
    path.write_text("".join(f"{word & MASK32:08X}\n" for word in words))


def ctx_address(k, word):
    return REG_CTX + 32 * k + 4 * word


# The interrupt events, every counter and every word of every context
ADDRESSES = ([REG_IRQ_STATUS, REG_TIME_SEC, REG_TIME_SMP, REG_OVERRUN_COUNT, REG_FRAME_DROP_COUNT,
              REG_NO_LINK_COUNT, REG_ROW_SKIP_COUNT, REG_FRAMES_DONE]
             + [ctx_address(k, word) for k in range(CONTEXTS) for word in range(8)])


def require(name, condition, text):
    if not condition:
        sys.exit(f"gen_cases.py: {name} no longer covers its purpose: {text}")


def run_case(cfg, samples_i, samples_q):
    scanner = Scanner(cfg, lanes=LANES)
    scanner.run(samples_i, samples_q)
    registers = scanner.registers()
    rows = scanner.host_rows()
    return scanner, registers, rows


def write_case(name, cfg, samples_i, samples_q, scanner, registers, rows):
    cfg_words = [word for pair in cfg.writes() for word in pair] + [0xFFFFFFFF, 0]
    write_hex(OUTPUT / f"{name}_cfg.hex", cfg_words)

    packed = ((samples_q & 0xFFFF) << 16) | (samples_i & 0xFFFF)
    write_hex(OUTPUT / f"{name}_smp.hex", [len(packed)] + packed.tolist())

    exp_words = []
    for address in ADDRESSES:
        exp_words += [address, registers[address], MASK32]
    write_hex(OUTPUT / f"{name}_exp.hex", exp_words + [0xFFFFFFFF, 0, 0])

    write_hex(OUTPUT / f"{name}_rows.hex", [len(rows)] + [w for row in rows for w in row])

    print(f"{name:14s} samples {len(packed):7d}  registers {len(ADDRESSES):4d}  "
          f"rows {len(rows)}  frames {scanner.frames_done}  events {scanner.events}")


def track_frames(scanner, k):
    return [frame for frame in scanner.frame_log if frame[2] == k and frame[3] and frame[4]]


def header_frames(row):
    return (row[0] >> 8) & 0xFF


# ==============================================================================
# Cases
# ==============================================================================

# Adjacent start offsets are one output band plus 40 bins apart, so the tone
# falls close to a decimator null in every context but the one it is aimed at.
NULL_STEP = 296 * BIN_64 + 0x5678
NULL_BASE = (-10 * 296 * BIN_64 + 0x1234) & MASK48


def detect_track():
    cfg = Config(ratio_search=64, ratio_track=64, det_shift=9, thresh_factor=8,
                 track_window=8, lock_loss_frames=4, row_frames=2, offset_count=32,
                 offset_base=NULL_BASE, offset_step=NULL_STEP)
    target = FIRST
    count = dwell_end(target) + 4 * FRAME_64 + MARGIN
    tone_i, tone_q = tone(count, hypothesis(cfg, target) + 27 * (1 << 31))
    noise_i, noise_q = lfsr_noise(count, 0x1D872B41)
    samples_i, samples_q = tone_i + noise_i, tone_q + noise_q
    scanner, registers, rows = run_case(cfg, samples_i, samples_q)

    name = "detect_track"
    table = scanner.table
    require(name, scanner.events["detect"] == 1 and table[target].mode == MODE_TRACK,
            f"context {target} is not the only detection")
    require(name, all(table[k].count == 0 for k in range(CONTEXTS) if k != target),
            "another context has peaks above its threshold")
    require(name, len(track_frames(scanner, target)) >= 4, "fewer than four track frames")
    require(name, len(rows) >= 2, "fewer than two rows")
    write_case(name, cfg, samples_i, samples_q, scanner, registers, rows)


def chirp_dwell():
    # 100 kHz/s at a ratio of 2,000, scaled to a ratio of 64
    sweep_hz_s = 100e3 * (2000 / 64) ** 2
    rate = round(sweep_hz_s * 2 ** 48 / 32e6 ** 2)
    cfg = Config(ratio_search=64, ratio_track=64, det_shift=9, thresh_factor=8,
                 offset_count=32, offset_base=0x7F3B_0000_4C21,
                 offset_step=40 * BIN_64, rates=[rate] + [0] * 7)
    target = BY_DWELL_END[1]
    watched = (target - 1, target, target + 1)
    last = max(watched, key=dwell_end)
    count = dwell_end(last) - FRAME_64 + MARGIN
    chirp_i, chirp_q = tone(count, hypothesis(cfg, target) + 2 * BIN_64, rate)
    noise_i, noise_q = lfsr_noise(count, 0x6C3E9A15)
    samples_i, samples_q = chirp_i + noise_i, chirp_q + noise_q
    scanner, registers, rows = run_case(cfg, samples_i, samples_q)

    name = "chirp_dwell"
    require(name, rate & 0xFFFF != 0, "the low 16 bits of RATE[0] are zero")
    for k, expected in zip(watched, (42, 2, 256 - 38)):
        entry = scanner.table[k]
        require(name, entry.count >= 1 and entry.peaks[0][0] == expected,
                f"context {k} has its peak in bin {entry.peaks[0][0]}, not {expected}")
        require(name, entry.peaks[0][1] > 4 * entry.peaks[1][1],
                f"the tone of context {k} is spread over several bins")
    write_case(name, cfg, samples_i, samples_q, scanner, registers, rows)


def links_loss():
    cfg = Config(ratio_search=64, ratio_track=64, det_shift=9, thresh_factor=8,
                 track_window=8, lock_loss_frames=2, row_frames=16, offset_count=32,
                 offset_base=0x0123_4567_89AB, offset_step=0)
    linked = BY_DWELL_END[:LINKS]
    # The tone stops before the second track frame of the first linked context
    tone_stop = dwell_end(linked[0]) + FRAME_64 - 256
    count = dwell_end(linked[-1]) + 3 * FRAME_64 + MARGIN
    # As the first track frame starts, the tone moves to the centre of
    # search bin 3, where the track frames find it after the adjust, and
    # rises to full scale: the strongest power that a tone can reach. Every
    # search result comes from earlier samples, where the tone between bins
    # leaks into bin 0, so that a small offset of a lane shows.
    switch = dwell_end(linked[0])
    tone_i, tone_q = tone(count, cfg.offset_base + 27 * (1 << 31))
    full_i, full_q = tone(count, cfg.offset_base + 3 * BIN_64, amplitude=FULL_SCALE)
    tone_i[switch:] = full_i[switch:]
    tone_q[switch:] = full_q[switch:]
    tone_i[tone_stop:] = 0
    tone_q[tone_stop:] = 0
    noise_i, noise_q = lfsr_noise(count, 0x3A5F0C77)
    samples_i, samples_q = tone_i + noise_i, tone_q + noise_q
    scanner, registers, rows = run_case(cfg, samples_i, samples_q)

    name = "links_loss"
    require(name, scanner.events["detect"] == LINKS, "not every link was taken")
    require(name, scanner.no_link_count == CONTEXTS - LINKS > 0,
            "no detection was left without a link")
    require(name, scanner.events["lost"] == LINKS, "not every linked context lost lock")
    require(name, all(scanner.table[k].mode == MODE_SEARCH and not scanner.table[k].link_valid
                      for k in range(CONTEXTS)), "a context is still tracking")
    require(name, len(rows) == LINKS and all(0 < header_frames(row) < cfg.row_frames
                                            for row in rows),
            "not every link drained one partial row")
    require(name, not any(scanner.link_busy), "a link was not freed")
    require(name, rows[0][1] >= STRONG_POWER,
            f"bin 0 of the first row is {rows[0][1]}, below {STRONG_POWER}")
    require(name, max(dwell_end(k) for k in range(CONTEXTS)) - FRAME_64 <= switch,
            "a search result takes samples of the full-scale tone")
    write_case(name, cfg, samples_i, samples_q, scanner, registers, rows)


def ratio_change():
    cfg = Config(ratio_search=64, ratio_track=128, det_shift=9, thresh_factor=8,
                 track_window=8, lock_loss_frames=4, row_frames=1, offset_count=32,
                 offset_base=NULL_BASE, offset_step=NULL_STEP)
    target = FIRST
    track_start = slot_after(target, dwell_end(target), 128)
    count = track_start + 2 * 256 * 128 + MARGIN
    tone_i, tone_q = tone(count, hypothesis(cfg, target) - 21 * (1 << 31))
    noise_i, noise_q = lfsr_noise(count, 0x51E2D0B3)
    samples_i, samples_q = tone_i + noise_i, tone_q + noise_q
    scanner, registers, rows = run_case(cfg, samples_i, samples_q)

    name = "ratio_change"
    frames = track_frames(scanner, target)
    require(name, scanner.events["detect"] == 1 and scanner.table[target].peaks[0][0] == 253,
            f"context {target} does not detect alone at bin 253")
    require(name, len(frames) == 2 and all(frame[6] == 128 for frame in frames),
            "not two track frames at a ratio of 128")
    require(name, dwell_end(target) < track_start,
            "the first track frame follows the dwell without a wait for the stagger slot")
    require(name, frames[0][0] == track_start,
            "the first track frame does not start in the stagger slot at a ratio of 128")
    require(name, len(rows) == 2, "not one row for each track frame")
    write_case(name, cfg, samples_i, samples_q, scanner, registers, rows)


# ==============================================================================
# Main
# ==============================================================================

if __name__ == "__main__":
    check_lanes()
    detect_track()
    chirp_dwell()
    links_loss()
    ratio_change()
    print(f"transform bank conflicts: exclusive OR {bank_conflicts(bank_xor)}, "
          f"lowest bit {bank_conflicts(bank_low_bit)} of 1024 butterflies")
