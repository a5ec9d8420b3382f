=====================================================================
Run r23 to r25: release 1.2, spare cells and the metal-only revision
=====================================================================

Runs r23 to r25 are the first layouts of release 1.2 (specification sections 11.7, 13 and 14) on the main line, built in one work tree from the design, constraint and flow files of commit 7e7b433 (later commits change only documents, records and ``signoff/pending``) with the flow's threads pinned at 8: run r23 is the base with its spare cells, run r24 the all-layer leaky revision laid on it, and run r25 the metal-only revision on the same base. The base had one whole recorded sign-off run with its own checks (``make signoff-base``). The metal-only revision's whole run was started beside it and stopped at 11:31 by a watchdog when the machine's free memory fell below 5 GB, so it had partial runs only, as had the all-layer revision. One ``make signoff`` of the three configurations on a fresh clone and ``make signoff-release`` were not run.

1 Verdicts
==========

The base's whole run (``make signoff-base``, 11:12 to 12:19 UTC; DRC took 65 minutes of it, beside the continuous-integration run of the same commit) ended as follows (excerpt of its log):

.. code-block:: text

   signoff run signoff/kilmar_css.toml --record
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  antenna      1 of 1 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  macros       11 of 11 items passed, 306 s
   PASS  crossings    9 of 9 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  parasitics   3 of 3 items passed, 571 s
   PASS  electrical   19 of 19 items passed, 572 s
   PASS  slack        39 of 39 items passed, 580 s
   PASS  corners      12 of 12 items passed, 581 s
   PASS  exceptions   3 of 3 items passed, 1226 s
   PASS  constrained  19 of 19 items passed, 1229 s
   PASS  clocks       16 of 16 items passed, 1229 s
   PASS  sdc          21 of 21 items passed, 1234 s
   PASS  gatesim      24 of 24 items passed, 1486 s
   PASS  routing      6 of 6 items passed, 1610 s
   PASS  mutants      2 of 2 items passed, 1828 s
   PASS  rtl          7 of 7 items passed, 1852 s
   PASS  power        4 of 4 items passed, 1931 s
   PASS  lvs          11 of 11 items passed, 2004 s
   PASS  ir           2 of 2 items passed, 2132 s
   PASS  drc          3 of 3 items passed, 3900 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilmar_css: 30 passed; not applicable: frozen, levels, faults, record
   figures: power_mw=139.06 setup_slack_ns=0.58165 hold_slack_ns=0.065486 synth_cells=1.0214e+05

The target then runs the base's 17 own checks; that pass was still running when this record was written (it had passed the routing, floorplan and clock checks). Each of them also ran on its own on this build, or in the continuous-integration run of commit 7e7b433 on a fresh clone (32 minutes, passed), whose layouts are byte for byte those of this build by their cell counts and check figures, and passed: routing, floorplan and its failing cases, clocks, adder stage and its failing case, equivalence (three proofs, spares unread) and its failing cases, scan shift through 32 chains, four-state check, room and its failing case, hold cells, views and their failing case, and the spare check and its failing cases. ``make check-clocks-fails`` had not yet run on this build.

Partial sign-off runs on the same build (``--only frozen,slack,electrical,structure``):

.. code-block:: text

   kilmar_css_eco_metal: structure 7 of 7, frozen 7 of 7, electrical 19 of 19, slack 39 of 39 passed
                         setup +0.205 ns, hold +0.065 ns
   kilmar_css_eco:       structure 7 of 7, frozen 6 of 6, electrical 19 of 19, slack 39 of 39 passed
                         setup +0.498 ns, hold +0.066 ns

r23_spares.png shows the routed base of run r23 with every spare cell marked in green (``make spare-picture``, signal wires left out): the clusters on their 120 um grid, thinned beside the memories of the east column, the ionogram pool beside the room square near the south end and the host pool at the east edge of the center band.

2 Against release 1.1
=====================

Table 1 sets the figures of these runs against run r21 and the targets of release 1.2.

.. table:: Table 1. Release 1.2 against run r21

   =================================================  ===================  ======================  ==================================
   Figure                                             Run r21              Runs r23 to r25         Release 1.2 target
   =================================================  ===================  ======================  ==================================
   Base sign-off                                      SIGNOFF PASS         SIGNOFF PASS            SIGNOFF PASS with the spares
   Setup slack, func, slow (sign-off)                 +0.625 ns            +0.582 ns               at least +0.40 ns
   Hold slack, every corner, both modes (sign-off)    +0.081 ns            +0.065 ns               at least +0.030 ns
   Power at the workload, typical (sign-off)          137.4 mW             139.06 mW (missed)      at most 139 mW
   Hold delay cells (``make hold-cells``)             1,573                1,793 (missed)          at most 1,604
   ``clk_sample`` skew across registers, slow         0.622 ns             0.483 ns                no worse than run r21
   Utilization at the start of placement              56.6%                57.94% with spares      below 58%, spares counted
   Room at the stage (``make check-eco-room``)        4,033 sites, 61 um   4,308 sites, 64.8 um    as section 7.5, spares occupied
   Spare reach (``make check-spares``)                none                 logic 130 um, flops     within the bounds of
                                                                           240 um (beside a        specification section 13.5
                                                                           memory 169 and 305)
   All-layer revision, cells                          303 added            310 added, 0 moved      at most 400 added or moved
   All-layer revision, sign-off                       SIGNOFF PASS         partial run passed      SIGNOFF PASS
   Metal-only revision, cells                         none                 0 added, moved or       0 added, moved or resized
                                                                           resized (288 renamed)
   Metal-only revision, equivalence and masks         none                 proved; masks equal     proved; mask check empty
   Metal-only revision, sign-off                      none                 partial run passed,     SIGNOFF PASS
                                                                           whole run stopped
   =================================================  ===================  ======================  ==================================

3 Flow against sign-off
=======================

r23_flow_vs_signoff.rst (written by ``make flow-vs-signoff`` with the leaky and metal-only revisions' partial sign-off runs in place of their whole runs) sets the flow's worst slack of every path group, each layout timed one mode and corner a session as sign-off times it, against sign-off. Of its 78 rows, 76 agree within 50 ps: every row of the base (within 34 ps) and of the all-layer revision (within 35 ps). The metal-only revision's ``clk_sample`` setup at the slow corner reads +0.429 ns in the flow and +0.507 ns at sign-off in both modes (78 ps apart), no cause has been found, and the check fails on those two rows. The hold touch-up list of the all-layer revision is empty (specification section 11.7).

4 What went wrong on the way
============================

- The first partial sign-off of the spare base failed the electrical check on three pins: ``ahb_hwdata[0]`` and ``rst_fabric_n`` had lost their input buffers (the placement's setup repair took them into its rebuffering), ``scan_in[15]`` met its chain's new first flip-flop with no buffer (the balance stage's scan reorder drops the port buffer), and ``u_detector.pw_power[5]``, the last flip-flop of chain 7, drove 323.5 fF (limit 300) to a port buffer that stood beside the ``scan_out[7]`` pin 1,660 um away. The ECO stage now gives every port that meets logic a buffer again, and an output's buffer stands beside the net's driver. Its first version of the input buffers put a new net on the port, and the first whole base run then failed sign-off's structure check (two nets of the port's name, one undriven, for ``rst_fabric_n`` and six ``scan_in`` ports); an input now keeps its net and its loads move behind the buffer. That whole run and the revision's whole run beside it were stopped.
- The leaky revision's whole run of that attempt failed the rebuilt check: its committed views had been written before the GDS that its sign-off target builds, and the target wrote them again with other contents; the cause was not found. For the runs of this record every view was written after every GDS, and the sign-off targets rebuilt nothing.
- Three whole sign-off runs and the flow's routed timing of three layouts, started side by side, took the machine's 47 GB and were lost. The base's whole run was started again alone, with the metal-only revision's beside it under a watchdog that stops it below 5 GB of free memory.
- The spare pools were first sized by mapping each of the leaky revision's cells onto spare types by a table; the metal-only revision's synthesis onto the spare types needs another mix (45 OAI, 19 XOR and 3 MUX2 where the table gave 19, 4 and 0). The pools are now sized from that synthesis for the change's gates and from the table for its repair cells (specification section 13.3).

5 Not met, not run, weak
========================

- Release 1.2 is not signed off. One ``make signoff`` of the three configurations on a fresh clone, the whole sign-off runs of both revisions on this base and ``make signoff-release`` were not run.
- Power at the workload, 139.06 mW against at most 139 mW, and the hold delay cells, 1,793 against at most 1,604, miss their release-1.2 targets and stand in ``signoff/pending`` (``flow:power_workload``, ``flow:hold_cells``). No attempt has yet been aimed at either. The spare cells draw 0.57 mW, and the other 1.05 mW of the rise has not been taken apart; the hold repair of the balance stage adds most of the new hold cells, at data ends in the center band.
- The ``clk_sample`` skew targets of release 1.1 stay missed (0.483 ns across registers and in the center tap against 0.45 and 0.35 ns); the release-1.2 bar of no worse than run r21 (0.622 ns) is met.
- Sign-off's frozen figures for the metal-only revision count its 288 renamed spares as 288 cells added and 288 removed; its base-layer check, which compares masters and places, passed, and ``make check-metal-size`` finds no cell added, moved or resized.
- Some spares that the metal-only revision takes stand far from their loads: read-back gates up to 596 um although the host pool has room, and a repair buffer 1,005 um. The bench's runs on its netlist (sign-off's gatesim, the cover of review case H1) have not run.
- ``make check-spare-pools`` fails on this build by design of its input: the pools are sized from the leaky revision on the release-1.1 base (303 cells), and the revision on the spare base adds 310. Regenerated, the pools would change the base and thus the list again.
- ``flow/leaky.tcl`` clears every cell's keep mark at its end, the spares' included, so the all-layer revision's database no longer keeps its free spares from change.
- The stricter antenna deck was not run on these layouts.
