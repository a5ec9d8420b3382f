# ==============================================================================
# kilmar_css_model.py          Bit-accurate frame-level model of the scanner
# ==============================================================================

import heapq
import math
from dataclasses import dataclass, field

import numpy as np

# ==============================================================================
# Register map
# ==============================================================================

REG_IRQ_STATUS       = 0x00C
REG_RATIO_SEARCH     = 0x020
REG_RATIO_TRACK      = 0x024
REG_DET_SHIFT        = 0x028
REG_THRESH_FACTOR    = 0x02C
REG_TRACK_WINDOW     = 0x030
REG_LOCK_LOSS_FRAMES = 0x034
REG_ROW_FRAMES       = 0x038
REG_OFFSET_COUNT     = 0x03C
REG_OFFSET_BASE      = 0x040
REG_OFFSET_STEP      = 0x048
REG_RATE             = 0x080
REG_TIME_SEC         = 0x100
REG_TIME_SMP         = 0x104
REG_OVERRUN_COUNT    = 0x108
REG_FRAME_DROP_COUNT = 0x10C
REG_NO_LINK_COUNT    = 0x110
REG_ROW_SKIP_COUNT   = 0x114
REG_FRAMES_DONE      = 0x118
REG_CTX              = 0x400

CTX_STATE = 0
CTX_PEAK0 = 1
CTX_FLOOR = 5
CTX_TRACK = 6
CTX_CORR  = 7

MODE_IDLE   = 0
MODE_SEARCH = 1
MODE_TRACK  = 2

IRQ_ROW      = 0
IRQ_DETECT   = 1
IRQ_LOST     = 2
IRQ_NO_LINK  = 3
IRQ_ROW_SKIP = 6

# ==============================================================================
# Widths
# ==============================================================================

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK25 = (1 << 25) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

U16 = np.uint64(16)
U22 = np.uint64(22)
U_MASK32 = np.uint64(MASK32)
U_MASK48 = np.uint64(MASK48)


def rnd(value):
    return math.floor(value + 0.5)


def wrap(array, width):
    half = np.int64(1 << (width - 1))
    mask = np.int64((1 << width) - 1)
    return ((array + half) & mask) - half


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


# ==============================================================================
# Configuration
# ==============================================================================

@dataclass
class Config:
    ratio_search:     int = 2000
    ratio_track:      int = 16000
    det_shift:        int = 12
    thresh_factor:    int = 8
    track_window:     int = 8
    lock_loss_frames: int = 4
    row_frames:       int = 16
    offset_count:     int = 32
    offset_base:      int = 0
    offset_step:      int = 0
    rates:            list = field(default_factory=lambda: [0] * 8)

    def writes(self):
        pairs = [
            (REG_RATIO_SEARCH,     self.ratio_search & 0x3FFF),
            (REG_RATIO_TRACK,      self.ratio_track & 0x3FFF),
            (REG_DET_SHIFT,        self.det_shift & 0x1F),
            (REG_THRESH_FACTOR,    self.thresh_factor & 0xFF),
            (REG_TRACK_WINDOW,     self.track_window & 0x1F),
            (REG_LOCK_LOSS_FRAMES, self.lock_loss_frames & 0xFF),
            (REG_ROW_FRAMES,       self.row_frames & 0xFF),
            (REG_OFFSET_COUNT,     self.offset_count & 0xFFFF),
            (REG_OFFSET_BASE,      self.offset_base & MASK32),
            (REG_OFFSET_BASE + 4,  (self.offset_base >> 32) & MASK16),
            (REG_OFFSET_STEP,      self.offset_step & MASK32),
            (REG_OFFSET_STEP + 4,  (self.offset_step >> 32) & MASK16),
        ]
        for index, rate in enumerate(self.rates):
            pairs.append((REG_RATE + 8 * index,     rate & MASK32))
            pairs.append((REG_RATE + 8 * index + 4, (rate >> 32) & MASK16))
        return pairs

    def effective(self):
        # Values as the register file holds them after the write clamps
        def clamp(value, low, high):
            return min(max(value, low), high)
        return Config(
            ratio_search=clamp(self.ratio_search & 0x3FFF, 64, 16000),
            ratio_track=clamp(self.ratio_track & 0x3FFF, 64, 16000),
            det_shift=self.det_shift & 0x1F,
            thresh_factor=self.thresh_factor & 0xFF,
            track_window=clamp(self.track_window & 0x1F, 1, 16),
            lock_loss_frames=max(self.lock_loss_frames & 0xFF, 1),
            row_frames=max(self.row_frames & 0xFF, 1),
            offset_count=max(self.offset_count & 0xFFFF, 32),
            offset_base=self.offset_base & MASK48,
            offset_step=self.offset_step & MASK48,
            rates=[rate & MASK48 for rate in self.rates],
        )


# ==============================================================================
# NCO and sine table
# ==============================================================================

SINE_TABLE = np.array(
    [rnd(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)],
    dtype=np.int64)


def lut(index):
    quadrant = index >> 8
    position = index & 255
    value = np.where(quadrant & 1, SINE_TABLE[255 - position], SINE_TABLE[position])
    return np.where(quadrant & 2, -value, value)


def sin_lut(phase):
    return lut((np.asarray(phase, dtype=np.uint64) >> U22).astype(np.int64) & 1023)


def cos_lut(phase):
    return lut(((np.asarray(phase, dtype=np.uint64) >> U22).astype(np.int64) + 256) & 1023)


def nco(freq, phase, rate, count):
    """Phases of count samples, and the frequency and phase after the last."""
    steps = np.arange(count, dtype=np.uint64)
    freqs = (np.uint64(freq) + steps * np.uint64(rate & MASK48)) & U_MASK48
    increments = freqs >> U16
    phases = (np.uint64(phase) + np.cumsum(increments) - increments) & U_MASK32
    next_phase = int(phases[-1] + increments[-1]) & MASK32
    next_freq = (int(freqs[-1]) + rate) & MASK48
    return phases, next_freq, next_phase


# ==============================================================================
# Mixer and CIC decimator
# ==============================================================================

def mix(xi, xq, phases):
    lc = cos_lut(phases)
    ls = sin_lut(phases)
    yi = wrap((xi * lc + xq * ls + (1 << 14)) >> 15, 18)
    yq = wrap((xq * lc - xi * ls + (1 << 14)) >> 15, 18)
    return yi, yq


def cic_shift(ratio):
    return 3 * math.ceil(math.log2(ratio)) - 13


@dataclass
class CicState:
    i1:   int = 0
    i2:   int = 0
    i3:   int = 0
    d3:   int = 0
    d1:   int = 0
    d2:   int = 0


def cic(y, ratio, state):
    """Decimate y (a multiple of ratio long) and update state in place."""
    i1 = wrap(state.i1 + np.cumsum(y), 60)
    i2 = wrap(state.i2 + np.cumsum(i1 >> 8), 52)
    i3 = wrap(state.i3 + np.cumsum(i2 >> 7), 45)
    state.i1, state.i2, state.i3 = int(i1[-1]), int(i2[-1]), int(i3[-1])

    taken = i3[ratio - 1::ratio]
    c1 = wrap(taken - np.concatenate(([state.d3], taken[:-1])), 45)
    c2 = wrap(c1 - np.concatenate(([state.d1], c1[:-1])), 45)
    c3 = wrap(c2 - np.concatenate(([state.d2], c2[:-1])), 45)
    state.d3, state.d1, state.d2 = int(taken[-1]), int(c1[-1]), int(c2[-1])

    shift = cic_shift(ratio)
    return np.clip((c3 + (1 << (shift - 1))) >> shift, -32768, 32767)


# ==============================================================================
# Transform
# ==============================================================================

TWIDDLE_RE = np.array([rnd(32767 * math.cos(2 * math.pi * t / 256)) for t in range(256)],
                      dtype=np.int64)
TWIDDLE_IM = np.array([rnd(-32767 * math.sin(2 * math.pi * t / 256)) for t in range(256)],
                      dtype=np.int64)


def butterflies(stage):
    half = 128 >> stage
    upper = np.array([a for a in range(256) if not (a >> (7 - stage)) & 1], dtype=np.int64)
    return upper, upper + half, (upper % half) << stage


STAGES = [butterflies(stage) for stage in range(8)]
BIN_ADDRESS = np.array([bitrev8(n) for n in range(256)], dtype=np.int64)


def transform(points_i, points_q):
    """Radix-2 DIF in place with the engine's rounding, bins in natural order."""
    x_re = np.array(points_i, dtype=np.int64)
    x_im = np.array(points_q, dtype=np.int64)
    for upper, lower, twiddle in STAGES:
        u_re, u_im = x_re[upper], x_im[upper]
        v_re, v_im = x_re[lower], x_im[lower]
        w_re, w_im = TWIDDLE_RE[twiddle], TWIDDLE_IM[twiddle]
        d_re = u_re - v_re
        d_im = u_im - v_im
        t_re = d_re * w_re - d_im * w_im
        t_im = d_re * w_im + d_im * w_re
        x_re[upper] = (u_re + v_re + 1) >> 1
        x_im[upper] = (u_im + v_im + 1) >> 1
        x_re[lower] = np.clip((t_re + (1 << 15)) >> 16, -32768, 32767)
        x_im[lower] = np.clip((t_im + (1 << 15)) >> 16, -32768, 32767)
    return x_re[BIN_ADDRESS], x_im[BIN_ADDRESS]


def bank_conflicts(bank_of):
    count = 0
    for upper, lower, _ in STAGES:
        count += sum(1 for a, b in zip(upper, lower) if bank_of(int(a)) == bank_of(int(b)))
    return count


def bank_xor(address):
    return bin(address).count("1") & 1


def bank_low_bit(address):
    return address & 1


# ==============================================================================
# Detector
# ==============================================================================

def power(bins_i, bins_q, det_shift):
    pw = bins_i * bins_i + bins_q * bins_q
    p13 = np.minimum(8191, pw >> det_shift)
    pi = np.minimum(MASK24, pw >> 7)
    return p13, pi


def peak_list(sums, thresh_factor):
    floor = int(np.sum(sums)) >> 8
    threshold = (floor * thresh_factor) & MASK24
    entries = [(0, 0)] * 4
    count = 0
    for n in range(256):
        value = int(sums[n])
        if value <= threshold or value <= entries[3][0]:
            continue
        slot = next(j for j in range(4) if value > entries[j][0])
        entries = entries[:slot] + [(value, n)] + entries[slot:3]
        count = min(count + 1, 4)
    return count, [(n, value) for value, n in entries], floor


def track_window(p13, thresh_factor, window):
    floor = int(np.sum(p13)) >> 8
    threshold = (floor * thresh_factor) & MASK24
    best = None
    for n in range(256):
        if window < n < 256 - window:
            continue
        if best is None or p13[n] > p13[best]:
            best = n
    offset = best - 256 if best >= 128 else best
    pm = int(p13[(best - 1) & 255])
    p0 = int(p13[best])
    pp = int(p13[(best + 1) & 255])
    return offset, pm, p0, pp, p0 > threshold


def stagger(k, contexts):
    return 256 * k // max(contexts, 24)


def interpolate(pm, p0, pp):
    den = 2 * p0 - pm - pp
    if den <= 0:
        return 0
    num = 128 * (pp - pm)
    quotient = abs(num) // den
    frac = quotient if num >= 0 else -quotient
    return max(-128, min(128, frac))


# ==============================================================================
# Context state
# ==============================================================================

@dataclass
class LaneContext:
    lead:      int = 0
    start:     int = 0
    end:       int = 0
    valid:     bool = False
    track:     bool = False
    num:       int = 0
    since:     int = 0
    freq:      int = 0
    phase:     int = 0
    rate:      int = 0
    cic_i:     CicState = field(default_factory=CicState)
    cic_q:     CicState = field(default_factory=CicState)
    pending:   tuple = None
    sums:      np.ndarray = field(default_factory=lambda: np.zeros(256, dtype=np.int64))


@dataclass
class TableEntry:
    mode:       int = MODE_IDLE
    rate_index: int = 0
    offset:     int = 0
    link_valid: bool = False
    link:       int = 0
    miss:       int = 0
    last_corr:  int = 0
    count:      int = 0
    peaks:      list = field(default_factory=lambda: [(0, 0)] * 4)
    floor:      int = 0
    tr_offset:  int = 0
    tr_frac:    int = 0


@dataclass
class LinkRow:
    frames:    int = 0
    complete:  bool = False
    closing:   bool = False
    context:   int = 0
    data:      np.ndarray = field(default_factory=lambda: np.zeros(256, dtype=np.int64))


# ==============================================================================
# Scanner
# ==============================================================================

class Scanner:
    def __init__(self, config, lanes=3):
        self.cfg = config.effective()
        self.contexts = 4 * lanes
        self.lane = [LaneContext() for _ in range(self.contexts)]
        self.table = [TableEntry() for _ in range(self.contexts)]
        self.rows = [LinkRow() for _ in range(8)]
        self.last_link = 7
        self.link_busy = [False] * 8
        self.credits = 2
        self.row_fifo = []
        self.samples = 0
        self.frames_done = 0
        self.no_link_count = 0
        self.row_skip_count = 0
        self.events = {"detect": 0, "lost": 0, "no_link": 0}
        self.frame_log = []

    # --------------------------------------------------------------------------
    # Lane
    # --------------------------------------------------------------------------

    def ratio(self, track):
        return self.cfg.ratio_track if track else self.cfg.ratio_search

    def hypothesis_freq(self, offset):
        return (self.cfg.offset_base + offset * self.cfg.offset_step) & MASK48

    def start_context(self, k):
        entry = self.table[k]
        entry.mode = MODE_SEARCH
        entry.rate_index = 0
        entry.offset = k
        ctx = self.lane[k]
        ctx.freq = self.hypothesis_freq(k)
        ctx.rate = self.cfg.rates[0]
        ctx.phase = 0
        ctx.track = False
        ctx.valid = False
        ctx.num = 0
        ctx.since = 0
        ctx.lead = 0
        ctx.start = 0
        ctx.end = (256 - stagger(k, self.contexts)) * self.cfg.ratio_search - 1

    def take_boundary(self, k):
        ctx = self.lane[k]
        command = ctx.pending
        ctx.pending = None
        ratio_before = self.ratio(ctx.track)
        clear = False
        if command is not None:
            ctx.since = 0
            if command[0] == "reload":
                _, ctx.freq, ctx.rate = command
                ctx.phase = 0
                ctx.track = False
                clear = True
            else:
                _, delta, track = command
                ctx.freq = (ctx.freq + delta) & MASK48
                clear = track != ctx.track
                ctx.track = track
        if clear:
            ctx.cic_i = CicState()
            ctx.cic_q = CicState()
        ctx.valid = True
        ctx.num = min(ctx.since, 15)
        ctx.lead = ctx.end + 1
        ctx.start = ctx.lead
        ratio = self.ratio(ctx.track)
        if ratio != ratio_before:
            # The frame waits for the stagger slot, the NCO runs meanwhile
            slot = (256 - stagger(k, self.contexts)) % 256 * ratio
            ctx.start += (slot - ctx.lead) % (256 * ratio)
        ctx.end = ctx.start + 256 * ratio - 1

    def capture(self, k, xi, xq):
        ctx = self.lane[k]
        ratio = self.ratio(ctx.track)
        count = ctx.end - ctx.lead + 1
        phases, ctx.freq, ctx.phase = nco(ctx.freq, ctx.phase, ctx.rate, count)
        phases = phases[ctx.start - ctx.lead:]
        yi, yq = mix(xi[ctx.start:ctx.end + 1], xq[ctx.start:ctx.end + 1], phases)
        return cic(yi, ratio, ctx.cic_i), cic(yq, ratio, ctx.cic_q)

    # --------------------------------------------------------------------------
    # Lock unit
    # --------------------------------------------------------------------------

    def step(self, k):
        entry = self.table[k]
        entry.offset += self.contexts
        if entry.offset >= self.cfg.offset_count:
            entry.offset -= self.cfg.offset_count
            entry.rate_index = (entry.rate_index + 1) % 8
        entry.mode = MODE_SEARCH
        self.lane[k].pending = ("reload", self.hypothesis_freq(entry.offset),
                                self.cfg.rates[entry.rate_index])

    def search_result(self, k, count, peaks, floor):
        entry = self.table[k]
        if entry.mode != MODE_SEARCH:
            return
        entry.count = count
        entry.peaks = peaks
        entry.floor = floor
        if count == 0:
            self.step(k)
            return

        free = [link for link in range(8) if not self.link_busy[link]]
        if not free:
            self.no_link_count = min(self.no_link_count + 1, MASK16)
            self.events["no_link"] += 1
            self.step(k)
            return

        link = free[0]
        self.link_busy[link] = True
        entry.mode = MODE_TRACK
        entry.link_valid = True
        entry.link = link
        entry.miss = 0
        entry.last_corr = 0
        self.events["detect"] += 1
        bin_offset = peaks[0][0] - 256 if peaks[0][0] >= 128 else peaks[0][0]
        delta = bin_offset * ((1 << 40) // self.cfg.ratio_search)
        self.lane[k].pending = ("adjust", delta & MASK48, True)

    def track_result(self, k, offset, pm, p0, pp, above):
        entry = self.table[k]
        if entry.mode != MODE_TRACK:
            return
        frac = interpolate(pm, p0, pp)
        error = offset * 256 + frac
        correction = int(wrap(error - entry.last_corr, 16))
        delta = (correction * ((1 << 40) // self.cfg.ratio_track)) >> 8
        entry.tr_offset = offset
        entry.tr_frac = frac
        entry.last_corr = correction
        entry.miss = 0 if above else min(entry.miss + 1, 255)

        if entry.miss >= self.cfg.lock_loss_frames:
            self.events["lost"] += 1
            link = entry.link
            entry.link_valid = False
            entry.link = 0
            self.step(k)
            self.close_row(link)
            return
        self.lane[k].pending = ("adjust", delta & MASK48, True)

    # --------------------------------------------------------------------------
    # Ionogram
    # --------------------------------------------------------------------------

    def accumulate(self, k, pi):
        entry = self.table[k]
        if not entry.link_valid:
            return
        row = self.rows[entry.link]
        if row.complete:
            self.row_skip_count = min(self.row_skip_count + 1, MASK16)
            return
        if row.frames == 0:
            row.data = pi.copy()
        else:
            row.data = (row.data + pi) & MASK32
        row.frames += 1
        row.context = k
        if row.frames >= self.cfg.row_frames:
            row.complete = True
            self.drain()

    def close_row(self, link):
        row = self.rows[link]
        if row.frames == 0 and not row.complete:
            self.link_busy[link] = False
            return
        row.complete = True
        row.closing = True
        self.drain()

    def drain(self):
        while self.credits > 0:
            # Closed rows first, then in turn from the link after the last
            waiting = [link for link in range(8) if self.rows[link].closing]
            waiting = waiting or [link for link in range(8) if self.rows[link].complete]
            if not waiting:
                return
            link = min(waiting, key=lambda candidate: (candidate - self.last_link - 1) % 8)
            self.last_link = link
            row = self.rows[link]
            header = (1 << 31) | (row.frames << 8) | (row.context << 3) | link
            self.row_fifo.append([header] + [int(v) for v in row.data])
            self.credits -= 1
            row.frames = 0
            row.complete = False
            if row.closing:
                row.closing = False
                self.link_busy[link] = False

    def host_rows(self):
        """Rows in the order the host reads them, releasing each after the read."""
        rows = []
        while self.row_fifo:
            rows.append(self.row_fifo.pop(0))
            self.credits += 1
            self.drain()
        return rows

    # --------------------------------------------------------------------------
    # Frame processing
    # --------------------------------------------------------------------------

    def process(self, k, valid, track, num, points_i, points_q):
        if not valid:
            return
        bins_i, bins_q = transform(points_i, points_q)
        p13, pi = power(bins_i, bins_q, self.cfg.det_shift)
        ctx = self.lane[k]

        if track:
            self.accumulate(k, pi)
            self.track_result(k, *track_window(p13, self.cfg.thresh_factor,
                                               self.cfg.track_window))
            return

        if num == 0:
            ctx.sums = p13.copy()
        elif num <= 7:
            ctx.sums = ctx.sums + p13
        if num == 7:
            self.search_result(k, *peak_list(ctx.sums, self.cfg.thresh_factor))

    def run(self, samples_i, samples_q):
        xi = np.asarray(samples_i, dtype=np.int64)
        xq = np.asarray(samples_q, dtype=np.int64)
        self.samples = len(xi)
        queue = []
        for k in range(self.contexts):
            self.start_context(k)
            heapq.heappush(queue, (self.lane[k].end, k))

        while queue and queue[0][0] < self.samples:
            end, k = heapq.heappop(queue)
            ctx = self.lane[k]
            if queue and queue[0][0] == end:
                raise RuntimeError(f"frames of two contexts end on sample {end}")

            points_i, points_q = self.capture(k, xi, xq)
            valid, track, num = ctx.valid, ctx.track, ctx.num
            self.frames_done += 1
            self.frame_log.append((ctx.start, end, k, valid, track, num,
                                   self.ratio(track)))
            if valid:
                ctx.since += 1

            # The command from the previous result is taken before this
            # frame's own result is formed.
            self.take_boundary(k)
            heapq.heappush(queue, (ctx.end, k))
            self.process(k, valid, track, num, points_i, points_q)

    # --------------------------------------------------------------------------
    # Registers
    # --------------------------------------------------------------------------

    def context_words(self, k):
        entry = self.table[k]
        state = (entry.mode | (entry.link_valid << 2) | (entry.link << 3)
                 | (entry.rate_index << 8) | (entry.offset << 16))
        peaks = [(value << 8) | n for n, value in entry.peaks]
        floor = entry.floor | (entry.count << 16)
        track = ((entry.tr_offset & 0xFF) | ((entry.tr_frac & 0x1FF) << 8)
                 | (entry.miss << 24))
        return [state] + peaks + [floor, track, entry.last_corr & MASK16]

    def irq_status(self):
        # Events since the start, and the row level before the host reads
        return ((bool(self.row_fifo) << IRQ_ROW)
                | ((self.events["detect"] > 0) << IRQ_DETECT)
                | ((self.events["lost"] > 0) << IRQ_LOST)
                | ((self.events["no_link"] > 0) << IRQ_NO_LINK)
                | ((self.row_skip_count > 0) << IRQ_ROW_SKIP))

    def registers(self):
        values = {
            REG_IRQ_STATUS:       self.irq_status(),
            REG_TIME_SEC:         0,
            REG_TIME_SMP:         self.samples & MASK25,
            REG_OVERRUN_COUNT:    0,
            REG_FRAME_DROP_COUNT: 0,
            REG_NO_LINK_COUNT:    self.no_link_count,
            REG_ROW_SKIP_COUNT:   self.row_skip_count,
            REG_FRAMES_DONE:      self.frames_done & MASK32,
        }
        for k in range(self.contexts):
            for word, value in enumerate(self.context_words(k)):
                values[REG_CTX + 32 * k + 4 * word] = value & MASK32
        return values
