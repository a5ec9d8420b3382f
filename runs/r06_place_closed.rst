==========================================
Run r06: placement at three lanes, revised
==========================================

The floorplan and placement were changed at the causes read in run r03:

- The die width is now derived from the 58% rule at 4:1. The west column beside the side-by-side transform banks was narrowed, so the fitted width (1,168 um) binds instead of the least width.
- The flip-flops that take a macro's read data, and those that drive its inputs, are placed at the macro's pin edge before the timing-driven placement.
- The reset and scan-enable nets get buffer trees within the fan-out limit of 8.

.. table:: Table 1. Placement before and after

   ==============================  ==================  ==================
   Figure                          r03                 r06
   ==============================  ==================  ==================
   Die (um)                        1,297 x 5,190       1,168 x 4,673
   Die area (mm2)                  6.73                5.46
   Utilization at start            43.7%               58.2%
   Placed cells                                        142,910
   clk_sample WNS / TNS (ns)       -2.22 / -409        +0.47 / 0
   clk_fabric WNS (ns)                                 +1.38
   clk_sample WNS, sign-off aim                        -0.55 / -253
   Asynchronous (reset) WNS (ns)   -1.03               +2.35
   Worst hold, ideal clocks (ns)   -0.69               -0.71
   Global-route overflow           n/r                 402 tracks
   Scan chains                     32                  31 of 630 or 631 (clk_sample), 1 of 946 (clk_fabric)
   ==============================  ==================  ==================

Timing is at the slow corner with ideal clocks, the locked uncertainty and 5% derates, on placement estimates; n/r marks a figure that run r03 did not record. By the constraints alone every clock meets at placement. Repair runs under the router's sign-off aim, which adds the margin it foresees for the clock tree, routing and extraction; under that aim clk_sample still reads -0.55 ns on 546 endpoints, the figure to watch through the clock tree. The worst macro read path (a row FIFO bank, 5.41 ns from its clock) now ends at a flip-flop beside the pin. The 402 overflowing global-route tracks are not yet cleared, and hold is repaired only after the clock tree. The picture r06_place.png shows this run.
