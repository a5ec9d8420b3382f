===============================
Run r08: first complete sign-off
===============================

Run r08 is the first layout that the flow took to GDS, with the clock trees, delay lines and routing of run r07, the grid and naming fixes, and the router's aim at a quiet stage. ``signoff run signoff/kilmar_css.toml`` ran on it whole (eight cores, 75 minutes, DRC alone 72).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4348 s
   PASS  lvs          11 of 11 items passed, 1714 s
   PASS  slack        39 of 39 items passed, 368 s
   PASS  ir           2 of 2 items passed, 1633 s
   PASS  gatesim      24 of 24 items passed, 1825 s
   FAIL  structure    5 of 6 items passed, 108 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  crossings    1 of 2 items passed, 241 s
           fail unlisted/func: 760 crossings with no [[crossing]] entry
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kilmar_css (not signed off): 26 passed; failed: structure, crossings, record; open: mutants

Every layout check passed: placement, macros, grid, antenna, routing (no router violation), IR drop, DRC and LVS against the kit's decks, and timing in both modes at the three corners. The failures were of the configuration. The AHB-Lite inputs that the slave does not need (HBURST, HPROT, HTRANS[0]) were not listed as unread, the crossings had no entries, and no run had been recorded. All three are mended: the crossings and the unread inputs are listed with their reasons, and ``--only crossings,structure`` passes on this layout. The record comes with the next whole run.

.. table:: Table 1. Figures of run r08

   ===============================  ===================================
   Figure                           Value
   ===============================  ===================================
   Setup slack, slow corner         +0.539 ns (func), +2.948 ns (shift)
   Hold slack, fast corner          +0.095 ns
   Clock latency, skew (slow)       4.30 ns, 0.60 ns
   Port skew                        0.25 ns
   Clock slew at registers (typ)    61 ps
   Power (workload, typ)            143.4 mW, 37.3 mW of it in clocks
   Static IR drop                   0.12% (1.4 mV), limit 3%
   Placed cells, utilization        154,299, 73.3%
   Wire length                      7.24 m, 1,059,870 vias
   DRC, router violations           0, 0
   Mutants                          25 of 30 (83.3%), control 16 of 20
   ===============================  ===================================

The project's own adder-stage check then found 1.37 ns of setup slack on the ionogram's adder stage against the 3 ns that review finding R9 reserves. Synthesis had built a ripple adder of 29 cells, since the clock alone was met. The constraints now hold that stage to the period less 3 ns, which makes synthesis and repair build a faster adder (run r09). The IR drop is taken with the block's TopMetal1 pins fed over their whole length, as the chip's TopMetal2 grid will feed them.
