=============================================================
Run r26: the RTL changes since the freeze, both layouts again
=============================================================

Run r26 lays the base again on the RTL of specification section 10, which changes the lane control, the ionogram, the row FIFO and the sample registers for seven faults found at the ports, and lays the leaky revision on it by its script. The output ports gain a slew limit and pin buffers, and the scan guard takes every synchronizer's first stage. One ``make signoff`` in one work tree with an empty build folder ran both configurations from the files of the layout commits of this record, with the flow's threads pinned at 8 (later commits change documents, records and ``signoff/pending``). The metal-only revision is not laid on this base (specification section 14).

1 Verdicts
==========

``make signoff`` (01:59 to 04:25 UTC) ended as follows:

.. code-block:: text

   == sign-off verdicts ==
   base: SIGNOFF PASS (kilmar_css: 4 n/a, 30 pass); own checks 16 of 17 passed (failed: check-clocks)
   leaky: no verdict written

The base's run (excerpt of its log):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed, 3284 s
   PASS  power        4 of 4 items passed, 3689 s
   PASS  ir           2 of 2 items passed, 4014 s
   SIGNOFF PASS kilmar_css: 30 passed; not applicable: frozen, levels, faults, record

It reads setup +0.091 ns and hold +0.081 ns, 139.13 mW at the workload (34.3 mW in clocks), static IR drop 0.40% (4.8 mV), no DRC violation. ``make check-clocks`` fails:

.. code-block:: text

   FAIL lead u_detector.g_pair[0].u_avg_ram.u_macro: 0.022 ns over 139 flops (window 0.30 to 0.80 ns)
   FAIL lead u_detector.g_pair[1].u_avg_ram.u_macro: 0.031 ns over 139 flops (window 0.30 to 0.80 ns)
   FAIL lead u_ionogram.g_bank[1].u_row_ram.u_macro: 0.206 ns over 109 flops (window 0.30 to 0.80 ns)

The leaky revision's run beside the base's was ended by the kernel's out-of-memory killer (the two runs, their rule-check and routing processes held about 48 GB), as were two starts of ``make signoff-eco`` beside the base's rule checks, one of them paused for them. Its own checks passed 10 of 10 each time. A fourth start of ``make signoff-eco`` (``-j 8``, from 03:35 UTC) had passed 29 groups when this record was written, mutants among them, with DRC running:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1100 s
   PASS  slack        39 of 39 items passed, 541 s
   PASS  lvs          11 of 11 items passed, 2015 s
   PASS  power        4 of 4 items passed, 2724 s
   PASS  ir           2 of 2 items passed, 3173 s
   PASS  mutants      2 of 2 items passed

So the leaky revision has no whole sign-off run on this layout, and ``make signoff-release`` was not run.

2 RTL and bench
===============

Each fault has a bench run outside sign-off that fails on the RTL of commit 84226d8 and passes on the changed RTL (``tests/bench/run.sh``, ``make bench``; bench notes section 7). The twelve runs of sign-off pass too. ``ratio_clamp`` had required context 11 to keep its point count across a change of ratio, which the new stagger rule replaces, so it now requires the context's next frame to end on its slot, and it checks that the second pair of the transform takes a frame that ends while the first is busy.

.. table:: Table 1. Faults and the runs that show them

   =============================================  ========================  ===========================================
   Fault                                          Run                       Failing line on commit 84226d8
   =============================================  ========================  ===========================================
   Frames drop after a change of ratio            ``ratio_respace``         3 frames dropped in 3 frame periods
   A context whose dwell lost a frame waits       ``dwell_lost_frame``      context 10 kept offset index 10
   ``LANES = 7``: stagger slots shared            ``lanes7_workload``       ``FRAME_DROP_COUNT`` reads 11
   A closed row waits behind lower links          ``closed_row_drain``      no row of link 7 in 7 frame periods
   Rows lost after a sample reset kept rows       ``reset_kept_rows``       2 of 12 linked frames in no row
   The scanner runs on after a fabric reset       ``reset_fabric_stop``     hypotheses back to ``o = k``
   A fabric reset during a drain loses the row    ``reset_fabric_drain``    the row never reaches ``ROW_HEADER``
   =============================================  ========================  ===========================================

Sign-off's functional checks on the changed RTL (``--only lock,design,bench,mutants,coverage``): 26 of 30 mutants and 18 of 20 in control logic caught, 98.7% of lines and 98.3% of branches covered. One survivor is new, the pair-free test of the transform, which no run at one ratio reaches now that frames end ten or eleven output periods apart (bench notes, Table 7).

The bench with the latency probes (``tests/bench/run.sh -l`` on ``workload``, ``detect_track``, ``links_loss``, ``ratio_change``, ``closed_row_drain`` and ``reset_kept_rows``) gave the figures of specification section 3.9:

.. code-block:: text

   workload          LATENCY result: 14 frames, 2758 to 3017 clk_sample cycles
   links_loss        LATENCY header in ROW_HEADER, row FIFO empty: 6 rows, 4049 to 28959 clk_sample cycles
   closed_row_drain  LATENCY result: 99 frames, 2758 to 3017 clk_sample cycles
   closed_row_drain  LATENCY last bin to the ionogram: 250 frames, 2754 to 2754 clk_sample cycles
   closed_row_drain  LATENCY last bin at the ionogram to its write: 29 frames, 5 to 5 clk_sample cycles
   reset_kept_rows   LATENCY header in ROW_HEADER, row FIFO empty: 4 rows, 4046 to 66811 clk_sample cycles

The header figures above 4,049 cycles are rows that waited for a bank while ``ROW_HEADER`` showed none, which the probe counts too, so the specification gives 4,046 to 4,049 cycles for a row that finds a free bank.

The stagger references, first held in every lane, cost 216 flip-flops and about 10,600 um2 more than one copy for the block; they are held once, in lane 0. Synthesis then gives 103,290 cells and 3,121,658 um2 (commit 84226d8: 102,150 cells, 3,105,113 um2).

3 Layout
========

The changed RTL put the cells at the start of placement at 2,152,022 um2, 57.07% of the free rows, and the spare grid of 120 um then brought them to 58.72% against the cap of below 58% (specification section 13.2). The grid was derived again from the cap: trials at 160, 165 and 163 um failed ``make check-spares`` by 1 to 8 um on its reach bounds at the core's edges and beside memories, each for a cause in the grid's geometry that the next trial removed, and the kept grid is 167 um, centred on the rows, with the drop rule of section 13.2 tightened. The placed layout holds 156 clusters and both pools, 57.90% with the spares.

Five findings of the layout trials were put into the flow:

- The last global route overflowed by one track at the north-west corner of row FIFO bank F0. A spare cluster stood in front of that pin edge, so clusters keep out of a 30 um band along every memory's pin edge. The edge stayed over by one track once the grid changed, with a second edge at the west end of the channel between the detector's memories. The router reports free tracks on both, detailed routing ends without a violation, and the overflow stands in ``signoff/pending``.
- The detector's two memories came 0.6 ns late for their lead after the taps moved along their lines, since no tree net within 60 um came early enough, and their read paths read -0.07 ns at sign-off's timing. A memory's clock pin may now be wired straight to a tree net up to 200 um away, and both found one due within 0.03 ns of the lead at the balance stage's estimate. On the routed layout their lead came out 0.022 and 0.031 ns, and that of ionogram bank I1 0.206 ns (section 1).
- The ECO stage repaired setup on placement estimates, which read lane 2's oscillator path 0.35 ns better than extraction (+0.18 ns at sign-off's timing). Setup is now repaired on the extracted wires.
- After that repair an input port register read 13 ps short of hold at the fast corner, so the stage repairs hold once more on the extracted wires, with a margin of 0.03 ns.
- The leaky revision's graft found none of the four gates of the ``LEAKY`` flip-flop's write enable in the new base, whose repairs had rebuilt them, so it takes the input net of a buffer or inverter among its choices, the latter through a new inverter.

The flow's own timing of the last layouts as sign-off times it (``make flow-slack``), against the base's sign-off run:

.. code-block:: text

   base   func slow  setup clk_sample  +0.0718 ns  u_detector.word[60]   (sign-off +0.091 ns)
   base   func fast  hold  clk_sample  +0.0787 ns  u_sample_in.port_q_q[6] (sign-off +0.081 ns)
   leaky  func slow  setup clk_sample  +0.0718 ns  u_detector.word[60]
   leaky  func fast  hold  clk_sample  +0.0608 ns  u_ionogram.u_leaky_sync.stage1_q

Table 2 gives the figures against run r23.

.. table:: Table 2. Figures of runs r23 and r26

   ===========================================  ======================  ======================
   Figure                                       Run r23                 Run r26
   ===========================================  ======================  ======================
   Cells synthesized                            102,150                 103,277
   Utilization at start of placement            57.64% (check)          57.56% (check)
   Spare cells, flip-flops                      4,242, 97               2,685, 66
   Setup, slow, func (sign-off)                 +0.582 ns               +0.091 ns
   Hold, fast (sign-off)                        +0.065 ns               +0.081 ns
   Power at the workload (sign-off)             139.06 mW               139.13 mW
   Static IR drop (sign-off)                    n/r                     0.40%
   ``clk_sample`` skew, slow                    0.483 ns                0.475 ns
   Tap skew, center / north / south             0.483 / 0.149 / 0.246   0.475 / 0.097 / 0.393
   Hold delay cells                             1,793                   2,356
   Global-route overflow                        0                       2 tracks (listed)
   Leaky revision, cells added / moved          310 / 0                 292 / 0
   ===========================================  ======================  ======================

The routed base is ``runs/r26_route.png`` (``make picture``) and its spare cells ``runs/r26_spares.png`` (``make spare-picture``), both of run r26.

4 Not met or not run
====================

- ``make check-clocks`` fails on the memory clock lead of the detector's two memories (0.022 and 0.031 ns) and of ionogram bank I1 (0.206 ns), against 0.30 to 0.80 ns, so the base's half of ``make signoff`` fails on its own checks although the sign-off command passes. The same cause, a memory clocked after its interface flip-flops at the fast corner, put five delay cells on ``u_detector.word[32]`` ahead of its fanout and left the functional setup margin at +0.091 ns (target +0.40 ns). Both stand in ``signoff/pending``.
- The global route leaves one track over the adjusted capacity on two gcell edges at macro corners (``signoff/pending``).
- ``clk_sample`` skew 0.475 ns (center tap) and 0.393 ns in the south tap, power 139.13 mW and the hold delay cells stay over their targets (``signoff/pending``).
- The reset recovery of 4 registers misses at the placement stage (-0.550 ns with ideal clocks), which ``make check-place`` in continuous integration first flagged; it is met after the trees and listed.
- Continuous integration on fresh clones: the first run failed ``make check-place`` on that miss, the second (48 minutes, beside the leaky revision's sign-off run) ``make equiv-spares-fails``, whose failing case had left two drivers on ``irq`` once the port's pin buffer was written with ``.X(irq)`` first on its line. After the mend of that case the rest of the sequence was run on the second clone. Every step passed: ``equiv-spares-fails``, ``scan-shift`` and ``scan-shift-fails``, ``xcheck`` and ``xcheck-fails``, ``check-spares`` and ``check-spares-fails``, ``leaky-eco``, ``check-leaky-size`` and ``check-leaky-frozen`` with their failing cases, and ``signoff-verdict-fails``. No whole run of ``.ci/run`` on the final commit was made.
- The leaky revision has no whole sign-off run on this layout (section 1).
- The whole sign-off runs of both halves side by side ran the machine out of memory: the kernel ended the leaky revision's run three times, twice beside the base's run and once while it waited for the base's rule checks. The base's run was not touched.
- Spare-grid trials at 160, 165 and 163 um, the first layout with the output port buffers named after the port, and the first leaky layout with a cell and a net of one name, were not kept; section 3 gives what each changed.
- The integration notes' clock insertion table (Table 3) is of run r21's views and was not measured again.

