===============================================================
Run r28: two row-drain faults mended, both revisions laid again
===============================================================

Run r28 mends two faults of the ionogram's row drain, lays the base again on the repaired RTL and lays the leaky revision on it by its script. One ``make signoff`` in one work tree signed both off, with the flow's threads pinned at 8.

1 RTL
=====

Two bench runs, both outside sign-off's twelve, fail on the RTL of run r27 and pass on the repaired RTL (``tests/bench/run.sh``; bench notes section 2.5):

.. table:: Table 1. Faults and the runs that show them

   ==============================================  ===========================  =====================================================================
   Fault                                           Run                          Failing line on the RTL of run r27
   ==============================================  ===========================  =====================================================================
   A fabric reset while a row's last words cross   ``reset_fabric_row_tail``    row in flight 5 clk_sample cycles before its irq never reaches
   loses the row                                                                ROW_HEADER after the fabric reset (and at 6 and 7 cycles)
   Rows of running links wait behind lower links   ``row_drain_turns``          rows of links 0 to 7: 16 16 0 0 0 0 0 0 of 32 read
   ==============================================  ===========================  =====================================================================

The ionogram ended a drain when the crossing took the row's last word, a few cycles before the row FIFO held the row complete, so a crossing reset in between found no drain to restart while the row FIFO dropped the incomplete row. The row FIFO now reports each complete row back over the credit crossing, and the drain stays in flight until that report. Complete rows of running links were picked lowest link first, so a link that completed a row before every release kept the others waiting for ever; they are now picked round robin from the link after the last one picked, closed rows still first (specification section 3.10). The twenty earlier bench runs pass, on the leaky revision's patched sources too, and so does the ionogram's unit bench, which now answers each row with the row FIFO's report.

2 Layout
========

The repaired RTL stopped the placement stage at once: the first placement pulled 16 of the read-modify-write stage's 176 flip-flops about 600 um north toward the detector, and their mean fell on ionogram bank I0, where no rows cover the room square. The square now sits on the median of the stage's flip-flops. The layout was then taken back to the figures of run r23 where it could be. The changes kept, in the order they went in:

- Hold is repaired to 0.04 ns at flip-flop ends and 0.1 ns at memory inputs, whose clock pins take the difference as hold uncertainty for the repair alone, and an end that meets its margin gets no further cell. With 0.1 ns everywhere, 757 of run r27's 2,231 cells stood on paths that kept the margin without them, and the repair in the shift mode padded 956 ends that met it narrowly.
- Memories lead their interface flip-flops by 0.6 ns, and the gates are measured again after the memories hang, since a memory's wire slowed the nets of the ionogram's small gates in the south tap by 0.15 to 0.19 ns.
- The stage's flip-flops stay within 100 um of the room square through the timed placement, which had drawn a third of the power register to the band north of lane 2's capture memory and left 2,215 usable sites within 80 um of the stage (3,307 needed).
- Within a round of gates or memories a net takes one moved pin, and the taps' subtrees are evened in three rounds.
- The ECO stage's last hold repair on the extracted wires keeps 0.08 ns, since sign-off read the links from the scan-in ports into lane 2's control up to 40 ps below that stage's extraction (+0.0015 ns at a margin of 0.03 ns, +0.021 ns at 0.06 ns), and the port buffers keep their size through the ECO stage's hold repairs: at 0.08 ns the repair had turned the buffers of ``scan_in[12]`` and ``scan_in[18]`` into delay cells, which drove 3 mm of scan link at up to 475 fF and 3.1 ns of slew, and sign-off's electrical check failed.

A power recovery in the ECO stage, which gave setup slack beyond 0.25 ns as the repair reads it back as smaller cells, resized 29 cells and saved no measurable power; one of the buffers that it made smaller then drove 336 fF against its limit of 300 fF, so it was taken out again. The two sign-off starts that failed the electrical check were stopped, and ``make signoff`` was started a third time on the layout with both mends.

Table 2 gives the trials, each judged by ``make check-clocks`` and the flow's reports on the routed base. The skew of ``clk_sample`` changed most from one placement to the next: the trees came out in one of two depths (insertion about 4.2 ns in trials r28a to r28c, 4.6 to 4.9 ns in the others), and in the deeper one the center tap's evening did not settle. Trials r28b and r28c met every skew target, but their placement left the room for the late change short, and every change that kept the room also moved the trees to the deeper kind. Trial r28i, with the ECO stage's hold and port-buffer mends above, is the layout kept: ``make check-clocks`` reads 0.519 ns across ``clk_sample`` (center 0.471, north 0.084, south 0.205 ns), 0.226 ns for ``clk_fabric`` and memory leads of 0.48 to 0.71 ns, and ``make hold-cells`` counts 1,068 delay cells.

.. table:: Table 2. Trials of run r28 (routed base, slow corner)

   =====  ====================================================  ========  =======================  ======  =========  ===========
   Trial  Change                                                Skew      Center / north / south   Hold    Overflow   Room sites
                                                                (ns)      (ns)                     cells   (tracks)
   =====  ====================================================  ========  =======================  ======  =========  ===========
   r28a   hold margins by end kind, square on the median        0.488     0.460 / 0.112 / 0.326    2,082   0          n/r
   r28b   r28a, lead 0.6 ns, gates again after the memories     0.382     0.342 / 0.170 / 0.215    1,899   1          n/r
   r28c   r28b, no padding at ends that meet their margin       0.384     0.343 / 0.168 / 0.218    806     0          2,215
   r28e   r28c, stage held by the square in the placement       0.649     0.485 / 0.080 / 0.238    835     1          5,839
   r28g   r28e, one moved pin a net a round                     0.548     0.409 / 0.079 / 0.228    811     3          n/r
   r28h   r28c, stage gathered after the timed placement        0.592     0.450 / 0.084 / 0.334    854     0          3,079
   r28i   r28g, third evening round (kept)                      0.527     0.470 / 0.084 / 0.214    950     0          5,810
   r28k   r28i, one moved subtree a net in the evening too      0.522     0.522 / 0.079 / 0.186    n/r     n/r        n/r
   r28l   r28c, square on the mean, moved up to 25 rows         0.630     0.630 / 0.116 / 0.173    n/r     n/r        n/r
   r28m   r28c, stage gathered to 100 um after the trees        0.494     0.494 / 0.216 / 0.356    858     0          3,691
   r28n   r28c, stragglers beyond 300 um after the trees        0.533     0.533 / 0.219 / 0.376    815     0          n/r
   =====  ====================================================  ========  =======================  ======  =========  ===========

Trials r28m and r28n also lost setup (+0.33 and +0.35 ns in the flow, against +0.57 ns for r28i) and drove the moved flip-flops' clocks at up to 0.34 ns of slew. Trial r28j, as r28h with the changes of r28i, ended at 0.700 ns. The hold cells of r28b are from ``make hold-cells``, the others are counted in the routed DEF. Sign-off's slack and power checks were run alone (``signoff run --only slack,power``) on two trials: r28c read +0.612 ns of setup, +0.042 ns of hold and 139.15 mW; r28i, before its last hold margin went to 0.08 ns, +0.572 ns, +0.0015 ns and 139.66 mW.

3 Verdicts
==========

``make signoff`` (17:50 to 19:47 UTC, the third start; the first two were stopped as section 2 gives) ended as follows:

.. code-block:: text

   == sign-off verdicts ==
   base: SIGNOFF PASS (kilmar_css: 4 n/a, 30 pass); own checks 17 of 17 passed
   leaky: SIGNOFF PASS (kilmar_css_eco: 3 n/a, 31 pass); own checks 10 of 10 passed

The base's run (excerpt of its log):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 228 s
   PASS  slack        39 of 39 items passed, 248 s
   PASS  lvs          11 of 11 items passed, 984 s
   PASS  power        4 of 4 items passed, 1133 s
   PASS  ir           2 of 2 items passed, 1291 s
   SIGNOFF PASS kilmar_css: 30 passed; not applicable: frozen, levels, faults, record

The leaky revision's run reads setup +0.276 ns, hold +0.017 ns and 139.71 mW at the workload.

Table 3 gives the figures against run r27.

.. table:: Table 3. Figures of runs r27 and r28 (base)

   ===========================================  ======================  ======================
   Figure                                       Run r27                 Run r28
   ===========================================  ======================  ======================
   Setup, slow, func (sign-off)                 +0.412 ns               +0.572 ns
   Hold, fast (sign-off)                        +0.087 ns               +0.049 ns
   Power at the workload (sign-off)             139.15 mW               139.68 mW
   Clock power (sign-off)                       34.3 mW                 35.0 mW
   Static IR drop (sign-off)                    0.40%                   0.41%
   Memory clock lead, slow                      0.455 to 0.635 ns       0.476 to 0.711 ns
   ``clk_sample`` skew, slow                    0.480 ns                0.519 ns
   Tap skew, center / north / south             0.480 / 0.112 / 0.409   0.471 / 0.084 / 0.205
   ``clk_fabric`` skew, slow                    0.192 ns                0.226 ns
   Hold delay cells                             2,231                   1,068
   Global-route overflow                        1 track, 1 edge         0
   Setup at placement, reset recovery           -0.550 ns               +2.23 ns
   Ionogram adder-stage reserve                 3.751 ns                3.886 ns
   Free sites for the late change               4,105                   5,810
   Placed cells                                 141,568                 140,337
   Leaky revision, cells added / moved          312 / 0                 308 / 0
   ===========================================  ======================  ======================

The routed base is ``runs/r28_route.png`` (``make picture``, run r28). ``bash .ci/run`` on a fresh clone of the layout's commit ran to its end without a failure in about 65 minutes, beside the base's sign-off run.

4 Not met or not run
====================

- ``clk_sample`` skew 0.519 ns across the registers and 0.471 ns in the center tap stay over their targets, and worse across the registers than in run r27 (``signoff/pending``). The trials that met them (r28b, r28c) left the room for the late change short and were not kept.
- Power 139.68 mW at the workload stays over the cap of 139 mW, and above run r27's 139.15 mW, mostly in the clock trees (``signoff/pending``). Two attempts were aimed at it, not three.
- The leaky revision misses the setup and hold targets of release 1.1: +0.276 ns at ``u_ionogram.sum_q[27]`` and +0.017 ns on the scan link into ``u_ionogram.old_q[18]`` (``signoff/pending``). Neither was looked into.
- The release runs of ``make signoff-release`` were not made on this layout.
- The ionogram's reference model took its rows lowest link first too; it now takes them in turn, and its test ``test_rows_drain_in_turn`` fails on the earlier model. The generated bench cases do not change.
- The bench run ``reset_fabric_row_tail`` tries each offset at one phase between the two clocks, and ``row_drain_turns`` checks 2 to 6 rows a link, not the exact order (bench notes section 2.5).
- The cause of the 1 ns later ``clk_fabric`` tree of every trial of run r28 was not found.
