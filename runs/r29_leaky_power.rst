======================================================================
Run r29: the leaky revision's margins, and shallower clock trees tried
======================================================================

Run r29 lays the leaky revision again on the base of run r28 with a routed repair that aims at the release 1.1 targets, tries shallower clock trees for the power cap of release 1.2, and signs both revisions off in one ``make signoff`` in one work tree, with the flow's threads pinned at 8. The base layout is that of run r28: no trial below met the cap without breaking another figure, so none was kept.

1 Leaky revision
================

The routed repair of the late change (specification section 11.7) stopped once the paths through the change kept +0.2 ns, and padded only ends that missed hold. Sign-off then read the adder stage at +0.276 ns (``u_ionogram.sum_q[27]``, from the change's synchronizer ``u_ionogram.u_leaky_sync.stage2_q`` through the select logic) and the scan link from the synchronizer's first stage into ``u_ionogram.old_q[18]`` at +0.017 ns at the fast corner, where the flow had read +0.203 ns and +0.020 ns. The repair now works until the paths through the change keep +0.45 ns and the ends of paths through the change or into it keep +0.08 ns of hold, buffers as well as sizes while the change is under its setup margin, and may take three rounds. Its log:

.. code-block:: text

   routed repair 1: worst path through the change -0.604 ns, worst slew 0.603 ns, 0 ends miss hold, 1 ends of the change under the hold margin
   routed repair 2: worst path through the change 0.437 ns, worst slew 0.447 ns, 0 ends miss hold, 0 ends of the change under the hold margin
   routed repair 3: worst path through the change 0.537 ns, worst slew 0.447 ns, 0 ends miss hold, 0 ends of the change under the hold margin

Sign-off's slack check alone (``signoff run signoff/kilmar_css_eco.toml --only slack,electrical``) read +0.628 ns at ``u_ionogram.sum_q[27]``, +0.139 ns of hold on the scan link into ``u_ionogram.old_q[18]``, and the revision's worst setup and hold on the base's own paths: +0.544 ns at ``u_host.hrdata_q[1]`` from ``ahb_haddr[7]`` and +0.049 ns at ``g_lane[0].u_lane.u_cic.prev_sum_q_q[65]``. ``make check-leaky-size`` counts 310 cells added, none moved. The revision's timing models in ``views/eco`` were written again; its LEF and constraints did not change.

2 Power
=======

The base of run r28 draws 139.68 mW at the workload, 34.7 mW of it in the clock trees. The tree builder puts a buffer at least every 151 um (``CTS-0916``: less would only make the tree deep), so the taps' trees stand 17 to 24 levels deep and the ``clk_fabric`` tap's 28, where eight sinks a leaf would need five or six; about 1,070 of the trees' 2,550 inner buffers drive a single load. The third attempt at the cap built the trees with a buffer at most every 300 or 225 um, which takes them to a half or three quarters of that depth and 1.2 or 1.0 ns off the insertion delay. Table 1 gives the trials, each judged by ``make check-clocks`` on the routed base; power, setup and hold are sign-off's own checks run alone (``signoff run --only power,slack,electrical``) on trials r29a, r29f and r29j.

.. table:: Table 1. Trials of run r29 (routed base, slow corner)

   =====  =========================================================  ======  =======================  ======  =========  ========
   Trial  Change                                                     Skew    Center / north / south   Fabric  Overflow   Power
                                                                     (ns)    (ns)                     (ns)    (tracks)   (mW)
   =====  =========================================================  ======  =======================  ======  =========  ========
   r28    run r28, kept                                              0.519   0.471 / 0.084 / 0.205    0.226   0          139.68
   r29a   a tree buffer at most every 300 um                         0.731   0.553 / 0.234 / 0.318    0.469   0          136.56
   r29b   r29a, taps trimmed on their lines twice                    0.695   0.654 / 0.132 / 0.334    0.467   1          n/r
   r29c   every 225 um, taps trimmed twice                           n/r     n/r                      n/r     1          n/r
   r29d   r29b, a line move takes the nearest point                  n/r     n/r                      n/r     2          n/r
   r29e   r29a, a line move takes the nearest point                  0.644   0.527 / 0.172 / 0.334    0.515   0          n/r
   r29f   every 225 um, a line move takes the nearest point          0.473   0.458 / 0.093 / 0.405    0.227   0          137.64
   r29g   r29e, subtrees evened till a round moves none (6 at most)  0.700   0.476 / 0.169 / 0.292    0.411   0          n/r
   r29h   r29f, subtrees evened until a round moves none             n/r     n/r                      n/r     1          n/r
   r29i   r29f, subtrees moved up to 120 um, their wire counted      0.415   0.344 / 0.147 / 0.397    0.111   0          n/r
   r29j   r29i, north and south trees every 150 um                   0.360   0.317 / 0.124 / 0.229    0.210   1          138.57
   r29k   r29i, south tree every 150 um                              n/r     n/r                      n/r     1          n/r
   r29l   r29k, first route of the stage without timing weights      n/r     n/r                      n/r     2          n/r
   =====  =========================================================  ======  =======================  ======  =========  ========

Trials r29b and r29j were measured with the route stage's overflow check waived for the trial alone; r29c, r29d, r29h, r29k and r29l stopped at it. The overflows of r29b to r29d and r29k lay on one gcell edge at the north-west corner of row FIFO bank F0 (x 727 um, y 1519 um), where the bank's pin face, its top edge at y 1521.2 um, cuts the gcell row from 1519.2 to 1526.4 um and the wires that leave the face westward turn round the bank; that of r29j, and of r29j's configuration in the attempts below, on edges west of it at the same height (x 662 to 727 um, y 1512 um), in the lock table's and sample registers' logic; the location of r29h's was not read. On r29j's configuration neither rerouting the nets through the edge (three times, up to 588 nets with those of the cells round it), nor moving the cells out of a box round it, nor a first route of 100 rounds (the router stopped after 25 with the track over) removed the last track. That the cut gcell row is the cause was not shown: run r28 and trials r29a, r29e, r29f and r29i routed the same corner without overflow.

What the trials showed:

- Shallower trees save 2.0 to 3.1 mW (trials r29a, r29f) and keep setup and hold: r29a read +0.439 ns and +0.048 ns, r29f +0.507 ns and +0.041 ns, r29j +0.608 ns and +0.062 ns, with 882, 749 and 761 hold delay cells against run r28's 1,068 and the room for the late change kept (5,805, 5,763 and 5,749 usable sites for 3,307).
- The taps are evened by moving them along their delay lines, whose pads stand 0.10 to 0.26 ns apart on shallow trees. A move had to land within half the window (0.04 ns) of the target or up to one pad step short of it, and otherwise did not happen: a gate branch of the center band (``clk_sample_gate_center_111``) stayed 0.50 ns early and the center tap 0.08 ns, while the north tap's move came out 0.12 ns later than its pads foretold. Taking the nearest point of the line when nothing lies within the window (r29e, r29f) evened the taps.
- Within a tap, a late subtree can only move onto an earlier net of the tree, and on shallow trees none lay within the 60 um reach: in trial r29f the south tap's ``clknet_6_2_0`` (315 registers, 0.146 ns late) and its own subtrees found no net, and the south tap ended at 0.405 ns. A reach of 120 um with the wire counted evened the center tap (r29i) but not the south's subtree. Building the south and north trees at 150 um as before, and the rest at 225 um, met every skew target (r29j).
- More evening rounds did not settle: the center tap moved 22 subtrees in each of rounds 4 to 6 (r29h).

Trial r29j met the power cap, every skew target, setup and hold, but its global route kept one track over outside the macro channels, and the flow's route stage stops on that; with only the south tree at 150 um (r29k) the track moved to F0's corner inside a channel. So the base of run r28 was kept. The flow changes of the trials are not on the main line; this record holds what they were.

3 Verdicts
==========

``make signoff`` (22:44 to 00:41 UTC) ended as follows:

.. code-block:: text

   == sign-off verdicts ==
   base: SIGNOFF PASS (kilmar_css: 4 n/a, 30 pass); own checks 17 of 17 passed
   leaky: SIGNOFF PASS (kilmar_css_eco: 3 n/a, 31 pass); own checks 10 of 10 passed

The leaky revision's run (excerpt of its log):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 210 s
   PASS  slack        39 of 39 items passed, 222 s
   PASS  lvs          11 of 11 items passed, 1043 s
   PASS  power        4 of 4 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1212 s
   PASS  drc          3 of 3 items passed, 2767 s
   SIGNOFF PASS kilmar_css_eco: 31 passed; not applicable: levels, faults, record

``make signoff-release`` on the same build then ran ``signoff run --release`` on both configurations (01:07 to 01:47 UTC):

.. code-block:: text

   == release verdicts ==
   base release: SIGNOFF PASS (kilmar_css: 3 n/a, 31 pass)
   leaky release: SIGNOFF PASS (kilmar_css_eco: 2 n/a, 32 pass)

The release bars judge sign-off's own checks; the misses of ``signoff/pending`` stand beside them. The base's run gives the figures of run r28 again (setup +0.572 ns, hold +0.049 ns, 139.68 mW). Table 2 gives the leaky revision's figures against run r28. The run rewrote ``runs/signoff.csv`` with the figures of both revisions.

.. table:: Table 2. Figures of the leaky revision, runs r28 and r29

   ===========================================  ======================  ======================
   Figure                                       Run r28                 Run r29
   ===========================================  ======================  ======================
   Setup, slow, func (sign-off)                 +0.276 ns               +0.544 ns
   Adder stage through the change (sign-off)    +0.276 ns               +0.628 ns
   Hold, fast (sign-off)                        +0.017 ns               +0.049 ns
   Scan link into ``old_q[18]``, hold, fast     +0.017 ns               +0.139 ns
   Power at the workload (sign-off)             139.71 mW               139.71 mW
   Cells added / moved                          308 / 0                 310 / 0
   ===========================================  ======================  ======================

``bash .ci/run`` on a fresh clone of commit 1e82844 (the leaky stage and its views) ran to its end without a failure in 23 minutes, beside the sign-off run. The later commits change documents, the run record and ``signoff/pending``, whose ``flow:route_*`` rows, the only ones that the flow reads, did not change.

4 Not met or not run
====================

- The power cap of release 1.2 stays missed at 139.68 mW (``signoff/pending``), with its third attempt above; the best figures, 136.56 and 138.57 mW, came with a skew or an overflow that the kept layout does not have.
- ``clk_sample`` skew 0.519 ns across the registers and 0.471 ns in the center tap stay over their targets (``signoff/pending``), as in run r28.
- The flow's route stage counts an overflow outside the macro channels against the same limit of zero as one inside them, and the trial that met every other target stopped on such a track.
