====================================================
Run r15: base sign-off from a clean checkout
====================================================

Run r15 is ``make signoff`` on a fresh clone of commit 2dd4bc2 with an empty build folder, threads pinned as the flow sets them. It rebuilt every stage from the committed files, built the hand-off views, ran ``signoff run signoff/kilmar_css.toml --record`` and every own check, in 82 minutes on eight cores (55 of them in DRC). The sign-off command gave SIGNOFF PASS. One own check failed: ``check-route`` stopped on a missing congestion report, because the router writes that report only where the global route overflows and this run's had none. Commit c4c9994 makes the route and placement stages leave a report that says so; on a second clone of that commit the place and route stages ran again, the routed DEF came out byte for byte the same, and ``check-route`` passed on it (15 checks, 0 tracks of global-route overflow). runs/signoff.csv is the run's record, and r15_route.png shows its layout.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        39 of 39 items passed, 364 s
   PASS  gatesim      24 of 24 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  lvs          11 of 11 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 3294 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilmar_css: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check reads N/A in a clone outside the project's tree, where the locked limits cannot be compared; ``signoff lock`` passes in the work tree.

1 Changes since run r13
=======================

- Floorplan: every macro's west edge on a line of the global router's 7.2 um gcell grid, the gap at the east edge closed like the east margin (specification sections 7.1 and 7.4). The first and the last global route end with no overflow, and ``signoff/pending`` is empty.
- Clock trees: each memory hangs 0.5 ns ahead of its own interface flip-flops, not of its band's mean (section 7.2). On the first trial of the new floorplan the detector memories led their flip-flops by only 0.07 ns.
- Placement: the room square for the late change is set again at the read-modify-write stage after the timed placement, which had pushed the stage 80 um east of it (section 7.5). On the first trial only 2,905 usable sites lay within 80 um of the stage.
- Route and placement stages leave a congestion report when nothing overflows (after this run, above).

2 Figures
=========

Table 1 compares the run's sign-off figures with run r13. Several moved by more than the record check's 2%, for the reasons given.

.. table:: Table 1. Sign-off figures, runs r13 and r15

   ================================  ==============  ==============  ==========================================================
   Figure                            Run r13         Run r15         Why it moved
   ================================  ==============  ==============  ==========================================================
   Setup slack, func, slow           +0.345 ns       +0.508 ns       worst path now a memory read; lane 2's CIC comb, r13's
                                                                     worst, met with more to spare
   Setup slack, shift, slow          +3.043 ns       +3.255 ns
   Hold slack, both modes, fast      +0.012 ns       +0.034 ns       the same ``scan_in`` to first-flop path (section 3)
   Hold delay cells                  1,273           1,604           deeper trees, more derate on memory inputs (spec. 7.3)
   Placed cells                      150,299         152,301         331 more hold cells, repair
   Utilization                       72.5%           72.7%
   Static IR drop                    0.40%           0.39%
   Clock latency, skew (slow)        4.39, 0.76 ns   4.64, 0.69 ns   deeper tap trees (section 7.2)
   Port skew                         0.33 ns         0.45 ns         as above
   Power (workload, typical)         165.0 mW        165.6 mW
   Wire length, vias                 7.37 m, 1.04 M  7.52 m, 1.06 M  macros 4.8 and 5.8 um west, square moved
   Global-route overflow             3 tracks        0
   DRC, LVS                          0, matched      0, matched
   Lines, branches covered           98.7%, 98.4%    98.7%, 98.4%
   Mutants, control mutants          26/30, 17/20    26/30, 17/20
   Bench runs                        47 s            45 s
   ================================  ==============  ==============  ==========================================================

Table 2 gives the project's own checks of the same layout.

.. table:: Table 2. Own checks of run r15

   ======================================  ====================================================
   Check                                   Result
   ======================================  ====================================================
   Routed layout (``check-route``)         failed in the run on the missing report; passed on
                                           the same layout after commit c4c9994: 15 passed,
                                           0 router violations, 0 tracks of overflow
   Floorplan and scan targets              13 passed; west edges on gcell lines; 32 chains of
                                           630 to 946 flip-flops
   Clock trees (``check-clocks``)          clk_sample skew 0.72 ns slow, 0.24 ns fast;
                                           memory leads 0.35 to 0.63 ns slow
   Adder stage (``check-adder-stage``)     4.135 ns, 3 ns needed
   Room (``check-eco-room``)               4,205 sites (3,307 needed), leaves and chains
                                           with room at both places
   Hold cells (``hold-cells``)             1,604 cells, worst +0.023 ns in both modes
   Views (``check-views``)                 8 of 8: outline, pins, order, obstructions
   Equivalence                             proved (18 s and 2 s), scan held off
   Scan shift, four-state check            32 of 32 chains; no unknown output after reset
   ======================================  ====================================================

Each check's failing case also ran and failed as it must. The kit's antenna deck with the diode credit taken out, as the machine's notes give it, ran apart on the GDS of the same layout from a work tree in 29 minutes and marked nothing.

3 Worst paths
=============

r15_paths.rst holds the excerpts that ``scripts/path_excerpts.py`` cut from the run's reports. Table 3 says what limits each group's worst path and what would be tried next.

.. table:: Table 3. Worst path of each group (setup slow, hold fast, func)

   =======================  ======  ================================================================================================  ========================================
   Group                    Slack   What limits it                                                                                    Next
   =======================  ======  ================================================================================================  ========================================
   Memory read, setup       +0.508  the detector memory's access time into its read-data flip-flops                                  a longer lead for the detector memories
   clk_sample, setup        +0.697  lane 1's CIC comb adder, from the stage register                                                  a faster adder map for the comb stage
   clk_fabric, setup        +3.077  address decode into the configuration request word                                                none needed
   Input to register, hold  +0.034  ``scan_in[4]`` at 0 ns minimum delay into its chain's first flip-flop                            the chain's first flop on an early leaf
   Memory write, hold       +0.044  a row FIFO memory's address hold time against its lead                                            a longer lead costs read setup
   clk_sample, hold         +0.085  hold margin met with delay cells                                                                  none needed
   Adder stage (4.8 ns)     +1.055  the bound kept for the late change                                                                the leaky revision drops the bound
   =======================  ======  ================================================================================================  ========================================

4 What was not met or not checked
=================================

``check-route`` failed in the run itself and passed only on the same layout after the fix. The center tap's skew grew to 0.53 ns, with the detector's gated branch 0.2 ns early, and the south tap still ends about 0.26 ns after the others (specification section 7.2). Hold at sign-off has 34 ps to spare, at a ``scan_in`` port. The record check compared nothing in this run, since the run wrote the record.
