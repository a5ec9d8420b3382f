=========================================
Kilmar-CSS chirp sounder scanner
=========================================

1 Design
========

Kilmar-CSS is the chirp sounder scanner of the oblique-sounding network receiver. It takes 16-bit complex baseband samples at 32 MS/s from the HF front end, dechirps them against ``4 x LANES`` hypotheses (12 at the chosen ``LANES = 3``, section 8.3), transforms each 256-point frame, averages the power of eight frames and reports the four strongest bins of every hypothesis. A detection turns its hypothesis into a track loop, and each tracked link adds its power spectrum to an ionogram row that the host reads over AHB-Lite.

The block is implemented flat in IHP SG13G2 as one level named ``kilmar_css``. The parameter ``LANES`` (3 to 7) sets the size. A context is one hypothesis slot, numbered ``k = 4 * lane + c`` with ``c`` the slot in its lane (0 to 3). ``C = 4 * LANES`` is the number of contexts.

1.1 Normal operation
--------------------

The host writes the configuration registers and sets ``CTRL.RUN``. Every context then starts a search. A search context holds one hypothesis (a sweep rate and a start offset) for a dwell of nine frames. The first eight frames are averaged, the ninth is the decision frame that runs while the result of the eighth is formed and is discarded. Without a detection, the context steps to its next hypothesis. A detection gives the context a free ionogram link and turns it into a track context, which runs at the track ratio, corrects its NCO frequency once per frame and adds each frame's power spectrum to its link's row. After ``ROW_FRAMES`` frames the row is drained to the row FIFO, from which the host reads it. A track context whose peak stays below the threshold for ``LOCK_LOSS_FRAMES`` frames has lost lock. Its partial row is drained at once, its link is freed after the drain and the context returns to search.

2 Clocks, resets and modes
==========================

Table 1 gives the clocks. They are asynchronous to each other.

.. table:: Table 1. Clocks

   ==============  ===============  ==============  =========================  ======================================================
   Clock           Period (func)    Period (shift)  Uncertainty setup / hold   Logic
   ==============  ===============  ==============  =========================  ======================================================
   ``clk_sample``  7.8125 ns        40 ns           250 / 50 ps                sample input, lanes, transform, detector, lock, ionogram
   ``clk_fabric``  10.0 ns          40 ns           300 / 50 ps                AHB-Lite slave, registers, row FIFO, interrupt
   ==============  ===============  ==============  =========================  ======================================================

2.1 Resets
----------

Each domain has an active-low reset port, ``rst_sample_n`` and ``rst_fabric_n``. Each is asserted asynchronously in its own domain and released through a two-flop reset synchronizer of that domain. A reset of one domain leaves the other domain's clock and logic running.

Every crossing has a half in each domain. A half is reset asynchronously by its own domain's reset, and synchronously by the other domain's reset, which reaches it through a two-flop synchronizer. The running domain is therefore never disturbed by an asynchronous edge from the other port. Data registers of a crossing have no reset. The crossing is in reset while either half is in reset.

The minimum length of each reset is 32 cycles of the slower clock that runs (320 ns in ``func``, 1.28 us in ``shift``). This covers the reset synchronizer of each side (two cycles), the synchronizer that carries the reset to the other half (three cycles with margin) and the longest handshake in flight (eight cycles of the slower clock).

Table 2 gives what each reset alone does.

.. table:: Table 2. Reset of one domain

   ===========================  ==============================================================================================================
   Reset                        Effect
   ===========================  ==============================================================================================================
   ``rst_sample_n`` alone       Clears the whole sample domain: lanes, transform, detector, lock table, ionogram, time base and counters.
                                AHB accesses that need the sample domain end with ERROR until the reload below has finished.
                                A row that was crossing is dropped whole by the row FIFO. Complete rows in the row FIFO stay readable
                                and hold their banks until the host releases them (section 3.10). After release the fabric side
                                reloads the sample copy of every configuration register, then serves sample accesses again.
                                ``STATUS.SAMPLE_RESET`` is set.
   ``rst_fabric_n`` alone       Clears the fabric domain: AHB slave, fabric copy of the configuration (to its reset values), row FIFO and
                                interrupt. The sample copy of ``CTRL.RUN`` falls to 0 when the crossing enters reset and stays 0 until
                                the ``CTRL`` write of the reload is taken, so the scanner stops at the reset and stays stopped
                                until the host sets ``RUN``. An ionogram drain in flight is abandoned. After the crossing leaves reset
                                the row is drained again from its header, whatever ``RUN`` holds, and the stop keeps that row.
   ===========================  ==============================================================================================================

A scanner stop (``RUN`` cleared) returns every context to idle, frees every link and discards partial rows and averages, and every row that is not being drained. A drain in flight completes, so the credits stay correct. A drain abandoned at a reset of the crossing counts as being drained. The hypotheses, miss counts, corrections and last results of the contexts are kept. Counters and the time base keep running.

2.2 Modes
---------

In ``func`` both ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1 and both clocks run at 25 MHz. ``scan_mode`` makes every clock gate transparent and holds the synchronized resets released, so a shift reaches every flip-flop. ``scan_en`` selects the scan input of every flip-flop. The RTL ties ``scan_out`` to 0; scan flip-flops and chains are inserted by the flow.

2.3 Corners
-----------

The block is timed at three corners, those of the layout flow and of sign-off alike:

- ``slow_1p08V_125C``: cells and memories at 1.08 V and 125 C; setup, slew and capacitance, with 5% on-chip variation on cells and nets.
- ``typ_1p20V_25C``: cells and memories at 1.20 V and 25 C; the power of the sustained workload.
- ``fast_1p32V_m40C``: cells at 1.32 V and -40 C, paired with the memories' fast models at 1.32 V and -55 C, the only fast models that the kit gives for either memory; hold, with 5% on-chip variation.

At the fast corner the memories' input hold times (0.29 to 0.41 ns) therefore come from models 15 C colder than the cells around them. The hold of every memory input at that corner, and the hold delay cells in the pin channels that meet it (section 7.3), rest on that pairing; there is no memory model at -40 C to judge the difference.

3 Data flow and arithmetic
==========================

All arithmetic is two's complement. ``>>>`` is an arithmetic shift, ``sat_n`` clamps to the signed ``n``-bit range, and ``rnd(x)`` is ``floor(x + 0.5)`` in real arithmetic. Widths are given as the number of bits kept, with wrap-around beyond them.

3.1 Sample input and time base
------------------------------

The sample port is registered at the boundary. A valid sample is accepted when at least four clocks have passed since the previously accepted sample (that is, the accepted samples are at least four clocks apart). A valid sooner than that is an overrun: the sample is dropped, ``OVERRUN_COUNT`` is incremented (saturating at 65,535) and the ``OVERRUN`` event is raised.

The time base counts accepted samples. On an accepted sample with ``smp_pps`` set, ``TIME_SEC`` is incremented (16 bits, wrapping) and ``TIME_SMP`` is set to 0; otherwise ``TIME_SMP`` is incremented (25 bits, wrapping).

An accepted sample is broadcast north and south through one register stage, then enters each lane's input register, so every lane sees it in the same clock.

3.2 NCO
-------

Each context holds a signed 48-bit sweep rate ``R``, a 48-bit frequency ``F`` and a 32-bit phase ``P``. For sample ``n`` of the context:

.. code-block:: text

   LO_n      = (cos_lut(P_n), sin_lut(P_n))
   P_{n+1}   = P_n + F_n[47:16]          (mod 2^32)
   F_{n+1}   = F_n + R                   (mod 2^48)

A rate of ``a`` Hz/s is ``R = a * 2^48 / (32e6)^2``, and ``F`` of ``f`` Hz is ``f * 2^48 / 32e6``. The step of ``R`` is 3.6 Hz/s.

The sine table has 256 entries, ``T[i] = rnd(32767 * sin(2 * pi * (i + 0.5) / 1024))`` for ``i`` = 0 to 255. With ``m = P[31:22]``, quadrant ``q = m[9:8]`` and index ``i = m[7:0]``:

.. code-block:: text

   sin_lut(P): q = 0: T[i]   q = 1: T[255 - i]   q = 2: -T[i]   q = 3: -T[255 - i]
   cos_lut(P) = sin_lut(P + 2^30)

The table is computed before the sample arrives, so it adds no latency.

3.3 Mixer
---------

With the sample ``x = (xi, xq)`` and ``LO = (lc, ls)``:

.. code-block:: text

   yi = (xi * lc + xq * ls + 2^14) >>> 15        (18 bits)
   yq = (xq * lc - xi * ls + 2^14) >>> 15        (18 bits)

This is ``x`` times the conjugate of the LO, so a tone at the LO frequency moves to 0 Hz. Each 16 x 16 multiply takes two pipeline stages, because one multiply takes 6.8 ns of the 7.8 ns period.

3.4 CIC decimator
-----------------

The decimator is a third-order CIC with differential delay 1 and ratio ``D`` (64 to 16,000). The integrators are pruned by truncation:

.. code-block:: text

   I1 = I1 + y                    (60 bits)
   I2 = I2 + (I1 >>> 8)           (52 bits, with the new I1)
   I3 = I3 + (I2 >>> 7)           (45 bits, with the new I2)

Every ``D``-th sample (when the decimation count reaches ``D - 1``) the new ``I3`` enters the combs, each 45 bits wide:

.. code-block:: text

   C1 = I3 - I3_prev    C2 = C1 - C1_prev    C3 = C2 - C2_prev
   L  = ceil(log2(D))   s = 3 * L - 13
   out = sat_16((C3 + 2^(s-1)) >>> s)             (I and Q alike; the rounding add does not wrap)

The point counter of the context then advances. Each output point is 16-bit I and 16-bit Q.

When a context starts a frame whose ratio or mode differs from its previous frame's, or that follows a reload, its decimator is cleared: the first sample of the frame finds every integrator, comb and decimation count at zero.

3.5 Frames, stagger and tags
----------------------------

A frame is 256 consecutive output points of one context. Frames of a running context follow each other without gaps unless its ratio changes, and its ratio and NCO parameters change only at its own frame boundary.

Context ``k`` has the stagger slot ``p_k = floor(256 * k / max(C, 24))``, which is ``floor(32 * k / 3)`` up to ``LANES = 6``. When a context is started, its point counter is preset to ``p_k``, so its first frame is short. The first frame after a start is marked invalid in every context, context 0 included. Invalid frames are still transformed and counted in ``FRAMES_DONE``.

The block keeps one reference for each of the two ratios, which every lane reads. A reference holds the decimation count and point count of a context of slot 0 that starts on the first sample after ``RUN`` rising and, like every context, takes a new ratio only at its own frame boundary. When the ratio of a context changes at a frame boundary, by a write of its ratio register or by a change of mode between two different ratios, the context waits at that boundary. It starts its next frame at point 0 on the first sample on which the reference of its mode runs at the ratio that the register of that mode then holds, with decimation count 0 and point count ``(256 - p_k) mod 256``. Its NCO keeps running while it waits. The frame after the wait has its decimator cleared and is valid.

While every context runs at one ratio, the frames of the contexts therefore end at least ``floor(256 / max(C, 24))`` output periods apart, that is ten up to ``LANES = 6`` and nine at ``LANES = 7``. This holds after a start with every context on one sample (section 3.9), and after a change of ratio once every context has taken it.

Every frame carries a tag from its first sample: ``valid`` (0 for a short first frame), ``track`` (the mode the frame was captured in) and ``num``, the number of valid frames since the last command taken by the context or since its last dropped frame (0 for the first valid frame after either, saturating at 15). The detector, lock unit and ionogram use only valid frames, and act on a frame according to its tag, never according to the context's present mode.

3.6 Capture memory
------------------

Each lane has one 512 x 64 capture memory. Point ``p`` of context ``c`` is written to address ``{c, p[7:1]}``, into bits 31:0 for even ``p`` and bits 63:32 for odd ``p`` (I in the low half of each 32-bit point, Q in the high half), with the bit mask. When the last point of a frame is written, the frame is ready and the lane requests the transform engine. Lane writes always win over the reads of the engine, which wait.

A ready frame stops requesting when point 0 of the next frame leaves the context slot, ten clocks before that point is written. If a context writes point 0 of its next frame while its previous frame is still ready but not granted, that frame is dropped, ``FRAME_DROP_COUNT`` is incremented and the ``FRAME_DROP`` event is raised. A granted frame is read in order, one word a free clock, so it is always read before it is overwritten.

The path from the sample port to the capture write has a fixed latency of ``13 + c`` clocks for slot ``c`` (bounded at 20), measured from the port register's clock edge to the capture write's clock edge.

3.7 Transform engine
--------------------

A round-robin merge serves the ready frames: the lanes in turn, and within a lane its contexts in turn. The engine holds two frames, in bank pairs (T0, T1) and (T2, T3). One pair computes while the other unloads its finished frame and then loads the next. A grant is made when a pair is free.

Point ``a`` (0 to 255) of a frame is stored at address ``a`` of the bank given by the exclusive OR of all eight bits of ``a`` within the pair. The two points of every butterfly differ in one address bit and so lie in different banks.

The transform is a radix-2 decimation-in-frequency FFT in place, with eight stages. In stage ``s`` (0 to 7), with ``h = 128 >> s``, each pair ``(a, a + h)`` with bit ``7 - s`` of ``a`` clear is a butterfly with twiddle index ``t = (a mod h) << s``:

.. code-block:: text

   W_t  = (rnd(32767 * cos(2 * pi * t / 256)), rnd(-32767 * sin(2 * pi * t / 256)))
   x[a]     = ((u + v) + 1) >>> 1                              (per component, 16 bits)
   d        = u - v                                            (17 bits)
   t_re     = d_re * W_re - d_im * W_im
   t_im     = d_re * W_im + d_im * W_re
   x[a + h] = sat_16((t + 2^15) >>> 16)                        (per component)

where ``u = x[a]`` and ``v = x[a + h]`` before the butterfly. The engine computes one butterfly every two clocks, a read cycle and a write cycle of both banks. After the last stage, bin ``n`` lies at address ``bitrev8(n)``. The output is the DFT divided by 256.

The unloader sends the bins in order ``n = 0`` to 255, one bin every two clocks, each with its context, tag and bin number, to the detector. ``FRAMES_DONE`` counts frames unloaded.

3.8 Detector
------------

The detector forms the power of each bin and passes it to the ionogram:

.. code-block:: text

   pw  = I^2 + Q^2                              (32 bits, unsigned)
   p13 = min(8191, pw >> DET_SHIFT)
   pi  = min(2^24 - 1, pw >> 7)                 (to the ionogram)

Search frames are averaged in the lane-pair memory (one 512 x 64 for lanes ``2j`` and ``2j + 1``) at address ``{lane[0], c, n[7:2]}``, four 16-bit sums a word, bin ``n[1:0]`` in bits ``16 * n[1:0] + 15 : 16 * n[1:0]``. A frame with ``num = 0`` writes ``p13``; frames with ``num`` 1 to 7 add it. Frames with ``num`` 8 or more are not used.

A dropped frame (section 3.6) ends the dwell of its context without a result. The lane tags the frame of that context that follows it with ``num = 0``, so that frame starts a new dwell and overwrites the sums. A result therefore never uses sums of two dwells, and no context waits for a frame that will not come.

After the frame with ``num = 7`` the detector forms the noise floor and the peak list:

.. code-block:: text

   floor     = (sum of the 256 sums) >> 8        (16 bits)
   threshold = floor * THRESH_FACTOR             (24 bits)

It then reads the 256 sums in bin order and keeps the four largest sums above ``threshold`` by compare and exchange. A candidate enters the list only if its sum is larger than the fourth entry's, so equal sums keep the lower bin first. The search result (context, count 0 to 4, the four bins and sums in descending order, floor) goes to the lock unit. A count of at least 1 is a detection.

For a track frame the detector forms the floor of the frame itself, ``floor_t = (sum of the 256 p13) >> 8`` and ``threshold_t = floor_t * THRESH_FACTOR``. It finds the bin with the largest ``p13`` among the window bins ``-W`` to ``+W`` (``W = TRACK_WINDOW``, bin ``-b`` is ``256 - b``). Of equal values the first in bin order ``0 .. 255`` wins. The track result is the context, the signed bin offset, ``p13`` of that bin and of its two neighbours (bins ``offset - 1`` and ``offset + 1``, modulo 256), and ``above = (p13 > threshold_t)``.

3.9 Lock and schedule
---------------------

The lock unit keeps the table of the contexts: mode (idle, search, track), rate index ``r`` (0 to 7), offset index ``o``, link, miss count and last correction. It commands the lanes. A command to a context is taken at the context's next frame boundary, or at once for an idle context, and is one of these:

- reload: ``F = OFFSET_BASE + o * OFFSET_STEP``, ``R = RATE[r]``, ``P = 0``, decimator cleared, mode search.
- adjust: ``F = F + R + dF`` in the update that follows the last sample of the frame, with mode search or track. The first sample of the new frame still has the old phase step. A change of mode changes the ratio and clears the decimator.

At ``RUN`` rising, context ``k`` gets hypothesis ``o = k``, ``r = 0`` and a reload. The reloads of all contexts are issued within 64 clocks of ``RUN`` rising in the sample domain. Samples accepted in that time start the contexts in an order that is not specified, so a host that needs every context to start on one sample sets ``RUN`` while no samples flow. Hypotheses are stepped so: ``o = o + C``; if ``o >= OFFSET_COUNT``, then ``o = o - OFFSET_COUNT`` and ``r = (r + 1) mod 8``. ``OFFSET_COUNT`` is at least 32, which is more than ``C``.

A search result without a detection steps the context and reloads it. A context that had a frame of its dwell dropped gets no result for that dwell. It is neither stepped nor reloaded and repeats its hypothesis in the new dwell that starts with its next frame (section 3.8). A dropped track frame gives no track result and no command, and leaves the miss count unchanged.

A detection looks for a free link, lowest number first. With a free link the context becomes a track context: it takes the link, its miss count and last correction become 0, and it gets an adjust command with mode track and

.. code-block:: text

   b   = bin of the strongest peak, as a signed offset (n - 256 for n >= 128)
   dF  = b * floor(2^40 / RATIO_SEARCH)

With no free link the detection is counted in ``NO_LINK_COUNT``, the ``NO_LINK`` event is raised and the context steps as if nothing had been found. Each detection with a link raises the ``DETECT`` event.

While every context runs at one ratio, each frame finds the transform engine free, and its result reaches the lock unit 2,758 to 3,017 ``clk_sample`` cycles after the frame's last capture write, well within the next frame. A command made from the result of frame ``m`` is therefore taken at the end of frame ``m + 1``. The last ionogram update of a track frame is written 2,759 cycles after that capture write, and a row that finds a free bank shows its header in ``ROW_HEADER`` 4,046 to 4,049 cycles after it (run r26, bench runs with the latency probes of ``tests/bench/run.sh -l``). A frame that waits for the engine behind other frames comes later by up to about 2,100 cycles for each frame ahead of it. Each track result gives one adjust command. The peak is interpolated from its neighbours, in 1/256 of a bin:

.. code-block:: text

   den  = 2 * p0 - pm - pp
   frac = 0 if den <= 0, else clamp(trunc(128 * (pp - pm) / den), -128, 128)
   e    = offset * 256 + frac
   c    = e - last_correction          (the last correction was not yet in effect in that frame)
   dF   = (c * floor(2^40 / RATIO_TRACK)) >>> 8
   last_correction = c                (c and last_correction are 16 bits, wrapping)

``trunc`` rounds toward zero. A context that leaves track reads link valid 0 and link 0, and keeps its miss count until its next link assignment. With ``above = 0`` the miss count is incremented, otherwise it is cleared. When a missed result brings the miss count to ``LOCK_LOSS_FRAMES`` or more (also after ``LOCK_LOSS_FRAMES`` was written below the count), the context has lost lock: the ``LOST`` event is raised, the ionogram is told to close the link's row, and the context steps to its next hypothesis and is reloaded. The context's link is taken from it with that decision, so the row holds the frames up to and including the deciding frame, and a later frame of the context that is still tagged track is neither added nor counted as skipped. The link stays busy until the ionogram reports the row drained. A track result of a context that is no longer in track is ignored. The result that loses lock updates ``CTX_TRACK`` and ``CTX_CORR`` like any other.

3.10 Ionogram
-------------

The ionogram keeps eight link rows of 256 bins of 32 bits in two 512 x 64 memories: links 0 to 3 in I0 and 4 to 7 in I1, at address ``{link[1:0], n[7:1]}``, bin ``n[0]`` in bits ``32 * n[0] + 31 : 32 * n[0]``. For each valid track frame of a context with a link, it updates one bin for each access, with the bit mask:

.. code-block:: text

   frames = 0:  row[n] = pi
   else:        row[n] = row[n] + pi                 (32 bits)

The read-modify-write path is read data flip-flop, old-value flip-flop, adder, write-data flip-flop, so the adder stage is a bare flip-flop to flip-flop path. In the base revision control bit ``CTRL.LEAKY`` reads 0 and writes to it are ignored. The ECO revision adds the leaky accumulation of section 11 to this path.

When a frame brings a row to ``ROW_FRAMES`` frames or more (1 to 255, also after ``ROW_FRAMES`` was written below the row's count), or when the lock unit closes the row, the row is complete. A complete row is drained when the row FIFO has a free bank: a header word, then the 256 bins in order, each word with a start-of-row bit that is set only on the header. The header holds the link, the context and the number of frames. The drain is in flight until the row FIFO reports the row complete, which it does through the credit crossing once the last bin is in its bank. The row's frame count then returns to 0, and a closed row frees its link. While a complete row waits for a free bank, frames of its link are skipped and counted in ``ROW_SKIP_COUNT`` (the ``ROW_SKIP`` event). When a bank is freed and several complete rows wait, the closed rows drain ahead of the rows of running links. Within each group the rows are taken in turn, starting from the link after the last link whose row was taken, so every link's row drains within eight releases. A row closed with no frames frees its link without a drain.

The ionogram knows the free banks from credits. It holds none while the crossing is in reset. When the crossing leaves reset the row FIFO returns one credit for each bank that holds no complete row, so rows kept through a sample reset keep their banks, and after that one credit for each bank that the host releases. Each drain takes one credit, and so does a drain that starts again after a reset of the crossing.

Because ``pi < 2^24`` and a row has at most 255 frames, no bin overflows 32 bits.

3.11 Row FIFO and interrupt
---------------------------

The row FIFO holds two rows in two single-port 256 x 32 banks, F0 and F1, with a header register each. It writes one bank while the host reads the other. A header word starts a row in a free bank. A row is complete after 256 bins. A row cut short by a new header or by a reset of the crossing is dropped whole. The host reads the oldest complete row through ``ROW_HEADER`` and ``ROW_DATA`` and releases it through ``ROW_POP``. The credits of section 3.10 leave the row FIFO one a ``clk_fabric`` cycle, the first in the fourth cycle after its half of the crossing leaves reset, so that the sample half is out of reset when they arrive.

``irq`` is registered in the fabric domain and is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. ``IRQ_STATUS.ROW`` is high while a complete row is available. The event bits are set by the events of the sample domain, which cross as toggles, and are cleared by writing 1.

3.12 Sustained workload
-----------------------

With every context active at a ratio of ``D`` the input samples of one frame are ``256 * D``. Over a window of whole frame periods starting one frame period after reset, or one frame period after the last context has started its first frame at a new ratio,

.. code-block:: text

   sample_rate_msps = (frames transformed in the window / C) * 256 * D / window_us

A design that loses no frame gives exactly 32.0. Every drop counter must then read zero, at every ``LANES`` from 3 to 7 and every ``D`` from 64.

4 Units
=======

Table 3 gives the units. Each stands in its own file, one module a file, with the memories, clock gates and synchronizers behind wrappers.

.. table:: Table 3. Units

   ======================  ===========  =================================================================================
   Module                  Clock        Function
   ======================  ===========  =================================================================================
   ``kilmar_css``          both         top level: ports, reset synchronizers, broadcast stages, capture read bus
   ``css_sample_in``       sample       port registers, overrun filter, time base
   ``css_lane``            sample       four contexts: NCO, sine and cosine, mixer, CIC, capture writer and reader
   ``css_xform``           sample       round-robin merge, loader, radix-2 transform in four 256 x 32 banks, unloader
   ``css_detector``        sample       power, eight-frame average, floor, threshold, top four, track window
   ``css_lock``            sample       context table, search stepping, track loops, interpolation, lane commands
   ``css_ionogram``        sample       link rows, read-modify-write accumulation, row drain
   ``css_row_fifo``        fabric       two row banks with headers
   ``css_host``            fabric       AHB-Lite slave, register file, configuration reload, interrupt
   ``css_cdc_*``           both         handshakes, word FIFO, event toggles
   ``css_sync_ff``         any          two-flop synchronizer (``stage1_q``, ``stage2_q``)
   ``css_reset_sync``      any          reset synchronizer with scan bypass
   ``css_clock_gate``      any          clock gate with test enable (kit cell ``sg13g2_slgcp_1``)
   ``css_sram_512x64``     sample       wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
   ``css_sram_256x32``     any          wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
   ======================  ===========  =================================================================================

The interfaces between the units are given in section 9.

5 Memories
==========

Table 4 gives the macros. Every macro has its read data registered in flip-flops at its pin edge, and its address, data, mask and enables come from flip-flops. The BIST inputs are tied inactive and ``A_DLY`` is tied to 1.

.. table:: Table 4. Memories

   =============  ===============================  ==================  =================================================  ===========
   Group          Macro                            Count (LANES = 3)   Instance (inside wrapper ``u_macro``)              Clock
   =============  ===============================  ==================  =================================================  ===========
   Capture        RM_IHPSG13_1P_512x64_c2_bm_bist  LANES (3)           ``g_lane[L].u_lane.u_cap_ram``                     sample
   Detector       RM_IHPSG13_1P_512x64_c2_bm_bist  ceil(LANES/2) (2)   ``u_detector.g_pair[P].u_avg_ram``                 sample
   Ionogram       RM_IHPSG13_1P_512x64_c2_bm_bist  2                   ``u_ionogram.g_bank[B].u_row_ram``                 sample
   Transform      RM_IHPSG13_1P_256x32_c2_bm_bist  4                   ``u_xform.g_bank[B].u_bank_ram``                   sample
   Row FIFO       RM_IHPSG13_1P_256x32_c2_bm_bist  2                   ``u_row_fifo.g_bank[B].u_fifo_ram``                fabric
   =============  ===============================  ==================  =================================================  ===========

The wrapper ports are ``clk``, ``enable``, ``write``, ``addr``, ``wdata``, ``wmask`` and ``rdata``. ``rdata`` is the macro's output, valid in the clock after a read and held until the next read.

6 Clock gating, scan and test
=============================

Clock gates use the kit's gate with a test enable, behind ``css_clock_gate``. They gate each lane's combs and capture writer, the transform datapath (idle about 97% of the time at the search ratio), the detector, the lock unit's interpolator, the ionogram, the row FIFO and the register file. Synthesis turns the enables of further register banks of at least 8 bits into gates of the same cell, with ``scan_mode`` on the test enable, and never behind a gate of the RTL. Banks that load in every clock at the sample rate, crossing and synchronizer registers, and the ionogram's adder stage keep their enables (``flow/clock_gating.txt``). Full scan replaces every flip-flop with a scan flip-flop after the floorplan and stitches 32 chains by placement. No chain crosses a clock domain, none has more than 1,000 flip-flops and none ends on the first stage of a synchronizer.

7 Floorplan
===========

The floorplan is derived in the integration notes and the flow's scripts. The block is a 4:1 strip running north-south, with the macros in one column at the east edge and the lane datapaths and north-south buses in the west column. From north to south the bands are: lanes 0 to ``ceil(LANES/2) - 1`` with their capture memories, the center band with the detector, transform, ionogram and row FIFO memories, then the other lanes. The sample port is on the west edge of the center band, the AHB-Lite slave and interrupt on its east edge, and clocks, resets and scan on the south edge.

7.1 Outline
-----------

The outline was derived at the RTL freeze from the standard-cell area measured at the start of global placement, after the scan flip-flops are in and the synthesis buffers are removed. That area had to fill 58% of the core outside the macros, their 10 um halos and the rows cut beside them. With a core margin ``m`` of 12 um on each side and a die ``W`` wide and ``4W`` high, the core is ``(W - 2m)(4W - 2m)``, which had to equal the cell area divided by 0.58 plus the blocked area, and ``W`` was rounded up to the 0.48 um site grid. Table 5 gives the figures of the frozen RTL.

The outline, the pins and the macro places are frozen since: the floorplan takes the die of 1,168.8 x 4,675.2 um as it stands and no longer solves the width from the cell area, so a netlist with fewer cells lowers the utilization instead of shrinking the block. It stops if the widest macro row and the least west column no longer fit that die. ``make check-floorplan`` fails on any other outline (a settings case with another one is seen to fail) and reports the utilization at the start of placement against the frozen outline, at most 58% with one point of tolerance.

.. table:: Table 5. Outline derivation (``floorplan.rpt``, run r10)

   ==========================================  ==================
   Quantity                                    Value
   ==========================================  ==================
   Standard-cell area at start of placement    2,200,608 um2
   Cell area over 0.58                         3,794,152 um2
   Macros, halos and cut rows in the core      1,541,784 um2
   Core needed                                 5,335,936 um2
   Width solved for                            1,168.53 um
   Die (on the site grid)                      1,168.80 x 4,675.20 um
   Die area                                    5.46 mm2 (limit 7 mm2)
   Utilization at start of placement           58.2%
   ==========================================  ==================

The widest macro row (784.5 um) beside the least west column of 340 um, with one gcell (7.2 um) for the snap below, needs 1,165.68 um, so the 58% rule binds. After the clock trees, hold repair and routing the cells fill 74% of the core, macros included.

Each macro's west edge lies on a line of the global router's gcell grid, which is 7.2 um (15 Metal2 pitches) square from the die's origin, so each row ends up to one gcell short of the core's east edge (4.80 um for the 512x64 rows, 5.76 um for the 256x32 rows). A macro edge inside a gcell column leaves that column a few tracks short along the macro's side, and the last global routes of runs r11 to r13 overflowed there (section 7.4). The gap at the east edge lies inside the macro's halo and is closed to Metal1 to Metal4, like the east margin outside the strip. The rows that the snap takes raised the utilization at the start of placement from 58.2% to 58.4% in run r15. ``make check-floorplan`` checks every west edge on the grid and every row within one gcell of the edge.

7.2 Clock trees
---------------

Both clocks enter at the south edge. ``clk_sample`` runs up the west column on a trunk of buffers, one every 300 um, with a tap for each band at the mean height of its registers. ``clk_fabric`` runs to the mean place of its registers in the center band. Each tap drives a balanced tree of its band's registers. Each clock gate hangs on its band's tree where its own tree ends with the tap's, and one delay line from the trunk for each band feeds the tap and any gate whose own tree is too deep for that, so that every tree ends at once. Every memory hangs on its band's tree about 0.6 ns ahead of its interface flip-flops (those that its pins join directly, on its own clock; of the band's registers where it has fewer than eight), so that the read data has that much more of the period and the hold time into the memory is met with fewer delay cells. A gate within 60 um of the tree net it hangs on is wired to it straight; a farther one keeps the buffer of its branch, placed beside the net's driver, so that the tree net sees one input pin and the buffer drives the long way. A memory is wired straight to a tree net up to 300 um from its clock pin, its wire counted at 0.16 ps a um, since the tap trees' levels stand about 0.13 ns apart and near some memories the net due for the lead lies 190 to 250 um away. A gate is hung where its registers end within 0.04 ns of its tap's, and a memory where its lead comes within 0.1 ns of 0.6 ns. Until run r13 the memories' target was the band's mean; on the first trial of the gcell-aligned layout the center tap's registers spread over 0.84 ns, the detector memories' 139 interface flip-flops lay early in the spread, and their lead fell to 0.07 ns, below the window of 0.30 to 0.80 ns that ``make check-clocks`` holds.

The insertion delay is set by the trunk and the delay lines. The north tap stands about 3,500 um up the trunk, and each tap but the latest gets a delay line of 0.08 ns steps (``sg13g2_buf_2``) that brings its tree to the latest tap's arrival at placement estimates (the center tap's, fed no step, in runs r13 and r15), so every ``clk_sample`` register sees a trunk delay plus a tap tree of 12 to 14 levels. Table 6 gives the arrivals that ``make check-clocks`` measured on the routed layout of run r15, with run r13's for comparison.

.. table:: Table 6. Clock arrival by tap (routed, late arrivals)

   =========================  =========  =====================  =====================  =====================
   Tap                        Registers  r15 slow: mean / skew  r15 fast: mean / skew  r13 slow: mean / skew
   =========================  =========  =====================  =====================  =====================
   ``clk_sample`` north           5,885  4.743 / 0.239          2.135 / 0.117          4.434 / 0.449
   ``clk_sample`` center         10,364  4.749 / 0.531          2.123 / 0.209          4.475 / 0.421
   ``clk_sample`` south           3,305  5.013 / 0.329          2.191 / 0.116          4.839 / 0.299
   ``clk_sample`` all            19,554  4.792 / 0.718          2.138 / 0.237          4.525 / 0.812
   ``clk_fabric`` center            946  3.269 / 0.484          1.483 / 0.205          3.179 / 0.571
   =========================  =========  =====================  =====================  =====================

All figures are in ns. The plan bounds no skew of its own. Skew is paid from setup and hold slack, and every path passes sign-off with it. In run r15 the tap trees came out deeper than in run r13 (the tree builder's own latency for the center tap's direct sinks was 3.43 to 3.47 ns against 3.05 to 3.11 ns), so the insertion grew by about 0.27 ns. Two causes set the rest of the spread, both found on the routed layout of run r15:

- Gates and memories were wired straight to tree nets far from them, and the wire slowed the whole subtree under that net. The subtree under the net that took lane 1's capture gate 645 um away ended 0.25 ns after its neighbours, the one under the sample register file's gate (867 um) 0.16 ns after, and half of ``clk_fabric`` 0.30 ns late under four host copy gates about 490 um away. Memories 110 to 300 um away added 0.08 to 0.14 ns. The registers straight on the center tap spanned 4.63 to 5.07 ns.
- The delay lines were set on placement estimates, which take the trunk's long wires slower than extraction and the line's stacked pads about as extraction does. The south tap, fed 23 pads down its line, ended about 0.26 ns after the others, most of the 0.72 ns across ``clk_sample``. Plain global-route estimates share the fault (the trunk up to the north tap 0.16 ns slow), but with the kit's extraction rules in force they foretold every tap's and every gated group's extracted mean within 0.03 ns (0.05 ns at worst).

The trees are therefore built and hung on placement estimates as before, through the branch buffers above, and evened in a stage of their own after the first global route (``flow/balance.tcl``), on estimates that foretell extraction. The stage moves, in this order:

1. each subtree of a tap's own tree whose registers end more than 0.04 ns off the tap's mean, onto another net of the tree tapped within 60 um, with pads where it is early (the tree builder's chains of single small buffers came out up to 0.22 ns slow), in three rounds, since the second still found subtrees of the center tap up to 0.32 ns off (run r28);
2. each tap, and each gate still on its branch, along its band's delay line, to end with the latest group fed straight from the trunk, tap or gate (on the gated netlist the detector's gate, whose own tree is about 3 ns deep and which is fed from the trunk, ended 0.82 ns after every tap and stayed there);
3. each gate, three times, to end with its tap's own registers, then each memory, twice, to lead its interface flip-flops by 0.6 ns, and then each gate once more. The second memory round measures each memory on its new wire, and the last gate round measures the gates below the nets that the memories' wires slowed (the ionogram's gates in the south tap ended 0.15 to 0.19 ns late without it, run r28).

Within a round of gates or memories a net takes one moved pin, because the round reads the arrivals from before it, and the lock table's small gates once all moved onto the one net due for them and ended 0.2 ns late under its new load (run r28). A move goes to a net due within half a window of 0.08 ns of the target (0.2 ns for a memory, whose lead may lie anywhere from 0.30 to 0.80 ns), or to an earlier one with up to three ``sg13g2_buf_2`` pads, 0.12 ns each in front of a buffer. Half the window is about the estimates' own error, and the pad step is the coarsest that still reaches a target between two nets. ``clock_balance.rpt`` lists the moves, and ``clock_groups_route.rpt`` the groups' arrivals after them with every gate's offset and every memory's lead. The scan chains then take the trees' order, and setup and hold are repaired (section 7.3).

On the gated netlist of run r21 the stage ends with these arrivals at the slow corner (``make check-clocks``, late arrivals): ``clk_sample`` mean 4.337 ns, 0.622 ns across its registers; by tap north 0.146, center 0.622 and south 0.196 ns; ``clk_fabric`` 0.208 ns; memory leads 0.44 to 0.62 ns. At the fast corner ``clk_sample`` spans 0.297 ns and ``clk_fabric`` 0.150 ns. The skew targets of release 1.1 (0.45 ns across ``clk_sample``, 0.35 ns within a tap) are met by the north and south taps and ``clk_fabric`` but not by the center tap, which stays in the pending list with its best figure (0.441 ns, run r20). Its late end is the lock table and lane 2's control near row FIFO bank F0 (4.70 to 4.71 ns against a tap mean of 4.31 ns): the subtree above them (87 registers, 0.385 ns late on the first estimates) was moved to within 0.03 ns of the tap's mean in the first evening round and not flagged in the second, and 28 of the lock table's gates, which ended up to 0.39 ns early, were then hung within the same part of the tree (below ``clknet_13_7_0``). The region is late on the estimates written after the gates and memories are hung (``clock_groups_route.rpt``), so the hanging is the likely cause; it was not taken apart further. A third evening round after the gates and memories took the late end back to the tap on estimates, but the last global route then overflowed by one track west of bank F0's north-west corner, where the gates' branch nets run north, and a keep-out at that corner moved the overflow 22 um west; neither was kept (run r21). In run r21 ``make check-clocks`` listed 186 of the center tap's registers, which hang behind an evening pad whose net name ends in ``_even_6``, as a tap of their own; the check now counts an evening pad's registers with the tap it hangs on (10,460 registers in the center tap), and no figure changes.

On the layout of run r28 the stage ends with these arrivals at the slow corner (``make check-clocks``): ``clk_sample`` spans 0.519 ns across its registers, by tap north 0.084, center 0.471 and south 0.205 ns; ``clk_fabric`` 0.226 ns; memory leads 0.48 to 0.71 ns. The center tap and the span of ``clk_sample`` miss the targets of release 1.1 and stay in the pending list. The trees came out in one of two depths from one placement to the next, and only the shallower (about 4.2 ns of insertion) met every skew target; its placement left the room for the late change short (section 7.5), and the run record of run r28 gives the trials.

7.3 Hold delay cells
--------------------

Hold is repaired after the trees are evened on the first global route (section 7.2), at the fast corner, with a margin of 0.1 ns at the memory inputs, which their hold times need (0.29 to 0.41 ns at the fast corner), and of 0.04 ns at every other end. The memories' clock pins take the difference as hold uncertainty while the repair runs, and an end that meets its margin gets no further cell. With 0.1 ns at every end the layout of run r27 held 2,231 delay cells, 757 of them on paths that kept the margin without them once routed. Three causes filled the layout of run r11 with 5,636 delay cells (``make hold-cells``): the repair read early edges with crosstalk from switching neighbours, which sign-off does not time, so about 2,900 cells padded ends that met hold and the margin without them; scan chains stitched by location joined flip-flops whose clock paths part high in the tap trees, so the 5% derate on the unshared paths set the hold of 1,589 scan links; and memory inputs. The repair now reads early edges as sign-off does, and after the trees each chain takes its flip-flops in the depth-first order of the clock trees, so that neighbours on a chain share their leaf or a near branch. The last slew and load repair on the routed layout (``flow/eco.tcl``) is followed by one more hold repair on the extracted wires, because it can speed up a flip-flop whose slow edge alone met a memory's hold time. ``u_detector.word[14]`` drove a scan link to lane 0 that slowed its output, and once that link was buffered its detector memory input missed hold by 0.26 ns at the slow corner, where the memory's hold time is 0.86 ns. Table 7 gives the counts and the worst hold slack at the fast corner.

.. table:: Table 7. Hold delay cells, before and after (fast corner)

   ================================  =====================  =====================  =====================  =====================  =====================
   Group                             Run r11                Run r13                Run r15                Run r21                Run r28
   ================================  =====================  =====================  =====================  =====================  =====================
   Functional data pins              2,202                  516                    660                    526                    204
   Memory inputs                     991                    698                    884                    980                    825
   Scan links (shift)                2,436                  55                     51                     61                     11
   Ports                             7                      4                      9                      6                      28
   ``clk_sample`` / ``clk_fabric``   5,176 / 460            1,160 / 113            1,533 / 71             1,477 / 96             1,005 / 63
   Center / south / north band       3,963 / 1,079 / 587    812 / 243 / 214        1,145 / 217 / 233      975 / 389 / 203        776 / 191 / 96
   All                               5,636                  1,273                  1,604                  1,573                  1,068
   Worst hold, func / shift          +0.081 / +0.081 ns     +0.027 / +0.027 ns     +0.023 / +0.023 ns     +0.091 / +0.091 ns     +0.064 / +0.064 ns
   ================================  =====================  =====================  =====================  =====================  =====================

Run r21 is release 1.1 (gated netlist, trees evened on the first global route, section 7.2). Its hold repairs put in 9 cells at placement, 14, 1,440 and 11 in the balance stage (the 1,440 after the trees and the scan order), 67 at the route stage and 32 in the ECO stage's repair after its slew and load repair: 1,573 in all, the count of ``make hold-cells`` on the final layout. The memory inputs take 96 cells more than in run r15 and the functional data pins 134 fewer.

In run r28, with the margins by end kind, the memory inputs take 825 of the 1,068 cells. The last repair on the extracted wires keeps 0.08 ns, since sign-off read the links from the ``scan_in`` ports into lane 2's control up to 40 ps below that stage's extraction, and the port buffers keep their size through it: the repair had turned two of them into delay cells that drove 3 mm of scan link over the load and slew limits. The worst end at sign-off's fast corner is then a scan link into lane 0's integrator (+0.049 ns).

The worst hold path of both modes in run r13 runs from the ``scan_in`` ports, whose minimum input delay is 0, to the first flip-flop of a chain in the south band. Scan-in pins are also timed in the functional mode, since ``scan_en`` holds only the multiplexer's select. In run r15 the memory inputs take 186 cells more than in run r13. The launching registers' clock comes about 0.23 ns after the memory's in both runs, but the derate of the launch clock's own path grew from 0.082 to 0.113 ns on average in the center band, since the tap trees are deeper (section 7.2), and 462 of the center band's 608 memory-input cells are set by the memories' hold time (287 of 440 in run r13). The worst end of ``make hold-cells`` in run r15 is a memory input of ``clk_fabric`` in the center band (+0.023 ns).

7.4 Global routing
------------------

The global route before detailed routing must show no overflow, in the macro channels and outside them, and the route stage stops on any. The stacks from the rails up to the TopMetal1 straps are one cut wide, since full-width stacks closed about eight vertical tracks in every gcell column holding a strap, and the route stage ends with an incremental route that reroutes any overflow with the nets around it. The route stage repairs setup again only where the constraints' own slack misses, since the balance stage has repaired it. On the gated netlist a second full repair, which read crosstalk that sign-off does not time, resized about 6,800 cells and added about 1,300 buffers for a path that met by 0.63 ns, and the last global route then overflowed by 9 tracks.

Runs r11 to r13 still ended with 1 to 3 tracks over at the west corner of a 256x32 row's pin edge: in run r13 at the north-west corner of row FIFO bank F0 (x 705 to 742 um, y 1,512 to 1,526 um), where the routes along the FIFO pair's west side turn east into the strip, and in an earlier trial at the south-west corner of transform bank T2. The congestion report of run r13 put two of its three gcell edges in the column from x 734.4 to 741.6 um, which the macro's west edge at 740.16 um cut: that column offered 19 vertical tracks where the column at x 705.6 offered 21, just where the escapes of the pin edge turn into the routes along the macro's side. With every west edge on a gcell line (section 7.1) the column beside each macro is whole, and the first and the last global route of run r15 end with no overflow anywhere (``route_first_channels.rpt``, ``route_channels.rpt``).

7.5 Room for the late change
----------------------------

The leaky accumulation (section 11) adds gates and a synchronizer at the ionogram's read-modify-write stage and one flip-flop beside the control register, with the macros, pins, grid and clock tree frozen. Placement keeps a square of the planned 300 cells of 20 um2 (6,000 um2) free at the stage until the fillers go in. The square is set at the centre of the stage's flip-flops (the median on each axis) after the first global placement, and set again at their centre after the timed placement, which pushes them out of it to one side: in run r13 they ended 80 um east of the first square, which left 3,332 usable sites within 80 um against 3,307 needed, and on the first trial of the gcell-aligned layout only 2,905. ``make check-eco-room`` measures the room on the routed layout (Table 8). The stage's 88 flip-flops lie 134 um from their centroid on average, so sites are counted within 80 um of it.

Three causes left the room short, two on the gated netlist of run r20 (3,298 usable sites for 3,307, and no ungated ``clk_sample`` leaf with two spare loads within 80 um) and one on the repaired RTL of run r28, and the flow now meets all three:

- The square lay across the halo of ionogram row memory I0, whose band holds no rows, so that three and a half of its 21 rows held no sites. The square now moves row by row, the nearest offset first, until rows cover it whole (at most 10 rows; in run r21 it moved 11.34 um south).
- On the repaired RTL of run r28 the first placement pulled 16 of the stage's 176 flip-flops about 600 um north toward the detector, and their mean fell on memory I0, where no rows cover a square. The square is now set at the median of the stage's flip-flops on each axis, and the stage's flip-flops stay within 100 um of the square through the timed placement (a placement region that is removed afterwards). Left free, the timed placement drew 19 of them to the band north of lane 2's capture memory, and only 2,215 usable sites lay within 80 um of the stage's centroid.
- On the gated netlist the registers round the stage sit behind gates, and the nearest ungated ``clk_sample`` leaf with room for the synchronizer's two flip-flops had its buffer 88.1 um from the stage. After the trees are evened (section 7.2), the nearest leaf buffer of a ``clk_sample`` tap tree with two spare loads moves toward the stage until it stands 60 um from the stage's centroid; its own wires grow by that way (run r21: the south tap's leaf that clocks ``u_ionogram.mem_addr_q``, moved from 94.6 um).

.. table:: Table 8. Room for the late change (run r21, run r15 in brackets)

   ==========================================  =============================  ===========================
   Figure                                      Read-modify-write stage        Control register
   ==========================================  =============================  ===========================
   Usable free sites within 80 um              4,033 (4,205); 3,307 needed    3,629 (1,759); 124 needed
   Nearest leaf with spare loads               61.1 um, 5 of 8 loads (47.7)   10.4 um, 1 of 8 loads (4.5)
   Leaf slew and arrival at the slow corner    0.103 ns, 4.249 ns             0.028 ns, 3.379 ns
   Nearest scan chains with the new flops      1 (633), 0 (632)               31 (947)
   Adder-stage slack (``check-adder-stage``)   3.871 ns (4.135); 3 ns needed  -
   ==========================================  =============================  ===========================

8 Budgets
=========

8.1 Latency
-----------

Table 9 gives the latency from the sample port to the capture write.

.. table:: Table 9. Latency from the sample port to the capture write

   ============================================  ========
   Stage                                         Clocks
   ============================================  ========
   Port register                                 1
   Broadcast register and lane input register    2
   Context slot                                  0 to 3
   Mixer (two multiply stages and the sum)       3
   CIC integrators (one a stage)                 3
   Combs, rounding and packing                   3
   Capture write                                 1
   Total                                         13 to 16
   ============================================  ========

8.2 Transform throughput
------------------------

A frame takes 8 stages of 128 butterflies at two clocks each, plus the pipeline drain between stages, about 2,100 clocks (16.4 us). At the lowest ratio of 64 a frame period is ``256 * 64 / 32 MS/s = 512 us``, in which 12 frames need 197 us of the engine, 24 (at six lanes) would need 394 us and 28 (at seven lanes) 459 us. A ready frame must be granted before point 0 of the context's next frame is written (section 3.6), so the engine keeps up only if frames end at least one engine frame apart. At a ratio of 64 an output period is 256 clocks, and the stagger spacing of section 3.5 gives 2,560 clocks (ten periods) up to six lanes and 2,304 clocks (nine periods) at seven, against the 2,100 clocks of a frame. Below a ratio of 49 the engine cannot keep up, so the ratio registers clamp at 64.

8.3 Size and the number of lanes
--------------------------------

The first synthesis of the whole design (slow corner, registers kept, no scan) gave the cell counts of Table 10. A lane came out at about 23,700 cells and 4,400 flip-flops, twice the first estimate, because the pruned CIC alone takes 10,000 cells and 2,400 flip-flops, and the lock unit at about 23,600 cells, four times the estimate, because its context table of 181 bits a context is held in reset flip-flops for the host.

.. table:: Table 10. First synthesis by the number of lanes

   =======  ===============  ==========  =====================================================
   LANES    Cells            Registers   Outcome
   =======  ===============  ==========  =====================================================
   3        110,928          20,500      chosen: nearest to the planned 102,000 cells
   4        138,682          25,636      placed at 56.5% in a 1,297 x 5,190 um outline
   6        197,725          36,047      83% utilization at the 7 mm2 ceiling, chains of 1,130
   =======  ===============  ==========  =====================================================

``LANES`` is therefore 3 (12 contexts, 13 macros). Six lanes exceed both the outline ceiling at 58% and the sign-off capacity of about 150,000 synthesized cells.

8.4 Adder-stage reserve
-----------------------

The ionogram's accumulation adds each frame's power in a stage that runs from the old-value and power flip-flops to the sum flip-flops. That stage keeps at least 3 ns of setup slack at the slow corner, so that the leaky accumulation can be added to it later without a new pipeline stage. The functional constraints hold the stage to the period less 3 ns, and ``make check-adder-stage`` measures the slack against the clock on the routed layout.

9 Unit interfaces
=================

All unit ports are synchronous to the unit's clock. ``rst_n`` is the unit's synchronized reset, ``test_en`` is ``scan_mode`` for the clock gates, and ``run`` is the sample copy of ``CTRL.RUN``. When ``run`` is 0 a unit returns its frame-level state to idle within one clock and holds it there. ``CTX = 4 * LANES``. Context numbers are global (0 to ``CTX - 1``). A ``tag`` is 6 bits: ``{valid, track, num[3:0]}``. Pulses are one clock long.

.. table:: Table 11. Lane (``css_lane #(LANES, LANE)``)

   =========================================  ===  ===============================================================================
   Port                                       Dir  Meaning
   =========================================  ===  ===============================================================================
   ``in_valid, in_i[15:0], in_q``             in   accepted sample from the broadcast register (one clock after the port register)
   ``ratio_search[13:0]``                     in   search ratio (64 to 16,000)
   ``ratio_track[13:0]``                      in   track ratio (64 to 16,000)
   ``shared_search_index[13:0]``              in   decimation count of the block's search reference (section 3.5)
   ``shared_search_point[7:0]``               in   point count of the search reference
   ``shared_search_limit[13:0]``              in   ratio of the search reference, less 1
   ``shared_track_*``                         in   the same for the track reference
   ``cmd_valid, cmd_ctx[4:0]``                in   command to context ``cmd_ctx`` (taken by the lane whose contexts include it)
   ``cmd_reload, cmd_track``                  in   reload (else adjust), and the mode of the frames that follow
   ``cmd_f[47:0], cmd_r[47:0]``               in   reload: ``F`` and ``R``; adjust: ``dF`` in ``cmd_f``, ``cmd_r`` ignored
   ``req[3:0], tags[23:0]``                   out  per slot: a frame is ready, and its tag (slot ``c`` in ``tags[6c+5:6c]``)
   ``grant_valid, grant_ctx[4:0]``            in   the engine takes the ready frame of ``grant_ctx``
   ``rd_valid, rd_data[63:0]``                out  capture words of the granted frame in address order, zero when idle
   ``drop``                                   out  pulse: a ready frame was overwritten
   ``reference_search_*, reference_track_*``  out  the block's reference, held in lane 0 and zero in the other lanes
   =========================================  ===  ===============================================================================

The ``shared_*`` inputs of every lane, lane 0 included, are connected to the ``reference_*`` outputs of lane 0. The slot counters of all lanes run in step, so the reference advances on the same clock relative to every lane's context ring.

A command to an idle context starts it as a reload at the next sample, with its point counter preset for the stagger and its first frame marked invalid. A command to a running context is held and taken at its next frame boundary; a later command before that replaces it. The capture write of slot ``c`` is exactly ``11 + c`` clocks after ``in_valid`` is seen at the lane's input.

.. table:: Table 12. Transform engine (``css_xform #(LANES)``)

   ========================================================  =====  ===================================================================
   Port                                                      Dir    Meaning
   ========================================================  =====  ===================================================================
   ``req[CTX-1:0], tags[6*CTX-1:0]``                         in     ready frames of every lane, with tags
   ``grant_valid, grant_ctx[4:0]``                           out    grant (pulse)
   ``rd_valid, rd_data[63:0]``                               in     capture words from the read bus, 128 for each grant
   ``out_valid, out_ctx[4:0], out_tag[5:0], out_bin[7:0]``   out    one bin every two clocks, bins 0 to 255 in order
   ``out_i[15:0], out_q[15:0]``                              out    the bin's value
   ``frame_done``                                            out    pulse with the last bin of a frame
   ========================================================  =====  ===================================================================

.. table:: Table 13. Detector (``css_detector #(LANES)``)

   ==========================================================  =====  ==========================================================
   Port                                                        Dir    Meaning
   ==========================================================  =====  ==========================================================
   ``det_shift[4:0], thresh_factor[7:0], track_window[4:0]``   in     configuration
   ``in_*``                                                    in     the transform engine's ``out_*``
   ``pw_valid, pw_ctx, pw_tag, pw_bin[7:0], pw_power[23:0]``   out    ``pi`` of each bin, to the ionogram
   ``sr_valid, sr_ctx[4:0], sr_count[2:0]``                    out    search result (pulse)
   ``sr_bin[31:0], sr_sum[63:0], sr_floor[15:0]``              out    entry ``e`` in ``sr_bin[8e+7:8e]``, ``sr_sum[16e+15:16e]``
   ``tr_valid, tr_ctx[4:0], tr_offset[7:0]``                   out    track result (pulse), signed bin offset
   ``tr_pm[12:0], tr_p0[12:0], tr_pp[12:0], tr_above``         out    ``p13`` of the bin and its neighbours, above threshold
   ==========================================================  =====  ==========================================================

.. table:: Table 14. Lock and schedule (``css_lock #(LANES)``)

   =========================================================================  =====  =================================================
   Port                                                                       Dir    Meaning
   =========================================================================  =====  =================================================
   ``offset_count[15:0], offset_base[47:0], offset_step[47:0]``               in     configuration
   ``rates[383:0]``                                                           in     ``RATE[r]`` in ``rates[48r+47:48r]``
   ``ratio_search[13:0], ratio_track[13:0], lock_loss_frames[7:0]``           in     configuration
   ``sr_*, tr_*``                                                             in     detector results
   ``cmd_*``                                                                  out    lane commands (one a clock at most)
   ``link_valid[CTX-1:0], link_id[3*CTX-1:0]``                                out    the link of each context
   ``close_valid, close_link[2:0]``                                           out    close a row at once (lost lock)
   ``freed_valid, freed_link[2:0]``                                           in     a closed row has drained
   ``ev_detect, ev_lost, ev_no_link``                                         out    event pulses
   ``st_ctx[4:0], st_word[2:0], st_data[31:0]``                               both   context table word for the host (registered)
   =========================================================================  =====  =================================================

.. table:: Table 15. Ionogram (``css_ionogram #(LANES)``)

   ===================================================  =====  =============================================================
   Port                                                 Dir    Meaning
   ===================================================  =====  =============================================================
   ``row_frames[7:0]``                                  in     frames in a row (0 is taken as 1)
   ``pw_*``                                             in     the detector's power stream
   ``link_valid, link_id``                              in     from the lock unit
   ``close_valid, close_link``, ``freed_*``             both   row close and link release
   ``xrst``                                             in     the crossing's sample half is in reset: credits to 0, a drain restarts
   ``credit``                                           in     pulse: a row FIFO bank is free (section 3.10)
   ``stored``                                           in     pulse: the row FIFO holds the drained row complete
   ``wf_valid, wf_data[32:0], wf_ready``                out    row words to the word FIFO, ``wf_data[32]`` is start of row
   ``ev_skip``                                          out    pulse: a frame was skipped
   ===================================================  =====  =============================================================

The header word holds the link in bits 2:0, the context in bits 7:3 and the frame count in bits 15:8.

10 RTL freeze
=============

The RTL was frozen at commit 5428cda (the lock unit's fix of ``CTX_CORR``), with ``LANES = 3``. Any later change to ``rtl/`` must name the report, review finding or failing test that calls for it. The adder-stage reserve of section 8.4 is met by a constraint. The RTL has since changed for nine faults, each named by the bench run that failed on the frozen RTL and passes on the changed one (runs outside sign-off, ``tests/bench/run.sh``):

- ``css_lane_control`` and ``css_lane``: a context whose ratio changes waits for its stagger slot, timed by one reference for each ratio (section 3.5). Run ``ratio_respace``.
- ``css_lane_control``: stagger slots for up to seven lanes, ``floor(256 * k / max(C, 24))`` (section 3.5). Run ``lanes7_workload``.
- ``css_lane_control`` and ``css_lane``: a dropped frame ends its dwell without a result, and the context repeats its hypothesis in a new dwell (sections 3.8 and 3.9). Run ``dwell_lost_frame``.
- ``css_ionogram``: closed rows drain ahead of the rows of running links (section 3.10). Run ``closed_row_drain``.
- ``css_ionogram`` and ``css_row_fifo``: after a reset of the crossing the credits count only the banks that hold no complete row (section 3.10). Run ``reset_kept_rows``.
- ``css_sample_regs``: the sample copy of ``RUN`` stays 0 from a reset of the crossing until the reload's ``CTRL`` write (section 2.1). Run ``reset_fabric_stop``.
- ``css_ionogram``: a drain cut by a reset of the crossing keeps its row and starts again from the header (section 2.1). Run ``reset_fabric_drain``.
- ``css_ionogram``, ``css_row_fifo`` and ``kilmar_css``: a drain stays in flight until the row FIFO reports the row complete, so a reset of the crossing while the last words cross starts it again (section 3.10). Run ``reset_fabric_row_tail``.
- ``css_ionogram``: complete rows of running links drain in turn, not lowest link first (section 3.10). Run ``row_drain_turns``.

11 Leaky accumulation (ECO revision)
====================================

The ECO revision adds a leaky mode to the ionogram accumulation, selected by ``CTRL.LEAKY``. In this mode each frame takes an eighth off the bin before adding its power, so a row weighs recent frames more and a bin settles instead of growing with the frame count. The base revision tapes out without it and both revisions are delivered. The revision is made from the frozen RTL of section 10 by the patches in ``eco/`` and is added to the routed base layout as an ECO. The adder-stage reserve of section 8.4 was kept for it (review finding R9).

11.1 Bin update
---------------

Each bin update of section 3.10 becomes:

.. code-block:: text

   frames = 0:               row[n] = pi
   frames > 0, LEAKY = 0:    row[n] = row[n] + pi
   frames > 0, LEAKY = 1:    row[n] = row[n] - (row[n] >> 3) + pi       (32 bits)

``row[n]`` is the unsigned 32-bit bin and ``pi`` the 24-bit power of section 3.8, so ``row[n] >> 3`` is ``floor(row[n] / 8)``. For example a bin of 100 with a power of 5 becomes 93 in leaky mode and 105 in plain mode, and a bin of 7 loses nothing to the leak. The first frame of a row finds an old value of 0 and writes ``pi`` in either mode.

With a constant power ``p`` a leaky bin rises toward ``8p`` and settles between ``8p`` and ``8p + 7``. The weight of a frame falls to 7/8 with each later frame, to half after about 5.2 frames.

11.2 Range of a bin
-------------------

Neither mode saturates, and no bin overflows or wraps. Table 16 gives the bound of a bin in each case, with ``P = 2^24 - 1``, the largest power.

.. table:: Table 16. Bound of a bin

   ===============================  ===============================================  ==========================
   Row                              Bound                                            Largest value
   ===============================  ===============================================  ==========================
   Plain mode                       at most 255 frames of at most ``P``: ``255P``    4,278,189,825
   Leaky mode                       ``8P + 7 = 2^27 - 1``, for any number of frames  134,217,727
   Frames of both modes             ``255P``, as in plain mode                       4,278,189,825
   ===============================  ===============================================  ==========================

The leaky bound follows from the recurrence ``b' = f(b) + p`` with ``f(b) = b - floor(b / 8)``. ``f`` never decreases as ``b`` grows, and with ``B = 8P + 7`` it gives ``f(B) = B - P``, so ``b <= B`` leads to ``b' <= B - P + p <= B``. Every row starts from a bin of 0, which is below ``B``. A bin of a row with frames of both modes is bounded as in plain mode, because ``floor(b / 8)`` is never negative, so no update of either mode adds more than ``p``. The largest bin, 4,278,189,825, is below ``2^32 = 4,294,967,296``. The leak never exceeds the old value, so its subtraction never wraps either.

11.3 Control
------------

``LEAKY`` is one flip-flop of the fabric domain, bit 1 of ``CTRL``, with reset value 0. It is written by every ``CTRL`` write, together with ``RUN``, and read back at ``CTRL[1]`` without wait states. The ``CTRL`` write crosses to the sample domain as before, so it takes its 6 to 12 wait states, and a ``CTRL`` write that ends with ERROR changes neither ``RUN`` nor ``LEAKY``. ``LEAKY`` is loaded at the ``clk_fabric`` edge at which ``ahb_hreadyout`` rises to end the write, the edge that also loads the fabric copy of ``RUN``, so a read right behind the write returns the new value.

``LEAKY`` is not carried by the configuration request and is not part of the reload. It reaches the sample domain through its own two-flop synchronizer beside the read-modify-write stage (``u_ionogram.u_leaky_sync``), clocked by the ungated ``clk_sample`` and reset by the sample domain's reset. The synchronizer output follows ``LEAKY`` between one and three ``clk_sample`` periods (7.8 to 23.4 ns) after the loading edge. In simulation, which has no metastability, it changes at the second ``clk_sample`` edge after the loading edge.

11.4 Rows of both modes
-----------------------

The mode is applied to each bin update on its own, as the synchronizer output reads when the write-data flip-flop last takes the bin's sum, one or two clocks before the bin is written. Bins are updated in order, so a change of ``LEAKY`` splits the updates at one point: every update before it is made in the old mode and every update from it on in the new mode. A change while a row accumulates therefore gives a row with frames of both modes, and at most one frame of the row is split at a bin boundary, with its lower bins in the old mode. Each bin of such a row is exactly the result of the rule of section 11.1 applied frame by frame with the mode of each update, and the header does not show the mode. A frame of a link is accumulated in 512 ``clk_sample`` cycles (4 us), and the frames of one track context are at least a frame period apart (512 us at a ratio of 64), so a change made between two frames of a row splits no frame.

A host that needs every row in one mode changes ``LEAKY`` only while ``RUN`` is 0 (a stop discards every partial row, section 2.1), or in the same ``CTRL`` write that sets ``RUN``. The first bin update after ``RUN`` rises follows a whole search dwell and a detection, milliseconds later, long after ``LEAKY`` has arrived.

11.5 Resets
-----------

Table 17 gives what each reset does to the leaky mode.

.. table:: Table 17. Leaky mode at a reset

   ===========================  ==============================================================================================================
   Reset                        Effect
   ===========================  ==============================================================================================================
   ``rst_fabric_n``             Clears ``LEAKY`` to 0. The synchronizer output falls within three ``clk_sample`` periods, no later than the
                                sample copy of ``RUN`` is forced to 0, and the stop discards every row that could still be updated
                                (Table 2), so no row holds updates from before and after the reset. After release ``CTRL[1]`` reads 0 and
                                rows accumulate in plain mode until the host sets ``LEAKY`` again.
   ``rst_sample_n``             Clears the synchronizer to 0 with the rest of the sample domain, rows included. ``LEAKY`` keeps its value and
                                reads back unchanged. The synchronizer output follows it again from the second ``clk_sample`` edge after the
                                sample domain's reset is released, which is long before the reload sets ``RUN`` again, so rows after the
                                reset are accumulated in the mode that ``LEAKY`` holds.
   ===========================  ==============================================================================================================

11.6 Changes to the base revision
---------------------------------

Table 18 gives the changed units. The input logic of only two existing registers changes, the write-data flip-flops ``u_ionogram.sum_q[31:0]`` and the read data flip-flop ``u_host.hrdata_q[1]``. Three flip-flops are added: ``u_host.leaky`` and the two stages of ``u_ionogram.u_leaky_sync``.

.. table:: Table 18. Changes of the ECO revision

   ==================  ===================================================================================================
   Unit                Change
   ==================  ===================================================================================================
   ``css_host``        ``LEAKY`` flip-flop on the clock gate of the ``CTRL`` copy, output ``leaky``, ``CTRL[1]`` in the read
   ``css_ionogram``    input ``leaky``, synchronizer ``u_leaky_sync`` (``css_sync_ff``), leak term in the adder stage
   ``kilmar_css``      net ``leaky`` from the host to the ionogram
   ==================  ===================================================================================================

The leak is taken off in the adder stage itself, ``sum_q <= old_q + pi - (LEAKY ? old_q >> 3 : 0)``, and no pipeline stage is added. Synthesis builds it as one three-input sum, a gate level for the selection and a carry-save level ahead of the adder, so the stage keeps most of the reserve of section 8.4. The ``LEAKY`` flip-flop takes the write data directly, so neither the configuration request nor the reload changes. It hangs on the clock gate of the fabric copy of ``CTRL``, which opens only in reset and for a ``CTRL`` write that the sample copy has taken, so it needs no enable logic of its own.

11.7 Laying the change
----------------------

``flow/leaky.tcl`` lays the all-layer revision on the routed base. Each new cell is placed at the centroid of its own loads, in rounds working back from the registers, and after placement each input of a new cell reads the nearest logically equal copy of its signal through the base's buffers and inverter pairs. In run r21 each cell stood at the centroid of every pin of its nets, so that the read-back cells followed the AHB inputs' buffers at the east edge, up to 690 um from ``u_host.hrdata_q[1]``, with slews up to 1.44 ns. Placed by their loads they stand 16 to 37 um from it.

The routed change is timed as sign-off times it: one mode and corner a session, the kit's via resistance of 20 ohm (the flow's RC settings leave 2 ohm in the database), an extraction engine whose net capacitance lies within 1% of sign-off's, and the capacitance taken 1.12 times at the slow corner and 0.88 times at the fast one, with the constraints read after the parasitics. On run r21's layout this moves the read-back path from the stage's old figure of +0.596 ns to -0.127 ns, where sign-off read -0.110 ns, and memory-input hold at the fast corner to within 10 ps of sign-off, where the old figure was up to 50 ps better. Where a path through the change keeps less than 0.45 ns of setup (the release 1.1 target of +0.40 ns with a reserve), a slew exceeds 0.5 ns, an end misses hold, or an end of a path through the change or into it keeps less than 0.08 ns of hold (the target of +0.030 ns with the reserve of the base's last extracted repair), the stage repairs the new cells alone, sizing first and buffering while the change is still under the margin, pads a standing cell's pin with a delay cell where the end lies there, and routes again, for at most three rounds. It stops with an error if a path through the change misses setup, a slew exceeds its limit or an end misses hold. In run r29 sign-off reads the adder stage's worst path through the change at +0.628 ns and the scan link from the change's synchronizer into ``u_ionogram.old_q[18]`` at +0.139 ns of hold. The hold touch-up list (``eco/hold_touchups.txt``) is empty, since the stage now reads and pads its own hold misses. ``make flow-vs-signoff`` compares the flow's worst slack of every group with sign-off's, for the base and both revisions.

12 Clock power
==============

Of the 165.6 mW of the sustained workload at the typical corner, 39.1 mW are drawn by the clock network and 98.0 mW by the 20,500 flip-flops, in run r17 (the release-1.0 layout of run r15). Most of the flip-flops' power is the internal power of their clock pins, which is drawn in every clock whether the flip-flop loads or not. The figures of this section come from ``scripts/enable_activity.py`` (``make enable-activity``) on the flat netlist, the activity and the instance power of that run. The activity was counted over the power window, from 518,750 ns to 1,030,750 ns (one frame period at a ratio of 64).

12.1 Enable registers
---------------------

Synthesis maps a register with an enable onto a scan flip-flop whose D comes from a hold multiplexer. The usual form is an ``sg13g2_a22oi_1`` with Q and the inverted select on one pair, the new value and the select on the other, followed by an inverter. Counters and some control registers have the multiplexer merged into their next-state logic (for example an ``sg13g2_o21ai_1`` with the inverted Q and a NAND of the new value and the select). A flip-flop is taken as an enable register when a net of D's cone, held at one value, makes D equal to Q for every value of the cone's other inputs. The cone is searched up to four gates deep. Where one such net serves every bit of an RTL register it is taken for all of them, and of several the one that loads least, so a counter is grouped by its enable and not by its carries. The flip-flops that share a select and a unit form a bank. The enable fraction of a bank is the fraction of clocks in which the select is at its loading value, taken from the select's duty in the activity (one minus the duty where the multiplexer loads on a low select).

Synthesis named 12,165 flip-flops as enable registers. The search found the hold multiplexer of 11,636 of them and of 3 plain flip-flops of ``u_ionogram.frame_link_q``, 11,639 in all in 167 banks. The remaining 529 are counters and state registers whose enable is merged with a reset or a load value so that no single net holds them (``u_ionogram.frames_q``, ``u_sample_regs.*_count``, ``u_sample_in.time_smp``, part of each lane's ``u_nco.phase_q`` and others). They are not counted below.

12.2 Clock power of a register
------------------------------

The clock power of a register is the internal power of its clock pin and its share of the leaf buffer that drives it. The clock pin power is the rise and fall energy of the Liberty's clock pin tables in the state with D equal to Q (21.2 fJ with Q low and 21.8 fJ with Q high for ``sg13g2_sdfrbpq_1`` at 50 ps slew), weighted by the duty of Q, times the clock pin's own rate from the activity. It is at most the flip-flop's internal power in the instance power of the run for every flip-flop, and the rest is the power of data changes. The leaf buffer's whole power (internal, switching of the clock net and leakage) is shared equally by the loads of the net it drives. Over all flip-flops the clock pins draw 37.8 mW and the leaf buffers 21.5 mW, 59.4 mW in all. The share of a bank below is its part of these 59.4 mW.

A bank with enable fraction ``a`` behind a new ``sg13g2_slgcp_1`` saves

.. code-block:: text

   saving = (P_pin + P_leaf) * (1 - a) + P_mux - f * (E_clk + a * E_gclk)

with ``P_pin`` and ``P_leaf`` the clock pin power and leaf share of its registers, ``P_mux`` the power of the hold multiplexers that go with the gate, ``f`` the bank's clock rate, ``E_clk`` the gate's clock pin energy (14.9 fJ) and ``E_gclk`` its output's internal energy (14.9 fJ at 50 ps and 20 fF). ``P_mux`` counts the gates of D's cone that only this register uses and that read Q or the select, and the buffers and inverters that only they use (the inverter after an ``sg13g2_a22oi_1`` and the one on Q). The enable's own buffer tree stays and is not counted. The leaf share assumes that the clock tree is built again with the gated registers on leaves of their own.

12.3 Enable registers by unit
-----------------------------

Table 19 gives the enable registers of each unit, the mean enable fraction weighted by bits, their clock power and share, and the banks chosen in section 12.5 with their saving.

.. table:: Table 19. Enable registers by unit, run r17

   ====================  =====  =====  =========  ==========  =========  ==================  ===========
   Unit                  Bits   Banks  Enable on  Clock (mW)  Share (%)  Gated banks (bits)  Saving (mW)
   ====================  =====  =====  =========  ==========  =========  ==================  ===========
   ``g_lane[0].u_lane``  2512   11     0.824      10.66       18.0       3 (448)             1.84
   ``g_lane[1].u_lane``  2496   12     0.823      10.58       17.8       3 (448)             1.85
   ``g_lane[2].u_lane``  2491   11     0.822      10.53       17.7       3 (448)             1.84
   ``u_config_cdc``      148    3      0.000      0.66        1.1        0 (0)               0.00
   ``u_detector``        381    20     0.010      0.16        0.3        0 (0)               0.00
   ``u_host``            53     4      0.000      0.23        0.4        1 (11)              0.04
   ``u_ionogram``        232    19     0.000      0.55        0.9        5 (113)             0.48
   ``u_lock``            2427   39     0.004      9.59        16.2       18 (2155)           8.97
   ``u_row_cdc``         132    1      0.000      0.56        0.9        0 (0)               0.00
   ``u_row_fifo``        93     9      0.000      0.40        0.7        5 (88)              0.38
   ``u_sample_in``       20     18     0.062      0.09        0.1        0 (0)               0.00
   ``u_sample_regs``     559    12     0.000      0.00        0.0        0 (0)               0.00
   ``u_xform``           95     8      0.041      0.32        0.5        2 (36)              0.15
   total                 11639  167    0.532      44.32       74.7       40 (3747)           15.56
   ====================  =====  =====  =========  ==========  =========  ==================  ===========

The enable registers draw 44.3 mW of clock power, three quarters of the 59.4 mW. Each lane's 2,050 registers on the rated rate and the lock unit's context table account for most of it.

12.4 Registers already gated and registers on every clock
---------------------------------------------------------

The RTL clock gates (``css_clock_gate``) already stop the clock of 6,608 flip-flops of ``clk_sample``, of which 1,325 are enable registers. Table 20 gives the gates of ``clk_sample`` with their enable duty in the window.

.. table:: Table 20. RTL clock gates of clk_sample, run r17

   ============================================  ============  ===========
   Gate                                          Flip-flops    Enable duty
   ============================================  ============  ===========
   ``g_lane[L].u_lane.u_cic.u_comb_gate``        1,171 a lane  0.0156
   ``g_lane[L].u_lane.u_capture.u_writer_gate``  104 a lane    0.0234
   ``u_detector.u_det_gate``                     832           0.0945
   ``u_xform.u_dp_gate``                         941           0.4915
   ``u_ionogram.u_clock_gate``                   265           0.0000
   ``u_lock.u_arith_gate``                       186           0.0000
   ``u_sample_regs.u_config_gate``               559           0.0000
   ============================================  ============  ===========

The comb gate opens once in 64 clocks, as the ratio of 64 sets. The enable registers behind these gates are not gated again.

The lanes load their NCO, sine and CIC integrator registers in every clock at the rated 32 MS/s, because the four contexts of a lane take the datapath in turn, one each clock. Their selects (``stage_valid_q[3]`` to ``stage_valid_q[5]`` for the integrators, ``slot_on_q`` for the NCO and the control registers) are high for the whole window. Table 21 gives these banks, 6,142 registers and 26.1 mW of clock power, which a gate cannot save.

.. table:: Table 21. Banks on every clock, run r17

   ===================================================================================  ====================  =======  ===============
   Registers                                                                            Select                Bits     Enable fraction
   ===================================================================================  ====================  =======  ===============
   ``g_lane[*].u_lane.u_cic.integrator1_*_q``                                           ``stage_valid_q[3]``  3 x 480  1.000
   ``g_lane[*].u_lane.u_cic.integrator2_*_q``                                           ``stage_valid_q[4]``  3 x 416  1.000
   ``g_lane[*].u_lane.u_cic.integrator3_*_q``                                           ``stage_valid_q[5]``  3 x 360  1.000
   ``g_lane[*].u_lane.u_nco`` phase, sine and cosine stages                             sine stage valid      634      1.000
   ``g_lane[*].u_lane.u_nco.{frequency_q,rate_q}``, ``u_control`` counters and tags     ``slot_on_q``         3 x 580  1.000
   ===================================================================================  ====================  =======  ===============

12.5 Banks to gate
------------------

A bank is gated when its enable fraction is at most 0.5, it has at least 8 bits, it is not behind an RTL clock gate and the gate saves more than it costs. The ionogram's ``old_q``, ``power_q`` and ``sum_q`` stay on the free-running clock because the leaky change of section 11 reads and replaces them, and ``u_host.hrdata_q`` keeps its multiplexer because that change rewrites the input logic of ``hrdata_q[1]`` (section 11.6), so that the graft meets the same structure in both revisions. The crossings and synchronizers (``css_cdc_*``, ``css_sync_ff``, ``css_reset_sync``) are not gated either. Table 22 gives the 40 banks chosen, grouped by register.

.. table:: Table 22. Banks to gate, run r17

   ================================================================================  =====  =====  ===============  ===========
   Registers                                                                         Banks  Bits   Enable fraction  Saving (mW)
   ================================================================================  =====  =====  ===============  ===========
   ``u_lock.search_*_q``, ``u_lock.u_table.{peaks_q,floor_q,count_q}``               1      1394   0.0000           5.79
   ``g_lane[*].u_lane.u_control.pending_*_q``                                        3      1176   0.0000           4.93
   ``u_lock.u_table.{correction_q,frac_q,miss_q,offset_index_q,rate_q}``             15     622    0.0000           2.59
   ``u_lock.{cmd_f,cmd_r}``, ``u_lock.track_*_q``                                    2      139    0.0000           0.59
   ``g_lane[*].u_lane.{sample_i_q,sample_q_q}``                                      3      96     0.2500           0.32
   ``g_lane[*].u_lane.u_control.tag_q``                                              3      72     0.0001           0.29
   ``u_ionogram.{row_ctx_q,stage0_*_q,frame_*_q,wf_data,drain_bin_q,...}``           5      113    0.0000           0.48
   ``u_row_fifo.{ram_wdata,header,ram_address,fill_address}``                        5      88     0.0000           0.38
   ``u_host.{address_word_q,write_q}``                                               1      11     0.0000           0.04
   ``u_xform.{pair_ctx,pair_tag}``, ``u_xform.u_merge.{grant_ctx,last_lane,...}``    2      36     0.0002           0.15
   total                                                                             40     3747                    15.56
   ================================================================================  =====  =====  ===============  ===========

The lock unit's context table and the lanes' pending commands change only when a search or track result arrives, a few clocks in a frame period, and no such result fell in the window. The input sample registers load one clock in four. The hold multiplexers of the chosen banks add 0.02 mW to the saving because they hardly switch, and the 40 gates cost 0.08 mW.

The estimated saving is 15.6 mW, which brings the workload from 165.6 mW to about 150.0 mW at the typical corner, below the target of 157 mW. The estimate assumes that each gated bank gets leaves of its own and that the activity of the window holds for the sustained workload. Sign-off of release 1.1 (run r21) read 137.4 mW at the workload, 33.8 mW of it in the clock network and 77.6 mW in the sequential cells (run r15: 165.6, 39.1 and 98.0 mW), so the block saves 28.2 mW, more than the estimate. Table 23 takes the saving apart by class of cell from the per-instance power of both sign-off runs (``scripts/power_split.py``, ``make power-split``), with the registers classed by the clock that reaches them in the gated netlist.

.. table:: Table 23. Shares of the saving, runs r17 (release 1.0 layout) and r21 (release 1.1), typical corner

   =================================================  =========  ===========  ===========  ===========  ============
   Cells                                              Count r17  Count r21    r17 (mW)     r21 (mW)     Change (mW)
   =================================================  =========  ===========  ===========  ===========  ============
   Registers behind the 111 gates of synthesis        3,835      3,835        21.14        0.30         -20.84
   Registers behind the RTL gates                     7,231      7,231        5.01         5.05         +0.05
   Registers on the free-running clock                9,434      9,434        71.86        72.20        +0.35
   Clock tree buffers and inverters                   5,466      6,978        39.06        33.45        -5.61
   Clock gates                                        32         143          0.06         0.28         +0.23
   Memories                                           13         13           4.12         4.12         0.00
   Logic, hold, repair and scan cells                 108,400    92,027       24.31        22.03        -2.29
   total                                              303,413    289,582      165.56       137.44       -28.12
   =================================================  =========  ===========  ===========  ===========  ============

Against the estimate of Tables 19 and 22: the gated registers save 20.84 mW, where the estimate gave the chosen banks' clock pins 10.14 mW; sign-off put 5.51 uW on each such register in run r17 (5.50 uW on an idle one such as ``u_lock.search_bin_q[0]``, with no switching power), twice the 2.71 uW a bit that the estimate took from the clock pin's Liberty energy in the hold state at a slew of 0.05 ns. The typical Liberty of ``sg13g2_sdfrbpq_1`` gives the clock pin about 0.021 pJ a clock (rise and fall) and the Q pin, related to the clock with the scan enable low, another 0.021 pJ; both at 128 MHz make 5.4 uW, which matches sign-off's figure, so sign-off charges the Q pin's clock-related energy at every clock even when Q holds, and the estimate counted the clock pin alone. The tree buffers fall by 5.61 mW, close to the 5.58 mW of leaf shares in the estimate. The logic, hold, repair and scan cells fall by 2.29 mW with 16,373 fewer cells (8,888 of them fewer from synthesis), where the estimate counted 0.02 mW for the chosen banks' multiplexers, which hardly switch (all 167 banks' multiplexers drew 3.29 mW in run r17). Nearly all of this share therefore comes from the rest of synthesis's changes and from the repair and hold cells; it has not been split further, since the synthesized cells' names do not carry their unit. Synthesis gates 3,835 registers against the 3,747 bits of the chosen banks (the lock unit 2,253 against 2,155). The clock network of sign-off's own groups (39.12 and 33.76 mW) includes 0.03 mW in run r21 that the table's classes by name put elsewhere.

13 Spare cells
==============

Release 1.2 makes the base ready for a metal-only change. Spare cells are placed in the base after global placement and before the clock trees, with fixed places, and a later change of function can then be made in the metal and via layers alone. The spares are found by their names (``spare_c<i>_<j>_<type>`` in the spread, ``spare_pool_iono_*`` and ``spare_pool_host_*`` in the pools). The outline, pins, macros and power grid are those of release 1.1.

13.1 Cluster
------------

Table 24 gives the cells of a spare cluster. The mix covers the gates that synthesis needs to build any small function from two-input gates, a buffer and an inverter for slew and fanout repair, and a delay cell for hold repair. The strongest cell that a repair may need is the buffer, so it is taken at drive 4, since a spare cannot be resized later.

.. table:: Table 24. Cells of a spare cluster

   ====================  ======  ==========  ====================================
   Cell                  Inputs  Area (um2)  Use
   ====================  ======  ==========  ====================================
   sg13g2_inv_2          1       7.26        inversion, small loads
   sg13g2_buf_4          1       14.52       slew and fanout repair, long wires
   sg13g2_nand2_1        2       7.26        logic
   sg13g2_nor2_1         2       7.26        logic
   sg13g2_xor2_1         2       14.52       parity, adders
   sg13g2_xnor2_1        2       14.52       parity, adders
   sg13g2_a21oi_1        3       9.07        and-or logic, carries
   sg13g2_o21ai_1        3       9.07        or-and logic, carries
   sg13g2_mux2_1         3       18.14       selection
   sg13g2_dlygate4sd3_1  1       16.33       hold repair (the flow's hold cell)
   sg13g2_tielo (3)      -       21.77       input ties, 8 loads each
   sg13g2_sdfrbpq_1      3       63.50       a register, every third cluster
   sg13g2_tiehi          -       7.26        its reset tie
   ====================  ======  ==========  ====================================

A cluster without a flip-flop takes 139.7 um2, one with a flip-flop 210.5 um2, 163.7 um2 on average. The 20 logic inputs of a cluster are tied to its three low ties, within the Liberty fanout limit of 8, and every logic output is left open. A spare flip-flop has its data input on a low tie and its reset on a high tie, takes its clock from the nearest leaf of its domain, and sits in a scan chain, so it is clocked, timed and tested by the scan shift in the base, and a metal-only change never adds a clock sink.

13.2 Grid pitch and flip-flops
------------------------------

Two caps set the grid. Utilization at the start of placement must stay below 58% of the free row area of 3,771,029 um2, which is 2,187,197 um2. The cells of the RTL of section 10 take 2,152,022 um2 (57.07%) by the placement report, which leaves 35,175 um2, and the pools of section 13.3 take 5,197 um2 of it. The power at the workload must stay at most 139 mW, and a spare flip-flop costs about 6.5 uW on a free-running leaf. A grid of pitch p over the rows holds about 3,771,029 / p\ :sup:`2` clusters, fewer where memories stand: 262 at 120 um, which at 163.8 um2 a cluster would take 42,900 um2 (58.34% with the pools), 192 at 140 um (31,500 um2, 58.04%) and 135 at 167 um (22,100 um2, 57.79%). The grid is centred on the rows, which span 1,144.8 by 4,641.8 um, with as many points a line as pitches fit. At 167 um that is 7 by 28 points, whose outer points stand 71 and 66 um from the edges, within half a pitch on both axes as the reach of section 13.5 assumes. A pitch of 167 um and a flip-flop wherever the grid indices give ``(i + j) mod 3 = 0`` meet both caps, and every cluster then lies one pitch from a flip-flop. Grid points that fall on a memory, its halo, the room square, a pool or a pin band move to the nearest free rows within 60 um, or are dropped where another cluster stands within 0.8 of a pitch of those rows. A point of a flip-flop looks for rows as far as a pitch, and is dropped only where another flip-flop stands within a pitch, since only every third point holds one. A pin band runs 30 um deep along a memory's pin edge and round its corners, where the memory's interface cells and pin escapes need the rows: a cluster at the north-west corner of row FIFO bank F0 overflowed the last global route by one track.

13.3 Pools
----------

The spread serves fixes that are not yet known. The leaky change (section 11) is known, and its cells are too many to take from the spread: its synchronizer output alone drives 32 selects, and the nineteenth nearest spread buffer lies 350 um or more from the stage. Two pools therefore stand at the change's two sites, one at the ionogram's read-modify-write stage and one beside ``u_host``. They are sized by type from the all-layer revision's cell list on the release-1.1 base (303 cells, 56 of them buffers and delay cells of its repairs), with the change's gates counted as the metal-only revision's synthesis onto the spare types gives them (277 gates) and the repair cells mapped by type, and a quarter more (Table 25, ``scripts/spare_pools.py``, ``make spare-pools``). The generator reads the metal-only revision's synthesis, so it runs at commit 84226d8 (section 14), and its output ``flow/spare_pools.tcl`` is kept as generated there. The read-back cells and the ``LEAKY`` flip-flop go to the host pool and the rest to the ionogram pool. The host pool's two flip-flops hang on the leaf of the clock gate of the ``CTRL`` copy (``u_host.g_copy_gate[18]``), which clocks ``u_host.leaky`` in the leaky RTL, since that register has no enable of its own and a flip-flop on a free-running leaf would load on every data phase.

.. table:: Table 25. Pools by type

   ====================  =============  ===============  =========  ==========
   Cell                  Ionogram need  Ionogram pool    Host need  Host pool
   ====================  =============  ===============  =========  ==========
   sg13g2_inv_2          35             44               7          9
   sg13g2_buf_4          42             53               8          10
   sg13g2_nand2_1        45             57               8          10
   sg13g2_nor2_1         61             77               14         18
   sg13g2_xor2_1         19             24               0          0
   sg13g2_xnor2_1        19             24               0          0
   sg13g2_a21oi_1        25             32               1          2
   sg13g2_o21ai_1        45             57               0          0
   sg13g2_mux2_1         3              4                0          0
   sg13g2_dlygate4sd3_1  1              2                0          0
   sg13g2_sdfrbpq_1      2              3                1          2
   sg13g2_tielo          -              94               -          11
   sg13g2_tiehi          -              1                -          1
   total                 297            472              39         63
   ====================  =============  ===============  =========  ==========

At global placement the blockage kept at the stage is the room square of section 7.5 widened east by the ionogram pool's area (70.1 by 77.5 um), and the pool is placed in its own part, so the room for the all-layer revision stays whole. ``make check-eco-room`` counts spare sites as occupied.

13.4 Insertion
--------------

The placement stage places the spares after the last global placement on legal sites, fixed. The logic spares and the ties are kept from every later change of size or connection. The spare flip-flops are left free of that, since a kept flip-flop cannot be hung on a leaf by the tree builder, and they join the clock net of their domain before the trees: ``clk_fabric`` in the clusters beside the AHB slave, ``clk_sample`` elsewhere, and the gate's output net in the host pool. The scan stitch takes them into the chains by place. At its end the base flow checks that every spare still has its master and its place.

13.5 Counts and reach
---------------------

Table 26 gives the spares of the base as run r26 placed them (``flow/spares.tcl``, its report ``spares.rpt``). Of the 196 grid points, 156 hold a cluster: 28 moved onto free rows beside a memory or a pin band and 40 were dropped, most of them on the memories of the east column.

.. table:: Table 26. Spare cells of the base, run r26

   ================  =====  ==========  =========================================
   Part              Cells  Area (um2)  Flip-flops
   ================  =====  ==========  =========================================
   Spread            2,150  26,111      61 (59 ``clk_sample``, 2 ``clk_fabric``)
   Ionogram pool     472    4,551       3 ``clk_sample``, ungated
   Host pool         63     646         2 on the ``CTRL`` copy's gate
   total             2,685  31,308      66
   ================  =====  ==========  =========================================

With the spares the cells fill 57.90% of the free rows at the start of placement by the placement report (57.07% without them), and 57.56% by ``make check-floorplan`` (56.73% without them), which counts the synthesized netlist's cells. Sign-off of run r26 reads 139.13 mW at the workload, 0.13 mW over the cap of 139 mW, which stands in ``signoff/pending``.

``make check-spares`` holds every point of every row to a reach from the nearest spare of each type, sampled every site: one pitch plus 20 um for the cluster's own width for the logic spares (187 um, Manhattan), and for the flip-flops, whose lattice reaches one and a half pitches inside the grid and two at the core's edges, 354 um. Within a pitch of a memory the bounds are half a pitch wider (270 and 438 um), since the grid points on the memory were dropped or moved. Run r26 gives at most 169 um to a logic spare (211 um beside a memory) and 320 um to a flip-flop (366 um). The check also holds each spare to its master and place as planned, each logic input to a tie of its own cluster within 8 loads, each logic output open, each flip-flop to its clock, reset, data and scan enable as above and to a chain, and it fails on a layout without one cluster and on one in which a spare drives a net (``make check-spares-fails``).

Equivalence and the four-state check see the spares as unread. The routed netlist is proved against the RTL in two steps, the second on a copy without the spares with each chain joined across its spare flip-flops, and a further proof shows that the netlist with the spares acts as the copy without them, with the spares' states free; it fails on a netlist in which a spare inverter drives ``irq`` (``make equiv-spares-fails``).

14 Metal-only revision
======================

The leaky change of section 11 was also laid as a metal-only revision (``kilmar_css_eco_metal``) on the base of commit 84226d8, which changes no cell of the base: every base cell, filler and tie keeps its master and place, and only the metal and via layers differ. ``flow/eco_metal.tcl`` works on the routed base database with the same patches as the all-layer revision. Its scripts, make rules (``mk/eco_metal.mk``), sign-off configuration and views stay in the tree and run at that commit. The present base, with the RTL changes of section 10 and the spare grid of section 13.2, is laid without it, and neither its build nor continuous integration makes it.

1. The changed logic is synthesized with the spare types alone (no tie cells, the Liberty fanout limit of 8 on every net). The all-layer graft's lists are restated in those types: 275 gates stay as synthesized, and one gate that the graft copies from the resynthesized netlist (an ``sg13g2_nor2b_1`` on the ``LEAKY`` flip-flop's data) is rebuilt from its Liberty function as an inverter and a NOR, 277 gates in all.
2. Each gate takes a free spare of its master, those whose pins touch base cells first, then the rest in rounds, each at the centroid of its connected pins, and swaps that shorten the nets follow. The three registers take spare flip-flops on their own trees: ``u_host.leaky`` the host pool's flip-flop on the ``CTRL`` copy's gate, and the synchronizer's two stages the ionogram pool's ungated ``clk_sample`` flip-flops. Their reset leaves its tie for the nearest net of the right reset tree behind the port buffer. Clock and scan links stay as they are.
3. A taken spare leaves its ties, takes the change's connections and the name of the cell it stands for, and the free spares keep their names and stay kept from change. Every net that gained or lost a pin, the tie nets included, loses its wires and is routed again incrementally; the router cures antenna faults with metal jumpers only.
4. Timing and electrical limits are repaired with free spare buffers and delay cells alone: a spare moves the change's gate nearer its loads, a spare buffer splits a net over 8 loads or cuts a long base wire near its driver, a delay cell pads a hold miss. The stage then checks that no port meets logic without a buffer, no net exceeds 8 loads and no driver's load exceeds 85% of its limit (sign-off reads capacitance about 15% above the flow's extraction at the slow corner).

Table 27 gives the revision as run r25 laid it.

.. table:: Table 27. Metal-only revision, run r25

   ==========================================  ==================================================
   Figure                                      Value
   ==========================================  ==================================================
   Cells added, moved, resized or removed      0 (288 spares renamed after the cells they became)
   Spares taken for the change's gates         277 gates and 3 flip-flops
   Spares taken for repair                     8 buffers
   Front-end layers against the base           equal (``make check-metal-masks``)
   Setup, slow corner (sign-off)               +0.205 ns (partial run)
   Hold, every corner (sign-off)               +0.065 ns at the fast corner (partial run)
   ==========================================  ==================================================

Some read-back gates of the change take spares of the spread up to 596 um from their loads, although the host pool has room. The assignment places each gate at the centroid of all its connected pins, the AHB inputs at the east edge among them, which is the likely cause; it has not been confirmed. ``make check-metal-size`` lists each spare's distance to its loads.
