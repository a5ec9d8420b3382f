==============================================================
Run r22: release 1.1, one make signoff from a fresh clone
==============================================================

Run r22 is one uninterrupted ``make signoff`` on a fresh clone of commit 7f1c282, with an empty build folder, an empty home folder and the flow's threads pinned at 8, followed by ``signoff run --release`` on both configurations in the same build. The clone lay inside the project's tree, so the lock check compared the locked files. Commit 7f1c282 holds the design, constraint, flow and view files of release 1.1 as run r21 signed them off (commit 7eda4a6); since then only documents, the run-r21 records, ``scripts/power_split.py`` with its make targets, and one change of the clock check (``scripts/check_clocks.tcl``, registers behind an evening pad counted with their tap) have been added. Run r21 had signed off the base on one commit and the leaky revision, after a mend of its ECO stage, in the same clone on another; this run signs off both from one clone in one call.

1 Times and verdicts
====================

.. table:: Table 1. Times of run r22 (UTC, 15-core machine)

   ===================================================  ===========  ==========
   Step                                                 Start        Duration
   ===================================================  ===========  ==========
   Base: synthesis to GDS and views                     03:02        4 min
   Base: sign-off run (DRC 54 min of it)                03:06        53 min
   Base: own checks                                     03:59        21 min
   Leaky: patched RTL, synthesis, ECO, GDS and views    04:21        1 min
   Leaky: sign-off run (DRC 50 min of it)               04:22        50 min
   Leaky: own checks                                    05:12        2 min
   ``make signoff`` in all                              03:02        2 h 12 min
   Base release run                                     05:14        22 min
   Leaky release run                                    05:36        25 min
   ===================================================  ===========  ==========

``make signoff`` ended with these lines and exit status 0 (excerpt of its log):

.. code-block:: text

   signoff run signoff/kilmar_css.toml --record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        39 of 39 items passed, 336 s
   PASS  power        4 of 4 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 3226 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilmar_css: 30 passed; not applicable: frozen, levels, faults, record

   signoff run signoff/kilmar_css_eco.toml -D base_dir=build/flow --out build/leaky/signoff --record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        39 of 39 items passed, 264 s
   PASS  frozen       6 of 6 items passed, 521 s
   PASS  power        4 of 4 items passed, 1270 s
   PASS  drc          3 of 3 items passed, 3015 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilmar_css_eco: 31 passed; not applicable: levels, faults, record

   == sign-off verdicts ==
   base: SIGNOFF PASS (kilmar_css: 4 n/a, 30 pass); own checks 15 of 15 passed
   leaky: SIGNOFF PASS (kilmar_css_eco: 3 n/a, 31 pass); own checks 10 of 10 passed

Both record runs were whole runs, the kit's extra DRC rules included. The base's own checks are the routing, floorplan (with its outline, gcell and pin cases), clock, adder-stage, equivalence, scan shift, four-state, room, hold-cell and views checks, and the revision's its size and frozen checks, equivalence, scan shift and four-state check, each with its failing case. The release runs on the same build then gave:

.. code-block:: text

   signoff run signoff/kilmar_css.toml --release --out build/release_base
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1266 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilmar_css: 31 passed; not applicable: frozen, levels, faults

   signoff run signoff/kilmar_css_eco.toml -D base_dir=build/flow --release --out build/release_eco
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 542 s
   PASS  drc          3 of 3 items passed, 1283 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilmar_css_eco: 32 passed; not applicable: levels, faults

``signoff/pending`` holds the project's two rows of the ``clk_sample`` skew targets (``flow:clk_sample_skew``, ``flow:clk_sample_tap_skew``) and none of sign-off's, so nothing was open. The record runs wrote runs/signoff.csv equal to the committed file, and the release runs held each revision's main figures within 2% of its rows.

2 Same layouts as run r21
=========================

The flow and the ECO stage came out byte for byte as in run r21: the routed base DEF (``6_eco.def``) and the revision's DEF (``7_leaky.def``) have the same SHA-256 as run r21's, and the base's per-instance power table of sign-off is the same file. Every figure of run r21 (``r21_release11.rst``, Table 2) therefore stands for this run: power 137.4 mW at the workload (33.8 mW in the clock network), setup +0.625 ns, hold +0.081 ns, the leaky revision's setup +0.222 ns, hold +0.087 ns and 137.5 mW, 303 cells added by the ECO. ``make check-clocks`` now lists three ``clk_sample`` taps (center 10,460 registers, 0.623 ns; north 5,784, 0.146 ns; south 3,310, 0.196 ns) and ``clk_fabric`` (946, 0.209 ns); in run r21 it had listed 186 center-tap registers as a tap of their own. The base GDS differs from run r21's only in the date stamps of its library and structure headers (compared record by record: the library header and 280 structure headers differ, nothing else); sign-off's LVS and DRC passed on it.

3 What was not run or not met
=============================

- The two ``clk_sample`` skew targets stay missed, as in run r21 (0.622 ns across the registers and in the center tap against 0.45 and 0.35 ns; best 0.441 ns in run r20), and stand in ``signoff/pending``.
- The stricter copy of the kit's antenna deck was not run again; its run on run r21's GDS (0 markers on both) stands for the same layouts.
