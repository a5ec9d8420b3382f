======================================
Run r05: bench, coverage and mutants
======================================

The sign-off command ran its function checks on the RTL at ``LANES = 3`` (``--only lock,design,bench,mutants,coverage``, six cores).

.. table:: Table 1. Function checks

   ==========  =======  =====================================================
   Check       Result   Figure
   ==========  =======  =====================================================
   lock        pass
   design      pass     14 of 14 items
   bench       pass     12 runs, 44 s together; sample rate 32.0 MS/s
   coverage    pass     98.7% of lines, 98.3% of branches
   mutants     fail     23 of 30 caught (76.7%, bar 85%); control 16 of 20 (80%)
   ==========  =======  =====================================================

The first bench run on the integrated RTL failed in ``links_loss``: eight contexts read the correction of their second track result in ``CTX_CORR``, because the lock unit did not write the correction of the result that loses lock. The RTL was fixed (the unit test had the same misreading and was corrected), and all twelve runs pass.

The runs take 44 s together, over the 40 s that the command aims at; the four model cases take 22 s of it, each near its shortest.

These mutants survive. Their causes were not analysed yet, and each needs a sharper test:

- ``css_xform.sv:72``: the free test of bank pair 0 stuck at 0.
- ``css_detector_top4.sv:29``: an empty entry of the top-four list taken as full.
- ``css_lane_control.sv:99`` and ``:110`` (one of each draw): bit 1 of the command's context number inverted in lane 0.
- ``css_sample_regs.sv:302``: bit 8 of ``FRAMES_DONE`` stuck at 0.
- ``css_lane_nco.sv:45``: bit 31 of a reloaded rate stuck at 1 in lane 1.
- ``css_xform_butterfly.sv:122``: a bit of the saturated butterfly value stuck at 0.
- ``css_cdc_event.sv:89``: the credit toggle under a destination reset.
- ``css_lock_table.sv:172``, ``css_ionogram.sv:195`` and ``css_ionogram.sv:369`` (control draw): a context match inverted, a stage valid stuck at 1, and ``run`` inverted in the release of an empty row.

The survivors stand in signoff/pending until these tests exist.
