=========================================
Run r17: release runs of both revisions
=========================================

Run r17 is ``signoff run --release`` on both configurations, in a clone inside the project's tree, so that the lock check compared the locked limits, with the build of runs r15 and r16 copied into it. ``signoff/pending`` is empty, so nothing was open. A release of over 10,000 cells leaves out the kit's extra DRC rules; runs r15 and the first whole run of r16 passed them on the same base layout and on the revision's layout before its one-cell touch-up.

.. code-block:: text

   signoff run signoff/kilmar_css.toml --release                                (commits 83a3795 and 38bbfd6)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1305 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilmar_css: 31 passed; not applicable: frozen, levels, faults

   signoff run signoff/kilmar_css_eco.toml -D base_dir=build/flow --release     (commit 38bbfd6, 28 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 746 s
   PASS  drc          3 of 3 items passed, 1566 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilmar_css_eco: 32 passed; not applicable: levels, faults

The base's release ran first on commit 83a3795 and again on commit 38bbfd6, the commit of the revision's release; the base's sources, scripts and views are the same in both, and both runs gave SIGNOFF PASS with 31 checks (the second in 31 minutes).

The record check held each revision's main figures within 2% of its rows in runs/signoff.csv (run r15 for the base, run r16 for the revision). Release 1.0 is commit 38bbfd6.
