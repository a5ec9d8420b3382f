====================================================
Run r13: base sign-off from a clean checkout
====================================================

Run r13 is ``make signoff`` on a fresh clone of commit c58a3b8 with an empty build folder, threads pinned as the flow sets them. It rebuilt every stage from the committed files, built the hand-off views, ran ``signoff run signoff/kilmar_css.toml --record`` and every own check, in 105 minutes on eight cores (68 of them in DRC), and ended with exit 0. The routed DEF was byte for byte the one of a trial run of the same inputs in another work tree. runs/signoff.csv is the run's record, and r13_route.png shows its layout.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        39 of 39 items passed, 562 s
   PASS  gatesim      24 of 24 items passed, 1273 s
   PASS  lvs          11 of 11 items passed, 1716 s
   PASS  mutants      2 of 2 items passed, 1732 s
   PASS  ir           2 of 2 items passed, 2257 s
   PASS  drc          3 of 3 items passed, 4102 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilmar_css: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check reads N/A in a clone outside the project's tree, where the locked limits cannot be compared; ``signoff lock`` passes in the work tree.

1 Changes since run r11
=======================

- Global route: one-cut stacks from the rails to TopMetal1, a last incremental route over any overflow, the overflow read from the last route's own markers, and a stop on any overflow that ``signoff/pending`` does not list (specification section 7.4).
- Hold: the repair reads early edges without crosstalk, as sign-off does, and after the trees every scan chain takes its flip-flops in the trees' depth-first order (section 7.3).
- Room for the late change: a 6,000 um2 square kept free at the ionogram's read-modify-write stage until the fillers go in (section 7.5).

2 Figures
=========

Table 1 compares the run's sign-off figures with run r11. Several moved by more than the record check's 2%, for the reasons given.

.. table:: Table 1. Sign-off figures, runs r11 and r13

   ================================  ==============  ==============  ==========================================================
   Figure                            Run r11         Run r13         Why it moved
   ================================  ==============  ==============  ==========================================================
   Setup slack, func, slow           +0.703 ns       +0.345 ns       fewer repair passes on crosstalk-free hold, and the room
                                                                     square pushed lane 2's CIC logic apart (worst path there)
   Setup slack, shift, slow          +3.350 ns       +3.043 ns       as above
   Hold slack, both modes, fast      +0.078 ns       +0.012 ns       hold is repaired to the margin only where it is needed; the
                                                                     worst end is a ``scan_in`` port (section 3)
   Hold delay cells                  5,636           1,273           section 7.3 of the specification
   Placed cells                      154,482         150,299         4,363 fewer hold cells
   Utilization                       73.4%           72.5%           as above
   Static IR drop                    0.14%           0.40%           one-cut stacks from the rails to TopMetal1
   Clock latency, skew (slow)        4.38, 0.62 ns   4.39, 0.76 ns   the south tap ends 0.36 ns late (section 7.2)
   Port skew                         0.26 ns         0.33 ns         as above
   Power (workload, typical)         165.5 mW        165.0 mW
   Wire length, vias                 7.33 m, 1.06 M  7.37 m, 1.04 M
   DRC, LVS                          0, matched      0, matched
   Lines, branches covered           98.7%, 98.3%    98.7%, 98.4%
   Mutants, control mutants          26/30, 17/20    26/30, 17/20
   Bench runs                        57 s            47 s
   ================================  ==============  ==============  ==========================================================

Table 2 gives the project's own checks of the same run.

.. table:: Table 2. Own checks of run r13

   ======================================  ====================================================
   Check                                   Result
   ======================================  ====================================================
   Routed layout (``check-route``)         15 passed, 0 router violations, global route
                                           3 tracks over, listed as ``flow:route_overflow``
   Floorplan and scan targets              passed; 32 chains of 630 to 946 flip-flops
   Clock trees (``check-clocks``)          clk_sample skew 0.81 ns slow, 0.28 ns fast;
                                           memory leads 0.38 to 0.59 ns slow
   Adder stage (``check-adder-stage``)     4.249 ns, 3 ns needed
   Room (``check-eco-room``)               3,332 sites (3,307 needed), leaves and chains
                                           with room at both places
   Hold cells (``hold-cells``)             1,273 cells, worst +0.027 ns in both modes
   Views (``check-views``)                 8 of 8: outline, pins, order, obstructions
   Equivalence                             proved (27 s and 4 s), scan held off
   Scan shift, four-state check            32 of 32 chains; no unknown output after reset
   ======================================  ====================================================

Each check's failing case also ran and failed as it must.

3 Worst paths
=============

r13_paths.rst holds the excerpts that ``scripts/path_excerpts.py`` cut from the run's reports. Table 3 says what limits each group's worst path and what would be tried next.

.. table:: Table 3. Worst path of each group (setup slow, hold fast, func)

   =======================  ======  ================================================================================================  ========================================
   Group                    Slack   What limits it                                                                                    Next
   =======================  ======  ================================================================================================  ========================================
   clk_sample, setup        +0.345  38 cells of lane 2's CIC comb, 0.17 ns of skew against it                                         a faster adder map for the comb stage
   clk_fabric, setup        +2.112  address decode into the configuration request word                                                none needed
   Memory read, setup       +0.617  the macro's access time (6.4 to 6.6 ns at slow)                                                   a longer memory lead (now 0.4 to 0.6 ns)
   Memory write, setup      +4.126  flip-flop to pin, one wire                                                                        none needed
   Input to register, hold  +0.012  ``scan_in`` at 0 ns minimum delay, its chain's first flop 0.26 ns after the port's reference pin  the chain's first flop on an early leaf
   clk_sample, hold         +0.087  hold margin met with delay cells                                                                  none needed
   Memory write, hold       +0.071  the memories' hold time against their 0.2 to 0.3 ns lead                                          a longer lead costs read setup
   Adder stage (4.8 ns)     +1.154  the bound kept for the late change                                                                the leaky revision drops the bound
   =======================  ======  ================================================================================================  ========================================

4 What was not met or not checked
=================================

The global route ends with 3 tracks over at row FIFO bank F0's north-west corner (``signoff/pending``). The south clock tap ends 0.36 ns after the others. Hold at sign-off has 12 ps to spare, at a ``scan_in`` port. The record check compared nothing in this run, since the run wrote the record.
