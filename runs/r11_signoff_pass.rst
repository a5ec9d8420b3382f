===============================
Run r11: sign-off pass
===============================

Run r11 is the layout of run r10 after the scripted ECO on its routed database (183 buffers and 5 resized cells for loads and slews, with 15% in hand, routed incrementally without a router violation). ``signoff run signoff/kilmar_css.toml --record`` ran on it whole, on eight cores, in 84 minutes, most of them in DRC, and passed. Its figures are in runs/signoff.csv, and r11_route.png shows the layout.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 486 s
   PASS  electrical   19 of 19 items passed, 473 s
   PASS  clocks       16 of 16 items passed, 844 s
   PASS  gatesim      24 of 24 items passed, 2066 s
   PASS  ir           2 of 2 items passed, 2513 s
   PASS  mutants      2 of 2 items passed, 3282 s
   PASS  lvs          11 of 11 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 5044 s
   SIGNOFF PASS kilmar_css: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Table 1. Sign-off figures of run r11

   ==================================  ==========================================
   Figure                              Value
   ==================================  ==========================================
   Setup slack, slow corner            +0.703 ns (func), +3.350 ns (shift)
   Hold slack, fast corner             +0.078 ns
   Clock latency, skew (slow)          4.38 ns, 0.62 ns
   Port skew                           0.26 ns
   Clock slew at registers (typ)       57 ps
   Power (workload window, typ)        165.5 mW, 39.1 mW of it in clocks
   Static IR drop                      0.14% (1.7 mV), limit 3%
   Synthesized, placed cells           111,025, 154,482 (73.4% of the core)
   Wire length, vias                   7.33 m, 1,058,078
   DRC, router violations              0, 0
   Lines, branches covered             98.7%, 98.3%
   Mutants                             26 of 30, 17 of 20 in control
   ==================================  ==========================================

The project's own checks ran on the same database and passed (Table 2).

.. table:: Table 2. Own checks of run r11

   ======================================  =============================================
   Check                                   Result
   ======================================  =============================================
   Routed layout (``check-route``)         14 passed: constraints, slack, 0 router
                                           violations, no wiring fault, supplies joined
   Floorplan and scan targets              5.46 mm2 at 4:1, 57.8% measured, 32 chains
                                           of 630 to 946, pins on their edges
   Global route by channel                 0 tracks in each of the 12 macro channels,
                                           1 track outside them
   Clock trees, slow corner                clk_sample 4.31 to 4.95 ns (skew 0.63 ns),
                                           clk_fabric 2.87 to 3.17 ns (skew 0.30 ns)
   Clock trees, fast corner                skews 0.22 ns and 0.13 ns
   Memory leads (slow, fast)               0.46 to 0.66 ns, 0.21 to 0.33 ns
   Adder-stage setup slack (R9)            4.09 ns
   Equivalence to the RTL                  proved, scan held off
   Scan shift                              32 of 32 chains
   Four-state check of the netlist         no unknown functional output after reset
   ======================================  =============================================

Each own check also failed on its bad input. The sign-off run was started from the work tree, not by ``make signoff`` from a clean checkout, and the leaky-ionogram change and the hand-off views other than the GDS are still to come. IR drop is with the TopMetal1 pins fed along their whole length.
