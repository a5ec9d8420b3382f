#!/usr/bin/env python3
# ==============================================================================
# test_model.py                Self-tests of the reference model
# ==============================================================================

import math
import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.kilmar_css_model import (  # noqa: E402
    MASK32, MASK48, SINE_TABLE, TWIDDLE_IM, TWIDDLE_RE, CicState, Config, Scanner,
    bank_conflicts, bank_low_bit, bank_xor, cic, cic_shift, cos_lut, interpolate,
    mix, nco, peak_list, sin_lut, track_window, transform)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def lut_scalar(phase):
    m = (phase >> 22) & 1023
    i = m & 255
    value = int(SINE_TABLE[255 - i] if (m >> 8) & 1 else SINE_TABLE[i])
    return -value if (m >> 8) & 2 else value


# ==============================================================================
# Tables
# ==============================================================================

class Tables(unittest.TestCase):

    def test_sine_table(self):
        self.assertEqual(int(SINE_TABLE[0]), 101)
        self.assertEqual(int(SINE_TABLE[255]), 32767)
        self.assertTrue(np.all(np.diff(SINE_TABLE) > 0))

    def test_no_rounding_ties(self):
        # A value within 1e-6 of a half would depend on the host's sin()
        values = [32767 * math.sin(2 * math.pi * (i + 0.5) / 1024) for i in range(256)]
        values += [32767 * math.cos(2 * math.pi * t / 256) for t in range(256)]
        values += [32767 * math.sin(2 * math.pi * t / 256) for t in range(256)]
        for value in values:
            self.assertGreater(abs(value - math.floor(value) - 0.5), 1e-6)

    def test_quadrants(self):
        self.assertEqual(int(sin_lut(0)), 101)
        self.assertEqual(int(sin_lut(1 << 30)), 32767)
        self.assertEqual(int(sin_lut(1 << 31)), -101)
        self.assertEqual(int(sin_lut(3 << 30)), -32767)
        self.assertEqual(int(cos_lut(0)), 32767)

    def test_twiddles(self):
        self.assertEqual((int(TWIDDLE_RE[0]), int(TWIDDLE_IM[0])), (32767, 0))
        self.assertEqual((int(TWIDDLE_RE[64]), int(TWIDDLE_IM[64])), (0, -32767))
        self.assertEqual((int(TWIDDLE_RE[32]), int(TWIDDLE_IM[32])), (23170, -23170))


# ==============================================================================
# Datapath
# ==============================================================================

class Datapath(unittest.TestCase):

    def test_transform_against_numpy(self):
        rng = np.random.default_rng(7)
        for amplitude in (100, 3000, 16000):
            x_i = rng.integers(-amplitude, amplitude, 256)
            x_q = rng.integers(-amplitude, amplitude, 256)
            bins_i, bins_q = transform(x_i, x_q)
            reference = np.fft.fft(x_i + 1j * x_q) / 256
            self.assertLessEqual(np.max(np.abs(bins_i - reference.real)), 4)
            self.assertLessEqual(np.max(np.abs(bins_q - reference.imag)), 4)

    def test_transform_against_scalar(self):
        rng = np.random.default_rng(11)
        x_i = rng.integers(-32768, 32767, 256)
        x_q = rng.integers(-32768, 32767, 256)
        bins_i, bins_q = transform(x_i, x_q)

        x = [[int(a), int(b)] for a, b in zip(x_i, x_q)]
        for stage in range(8):
            half = 128 >> stage
            for a in range(256):
                if (a >> (7 - stage)) & 1:
                    continue
                t = (a % half) << stage
                w_re = math.floor(32767 * math.cos(2 * math.pi * t / 256) + 0.5)
                w_im = math.floor(-32767 * math.sin(2 * math.pi * t / 256) + 0.5)
                u, v = x[a], x[a + half]
                d = [u[0] - v[0], u[1] - v[1]]
                prod = [d[0] * w_re - d[1] * w_im, d[0] * w_im + d[1] * w_re]
                x[a] = [(u[0] + v[0] + 1) >> 1, (u[1] + v[1] + 1) >> 1]
                x[a + half] = [max(-32768, min(32767, (c + 32768) >> 16)) for c in prod]
        reference = [x[int(f"{n:08b}"[::-1], 2)] for n in range(256)]
        self.assertEqual([[int(a), int(b)] for a, b in zip(bins_i, bins_q)], reference)

    def test_transform_tone(self):
        n = np.arange(256)
        x_i = np.round(8000 * np.cos(2 * np.pi * 37 * n / 256)).astype(np.int64)
        x_q = np.round(8000 * np.sin(2 * np.pi * 37 * n / 256)).astype(np.int64)
        bins_i, bins_q = transform(x_i, x_q)
        self.assertLessEqual(abs(int(bins_i[37]) - 8000), 4)
        self.assertEqual(int(np.argmax(bins_i ** 2 + bins_q ** 2)), 37)

    def test_bank_conflicts(self):
        self.assertEqual(bank_conflicts(bank_xor), 0)
        self.assertEqual(bank_conflicts(bank_low_bit), 7 * 128)

    def test_cic_gain(self):
        for ratio, gain in ((64, 0.25), (128, 0.25), (100, 100 ** 3 / 2 ** 23)):
            out = cic(np.full(8 * ratio, 4000, dtype=np.int64), ratio, CicState())
            self.assertEqual(cic_shift(ratio), 3 * math.ceil(math.log2(ratio)) - 13)
            self.assertLessEqual(abs(int(out[-1]) - 4000 * gain), 1)

    def test_frame_path_against_scalar(self):
        # Two frames with a sweep and integrators near their wrap points
        ratio = 99
        count = 2 * 256 * ratio
        rate = (-0x0000_1999_999A) & MASK48
        freq = 0x9ABC_DEF0_1357
        rng = np.random.default_rng(3)
        xi = rng.integers(-32768, 32767, count)
        xq = rng.integers(-32768, 32767, count)
        start = CicState(i1=(1 << 59) - 12345, i2=-(1 << 51) + 999,
                         i3=(1 << 44) - 77, d3=5, d1=-3, d2=1)

        state_i = CicState(**vars(start))
        state_q = CicState(**vars(start))
        phase, out_i, out_q = 0, [], []
        f = freq
        for frame in range(2):
            span = slice(frame * 256 * ratio, (frame + 1) * 256 * ratio)
            phases, f, phase = nco(f, phase, rate, 256 * ratio)
            yi, yq = mix(xi[span], xq[span], phases)
            out_i += cic(yi, ratio, state_i).tolist()
            out_q += cic(yq, ratio, state_q).tolist()

        shift = cic_shift(ratio)
        acc = [[start.i1, start.i2, start.i3, start.d3, start.d1, start.d2] for _ in range(2)]
        f, p, ref_i, ref_q = freq, 0, [], []
        for n in range(count):
            lc, ls = lut_scalar((p + (1 << 30)) & MASK32), lut_scalar(p)
            a, b = int(xi[n]), int(xq[n])
            ys = ((a * lc + b * ls + (1 << 14)) >> 15, (b * lc - a * ls + (1 << 14)) >> 15)
            for state, y, ref in zip(acc, ys, (ref_i, ref_q)):
                state[0] = signed(state[0] + y, 60)
                state[1] = signed(state[1] + (state[0] >> 8), 52)
                state[2] = signed(state[2] + (state[1] >> 7), 45)
                if n % ratio == ratio - 1:
                    c1 = signed(state[2] - state[3], 45)
                    c2 = signed(c1 - state[4], 45)
                    c3 = signed(c2 - state[5], 45)
                    state[3:] = [state[2], c1, c2]
                    ref.append(max(-32768, min(32767, (c3 + (1 << (shift - 1))) >> shift)))
            p = (p + (f >> 16)) & MASK32
            f = (f + rate) & MASK48
        self.assertEqual(out_i, ref_i)
        self.assertEqual(out_q, ref_q)


# ==============================================================================
# Detector and lock arithmetic
# ==============================================================================

class Decisions(unittest.TestCase):

    def test_peak_list_ties(self):
        sums = np.full(256, 10, dtype=np.int64)
        sums[[40, 7, 90, 200, 201, 220]] = [5000, 5000, 6000, 5000, 81, 5000]
        count, peaks, floor = peak_list(sums, 8)
        self.assertEqual(floor, (int(sums.sum())) >> 8)
        self.assertEqual(count, 4)
        self.assertEqual(peaks, [(90, 6000), (7, 5000), (40, 5000), (200, 5000)])

    def test_peak_list_threshold_is_strict(self):
        sums = np.zeros(256, dtype=np.int64)
        sums[[3, 9]] = [3000, 4680]
        count, peaks, floor = peak_list(sums, 100)
        self.assertEqual((floor, count), (30, 1))
        self.assertEqual(peaks, [(9, 4680)] + [(0, 0)] * 3)
        count, peaks, floor = peak_list(sums, 200)
        self.assertEqual(count, 0)
        self.assertEqual(peaks, [(0, 0)] * 4)

    def test_track_window(self):
        p13 = np.zeros(256, dtype=np.int64)
        p13[[254, 2, 20]] = [900, 900, 5000]
        p13[[1, 3, 253, 255]] = [11, 22, 33, 44]
        offset, pm, p0, pp, above = track_window(p13, 8, 8)
        self.assertEqual((offset, pm, p0, pp, above), (2, 11, 900, 22, True))
        p13[:] = 1
        p13[[255, 0, 1]] = [7, 50, 9]
        self.assertEqual(track_window(p13, 255, 1), (0, 7, 50, 9, False))

    def test_interpolate(self):
        self.assertEqual(interpolate(100, 1000, 400), 128 * 300 // 1500)
        self.assertEqual(interpolate(400, 1000, 100), -(128 * 300 // 1500))
        self.assertEqual(interpolate(500, 300, 100), 0)
        self.assertEqual(interpolate(0, 10, 19), 128)
        self.assertEqual(interpolate(19, 10, 0), -128)

    def test_track_correction(self):
        scanner = Scanner(Config(ratio_search=64, ratio_track=128))
        entry = scanner.table[3]
        entry.mode, entry.link_valid, entry.link = 2, True, 0
        scanner.track_result(3, 2, 100, 1000, 400, True)
        self.assertEqual(entry.last_corr, 2 * 256 + 25)
        self.assertEqual(scanner.lane[3].pending,
                         ("adjust", ((2 * 256 + 25) * ((1 << 40) // 128)) >> 8, True))
        scanner.track_result(3, -1, 400, 1000, 100, False)
        correction = -256 - 25 - (2 * 256 + 25)
        self.assertEqual(entry.last_corr, correction)
        self.assertEqual(scanner.lane[3].pending[1], ((correction << 33) >> 8) & MASK48)
        self.assertEqual(entry.miss, 1)


# ==============================================================================
# Schedule
# ==============================================================================

class Schedule(unittest.TestCase):

    def test_stagger_tags_and_dwell(self):
        # One dwell of every context: the last steps past OFFSET_COUNT at six lanes
        for lanes, offset_count, last_state in ((3, 32, 23 << 8), (6, 40, (7 << 8) | 1)):
            contexts = 4 * lanes
            scanner = Scanner(Config(ratio_search=64, ratio_track=64, offset_count=offset_count,
                                     offset_step=1 << 30), lanes=lanes)
            count = 2816 * 64
            scanner.run(np.zeros(count, dtype=np.int64), np.zeros(count, dtype=np.int64))
            for k in (0, 1, contexts - 1):
                frames = [f for f in scanner.frame_log if f[2] == k]
                self.assertEqual(frames[0][:2], (0, (256 - (32 * k) // 3) * 64 - 1))
                self.assertFalse(frames[0][3])
                self.assertEqual([f[5] for f in frames[1:11]], list(range(9)) + [0])
            states = scanner.registers()
            self.assertEqual(states[0x400] >> 16, contexts)
            self.assertEqual(states[0x400 + 32 * (contexts - 1)] >> 8, last_state)
            self.assertEqual(scanner.frames_done, len(scanner.frame_log))

    def test_preset_spread(self):
        # Up to six lanes the slots are those of 32 * k / 3, at seven the
        # 28 contexts share the frame evenly
        for lanes in range(3, 8):
            contexts = 4 * lanes
            scanner = Scanner(Config(ratio_search=64), lanes=lanes)
            ends = []
            for k in range(contexts):
                scanner.start_context(k)
                ends.append(scanner.lane[k].end)
                if lanes <= 6:
                    self.assertEqual(ends[-1], (256 - (32 * k) // 3) * 64 - 1)
            gaps = np.diff(sorted(ends + [ends[0] - 256 * 64]))
            self.assertGreaterEqual(int(gaps.min()), (10 if lanes <= 6 else 9) * 64)
        self.assertEqual(scanner.lane[24].end, (256 - 219) * 64 - 1)

    def test_ratio_change_waits_for_slot(self):
        # A context that turns to track at another ratio starts its first
        # track frame in its stagger slot at that ratio
        scanner = Scanner(Config(ratio_search=64, ratio_track=100), lanes=3)
        scanner.start_context(5)
        context = scanner.lane[5]
        boundary = context.end
        context.pending = ("adjust", 0, True)
        scanner.take_boundary(5)
        self.assertEqual(context.lead, boundary + 1)
        self.assertEqual(context.start % 100, 0)
        self.assertEqual((context.start // 100 + 53) % 256, 0)
        self.assertLess(context.start - context.lead, 256 * 100)
        self.assertEqual(context.end - context.start, 256 * 100 - 1)

        # Back to search at 64, again in its slot
        context.pending = ("adjust", 0, False)
        scanner.take_boundary(5)
        self.assertEqual((context.end + 1) % (256 * 64), (256 - 53) * 64)

    def test_loss_of_lock(self):
        scanner = Scanner(Config(ratio_search=64, ratio_track=64, lock_loss_frames=2))
        entry = scanner.table[7]
        entry.mode, entry.link_valid, entry.link, entry.offset = 2, True, 5, 7
        scanner.link_busy[5] = True
        scanner.rows[5].frames, scanner.rows[5].context = 3, 7
        scanner.track_result(7, 1, 10, 20, 10, False)
        self.assertEqual(entry.mode, 2)
        scanner.track_result(7, -2, 10, 20, 10, False)
        state, *_, track, corr = scanner.context_words(7)
        self.assertEqual(state, (19 << 16) | 1)
        self.assertEqual(track >> 24, 2)
        self.assertEqual(track & 0xFF, 0xFE)
        self.assertEqual(corr, (-2 * 256 - 256) & 0xFFFF)
        self.assertEqual(scanner.row_fifo[0][0], (1 << 31) | (3 << 8) | (7 << 3) | 5)
        self.assertFalse(scanner.link_busy[5])
        self.assertEqual(scanner.lane[7].pending[0], "reload")

        # A late result of the same context changes nothing
        scanner.track_result(7, 3, 10, 20, 10, True)
        self.assertEqual(scanner.context_words(7)[-2] >> 24, 2)

    def test_closed_row_first(self):
        # A closed row drains ahead of the complete rows of lower, running links
        scanner = Scanner(Config(ratio_search=64, ratio_track=64))
        scanner.credits = 0
        for link, frames in ((0, 16), (1, 16), (6, 3)):
            row = scanner.rows[link]
            row.frames, row.complete, row.context = frames, True, link
        scanner.rows[6].closing = True
        scanner.link_busy[6] = True
        scanner.credits = 1
        scanner.drain()
        self.assertEqual([row[0] & 7 for row in scanner.row_fifo], [6])
        self.assertFalse(scanner.link_busy[6])
        scanner.credits = 2
        scanner.drain()
        self.assertEqual([row[0] & 7 for row in scanner.row_fifo], [6, 0, 1])

    def test_rows_drain_in_turn(self):
        # A link whose row completes before every release does not hold back
        # the link after it
        scanner = Scanner(Config(ratio_search=64, ratio_track=64))
        scanner.credits = 0
        for link in (0, 1):
            row = scanner.rows[link]
            row.frames, row.complete, row.context = 1, True, link
        order = []
        for _ in range(4):
            scanner.credits = 1
            scanner.drain()
            order.append(scanner.row_fifo.pop(0)[0] & 7)
            row = scanner.rows[order[-1]]
            row.frames, row.complete = 1, True
        self.assertEqual(order, [0, 1, 0, 1])

    def test_correction_wraps(self):
        scanner = Scanner(Config(ratio_search=64, ratio_track=64))
        entry = scanner.table[2]
        entry.mode, entry.link_valid, entry.last_corr = 2, True, -32000
        scanner.track_result(2, 127, 0, 100, 0, True)
        self.assertEqual(entry.last_corr, 127 * 256 + 32000 - 65536)
        self.assertEqual(scanner.lane[2].pending[1],
                         ((entry.last_corr * ((1 << 40) // 64)) >> 8) & MASK48)


if __name__ == "__main__":
    unittest.main()
