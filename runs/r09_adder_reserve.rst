=====================================
Run r09: adder-stage reserve
=====================================

Run r09 rebuilt the layout from synthesis with the ionogram adder stage held to the period less 3 ns (specification section 8.4). Synthesis gave 111,038 cells, 277 more than run r08, for a faster adder, and the outline stayed within one site of run r08's (1,168.80 x 4,675.20 um).

.. table:: Table 1. Adder stage and clocks before and after

   ====================================  ===============  ===============
   Figure                                r08              r09
   ====================================  ===============  ===============
   Adder-stage setup slack (slow)        1.37 ns          4.12 ns
   clk_sample setup at routing (slow)    +0.54 ns         +0.48 ns
   Hold at routing (fast)                +0.10 ns         +0.11 ns
   Global-route overflow                 1 track          3 tracks, none in a channel
   Router violations                     0                0
   Memory leads (slow)                   0.34 to 0.78 ns  0.49 to 0.90 ns
   ====================================  ===============  ===============

The own clock check failed on this layout: transform bank 2 came 0.90 ns ahead of its registers, over the 0.8 ns that the check allows. The flow had hung each memory on the nearest tree net due within 0.3 ns before its target, so a near net that was early won. The whole sign-off run on r09 passed its first 20 checks, the timing group among them, and was stopped for this. The choice now weighs how early a net is against the way to the pin (run r10).
