=====================================================
Run r14: leaky-ionogram ECO on the run-r13 base
=====================================================

Run r14 lays the leaky-ionogram revision (specification section 11) onto the routed database of run r13, the base that tapes out, with the scripted stage ``flow/leaky.tcl`` as run r12 describes it, and signs it off with ``signoff/kilmar_css_eco.toml``. The base database is byte for byte that of the clean-checkout run r13. The method is unchanged from run r12 but for one fix: a new flip-flop whose data's centroid lies more than 40 um from the nearest leaf of its clock with room now stands beside that leaf. In the first try ``u_host.leaky`` stood 350 um from its gated leaf, and sign-off failed ``clocks`` on it:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 919 s
         fail slew/func/typ_1p20V_25C: 404.05 ps (at most 150), u_host.leaky$_DFF_PP0_/CLK; 1 of 20503 pins over

It now hangs on the copy gate's leaf 7.6 um away, and the synchronizer's stages on an ungated ``clk_sample`` leaf 13 and 28 um away (7 and 8 loads).

1 Cells and checks
==================

Table 1 gives what the stage changed (``make check-leaky-size``, and sign-off's ``frozen`` figures).

.. table:: Table 1. Cells of the ECO (run r14)

   ===================================  ======
   Figure                               Count
   ===================================  ======
   Grafted pieces and copied gate       244
   New scan flip-flops                  3
   Repair and hold buffers              127
   Added in all (limit 400)             374
   Moved, resized, removed              0
   Nets routed again                    871
   ===================================  ======

The project's own checks of the revision passed, and each failed on its bad input: cells changed 374 of 400; supply wiring on Metal5 and TopMetal1 and the 13 macros as in the base; the ECO netlist proved equal to the patched RTL (23 s and 4 s); 32 chains shifted, longest 947; no unknown output after reset; the LEF of the revision 8 of 8.

2 Sign-off
==========

``make signoff-eco`` ran the whole configuration twice, and both times the kernel ended the sign-off command for memory after about 26 minutes, while other sign-off runs were in their DRC. Every check that had reported by then had passed, among them slack, clocks, frozen, equiv, gatesim, mutants, routing, electrical, crossings, coverage, bench and rebuilt. The rest ran as ``--only`` runs, each into its own folder (Table 2), so no single run holds every check, and the record check was not run.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  crossings    10 of 10 items passed, 294 s
   PASS  slack        39 of 39 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 353 s
   PASS  clocks       16 of 16 items passed, 574 s
   PASS  frozen       6 of 6 items passed, 749 s
   PASS  gatesim      24 of 24 items passed, 907 s
   PASS  mutants      2 of 2 items passed, 1042 s
   PASS  routing      6 of 6 items passed, 1300 s
   /bin/bash: line 6: 16916 Killed  signoff run signoff/kilmar_css_eco.toml ... --record

.. table:: Table 2. Sign-off checks run apart on the revision

   ======================================  ====================================================
   ``--only`` run                          Result
   ======================================  ====================================================
   slack, clocks, frozen, electrical       all passed (39, 16, 6 and 19 items)
   lvs, rtl, power, ir                     all passed (11, 7, 4 and 2 items)
   size, bench, placement, goals           all passed (goals: outline and sample rate)
   drc                                     passed (3 items), 0 violations
   ======================================  ====================================================

Table 3 gives the revision's sign-off figures against the base's.

.. table:: Table 3. Sign-off figures, base (run r13) and revision (run r14)

   ================================  ==============  ==============
   Figure                            Run r13         Run r14
   ================================  ==============  ==============
   Setup slack, func, slow           +0.345 ns       +0.345 ns
   Setup slack, shift, slow          +3.043 ns       +3.039 ns
   Hold slack, both modes, fast      +0.012 ns       +0.012 ns
   Clock latency, skew (slow)        4.39, 0.76 ns   4.39, 0.76 ns
   Port skew                         0.33 ns         0.33 ns
   Clock slew at registers (typ)     61 ps           63 ps
   Power (workload, typical)         165.0 mW        165.0 mW
   Static IR drop                    0.40%           0.40%
   Cells added, moved, resized       -               374, 0, 0
   Frozen against the base           -               ports, pins, pin order, outline,
                                                     clock tree but the 3 new sinks
   ================================  ==============  ==============

The adder stage, which now carries the leak, is not among the worst paths of ``clk_sample``; the revision's constraints drop the base's 4.8 ns bound on it (``eco/leaky_constraints.patch``), whose reserve the leak takes.

3 What was not met or not checked
=================================

No single sign-off run of the revision holds every check. The ECO's hold repair reads early edges with crosstalk, unlike the base's, and its own report reads two ends at -0.042 ns that sign-off, without crosstalk, passes at +0.012 ns. The synchronizer's resets join a reset-tree net about 430 um away. The kit's stricter antenna deck was not run on the revision's GDS.
