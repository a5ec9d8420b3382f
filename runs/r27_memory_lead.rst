===========================================================
Run r27: every memory inside its clock lead, both revisions
===========================================================

Run r27 lays the base again on the RTL of run r26 with one change to the clock balance stage, and lays the leaky revision on it by its script. In run r26 the detector's two memories and ionogram bank I1 stayed on leaf nets of their tap trees, with leads of 0.022, 0.031 and 0.206 ns against the window of 0.30 to 0.80 ns, so ``make check-clocks`` failed, and the detector memories' data inputs needed five delay cells on ``u_detector.word[32]`` that cost the word path its setup margin. One ``make signoff`` in one work tree with an empty build folder built both layouts and signed both off, with the flow's threads pinned at 8.

1 Cause and change
==================

The tap trees near those memories are chains of single buffers whose levels stand about 0.13 ns apart. The nets due for a lead of 0.5 ns lay 190 to 250 um from the clock pins, beyond the reach of 200 um that the balance stage allowed a memory, and the next nets within reach came 0.05 to 0.3 ns off the target, outside the stage's window of 0.08 ns. The stage listed the three as "no net serves" and left them. The balance stage's report of run r27's flow before the change:

.. code-block:: text

   macro  u_ionogram.g_bank[1].u_row_ram.u_macro               off +0.314 ns  no net serves
   macro  u_detector.g_pair[0].u_avg_ram.u_macro               off +0.506 ns  no net serves
   macro  u_detector.g_pair[1].u_avg_ram.u_macro               off +0.504 ns  no net serves

A memory may now hang on a tree net up to 300 um from its clock pin, its wire beyond the present way counted at the branch rate of 0.16 ps a um, and within a window of 0.2 ns of its lead, since the check's window is 0.30 to 0.80 ns. A second round measures each memory on its new wire and moves it again where it is still off. The same report after the change:

.. code-block:: text

   macro  u_ionogram.g_bank[1].u_row_ram.u_macro               off +0.314 ns  due +0.051 ns
   macro  u_detector.g_pair[0].u_avg_ram.u_macro               off +0.506 ns  due -0.035 ns
   macro  u_detector.g_pair[1].u_avg_ram.u_macro               off +0.504 ns  due -0.036 ns
   ...
   macro  u_ionogram.g_bank[1].u_row_ram.u_macro               off +0.042 ns  stays
   macro  u_detector.g_pair[0].u_avg_ram.u_macro               off +0.009 ns  stays
   macro  u_detector.g_pair[1].u_avg_ram.u_macro               off +0.007 ns  stays

2 Verdicts
==========

``make signoff`` (06:20 to 09:19 UTC) ended as follows:

.. code-block:: text

   == sign-off verdicts ==
   base: SIGNOFF PASS (kilmar_css: 4 n/a, 30 pass); own checks 17 of 17 passed
   leaky: SIGNOFF PASS (kilmar_css_eco: 3 n/a, 31 pass); own checks 10 of 10 passed

The base's run (excerpt of its log):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 684 s
   PASS  lvs          11 of 11 items passed, 1991 s
   PASS  mutants      2 of 2 items passed, 2109 s
   PASS  power        4 of 4 items passed, 2500 s
   PASS  ir           2 of 2 items passed, 2724 s
   PASS  drc          3 of 3 items passed, 4543 s
   SIGNOFF PASS kilmar_css: 30 passed; not applicable: frozen, levels, faults, record

The leaky revision's run (excerpt), and its size check:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 374 s
   PASS  frozen       6 of 6 items passed, 796 s
   PASS  lvs          11 of 11 items passed, 1545 s
   PASS  drc          3 of 3 items passed, 3818 s
   SIGNOFF PASS kilmar_css_eco: 31 passed; not applicable: levels, faults, record
   PASS leaky_size: 312 added, 0 moved, 0 resized, 312 of 400; 0 removed

It reads setup +0.412 ns, hold +0.057 ns and 139.18 mW at the workload. The two halves ran one after the other (base 06:20 to 08:13, leaky revision 08:13 to 09:19 UTC).

``make check-clocks`` on the routed base, slow corner:

.. code-block:: text

   macro                                      clock         A_CLK  flops flop mean    lead lead in
   g_lane[0].u_lane.u_cap_ram.u_macro         clk_sample    4.270    109     4.853   0.583   0.562
   g_lane[1].u_lane.u_cap_ram.u_macro         clk_sample    4.304    109     4.837   0.533   0.481
   g_lane[2].u_lane.u_cap_ram.u_macro         clk_sample    3.997    109     4.632   0.635   0.681
   u_detector.g_pair[0].u_avg_ram.u_macro     clk_sample    4.250    139     4.767   0.518   0.517
   u_detector.g_pair[1].u_avg_ram.u_macro     clk_sample    4.250    139     4.766   0.516   0.517
   u_ionogram.g_bank[0].u_row_ram.u_macro     clk_sample    4.220    109     4.688   0.468   0.520
   u_ionogram.g_bank[1].u_row_ram.u_macro     clk_sample    4.228    109     4.684   0.456   0.508
   u_row_fifo.g_bank[0].u_fifo_ram.u_macro    clk_fabric    2.493     74     3.033   0.540   0.618
   u_row_fifo.g_bank[1].u_fifo_ram.u_macro    clk_fabric    2.487     74     3.093   0.607   0.622
   u_xform.g_bank[0].u_bank_ram.u_macro       clk_sample    4.307     74     4.762   0.455   0.454
   u_xform.g_bank[1].u_bank_ram.u_macro       clk_sample    4.310     74     4.765   0.455   0.454
   u_xform.g_bank[2].u_bank_ram.u_macro       clk_sample    4.213     74     4.784   0.571   0.574
   u_xform.g_bank[3].u_bank_ram.u_macro       clk_sample    4.217     74     4.779   0.561   0.565
   check_clocks: 16 passed, 0 failed

3 Figures
=========

With the detector's memories clocked ahead of their word registers, the delay cells on ``u_detector.word[32]`` are gone and the functional setup slack at the slow corner is +0.412 ns at sign-off, which meets the release-1.1 target of +0.40 ns. The flow's own timing of the routed base as sign-off times it (``make flow-slack``) read +0.4015 ns on ``u_xform.bank_wdata[120]``. Table 1 gives the figures against run r26.

.. table:: Table 1. Figures of runs r26 and r27 (base)

   ===========================================  ======================  ======================
   Figure                                       Run r26                 Run r27
   ===========================================  ======================  ======================
   Setup, slow, func (sign-off)                 +0.091 ns               +0.412 ns
   Hold, fast (sign-off)                        +0.081 ns               +0.087 ns
   Power at the workload (sign-off)             139.13 mW               139.15 mW
   Static IR drop (sign-off)                    0.40%                   0.40%
   Memory clock lead, slow                      0.022 to 0.51 ns        0.455 to 0.635 ns
   ``clk_sample`` skew, slow                    0.475 ns                0.480 ns
   Tap skew, center / north / south             0.475 / 0.097 / 0.393   0.480 / 0.112 / 0.409
   ``clk_fabric`` skew, slow                    0.175 ns                0.192 ns
   Hold delay cells                             2,356                   2,231
   Global-route overflow                        2 tracks, 2 edges       1 track, 1 edge
   Ionogram adder-stage reserve                 3.694 ns                3.751 ns
   Free sites for the late change               4,117                   4,105
   Placed cells                                 141,715                 141,568
   Leaky revision, cells added / moved          292 / 0                 312 / 0
   Leaky revision, setup / hold (sign-off)      n/r                     +0.412 / +0.057 ns
   ===========================================  ======================  ======================

Synthesis, placement and the spare cells give the figures of run r26 (103,277 cells, 57.56% by ``make check-floorplan``, 156 clusters and 2,685 spare cells). The routed base is ``runs/r27_route.png`` (``make picture``, run r27).

The release runs of ``make signoff-release`` were then made one after the other on the same build, each as ``signoff run ... --release`` into its own folder under ``build/release``, beside continuous integration on a fresh clone:

.. code-block:: text

   SIGNOFF PASS kilmar_css: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS kilmar_css_eco: 32 passed; not applicable: levels, faults

``bash .ci/run`` on a fresh clone of the commit with the layout's views ran to its end without a failure in about 44 minutes, beside the base's sign-off run. A later clone, with bench run ``ratio_mixed`` and its row in the bench notes, stopped in ``make leaky-eco``, because the leaky revision's bench patch took the row above it as context. The patch's hunk was moved to the new row, ``make leaky-gds`` then redid nothing, and a fresh clone of that commit ran ``bash .ci/run`` to its end without a failure in about 45 minutes.

4 Not met or not run
====================

- The global route leaves one track over the adjusted capacity on one gcell edge at the south-west corner of the detector's memory ``u_detector.g_pair[1]`` (360 to 367 um, 2,981 to 2,988 um). The router reports free tracks there, and detailed routing ends without a violation (``signoff/pending``).
- ``clk_sample`` skew 0.480 ns (center tap) and 0.409 ns in the south tap, power 139.15 mW against 139 mW and 2,231 hold delay cells stay over their targets (``signoff/pending``).
- The reset recovery of 4 registers still misses at the placement stage (-0.550 ns with ideal clocks) and is met after the trees (``signoff/pending``).
- The first start of ``make signoff`` was stopped after its first group, since the committed views were still those of run r26 and its ``rebuilt`` check failed. The views were written again by ``make views-update`` and ``make views-eco-update`` and committed, and the run was started again.
