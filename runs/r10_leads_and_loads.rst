==============================
Run r10: memory leads and loads
==============================

Run r10 rebuilt the clock trees and routes with the memories hung on the tree net due nearest their target, the way to the pin priced at 0.5 ns a millimetre, within 0.2 ns before the target. The project's checks all passed on it.

.. table:: Table 1. Own checks of run r10

   ====================================  =====================================
   Check                                 Result
   ====================================  =====================================
   Memory leads (slow corner)            0.46 to 0.66 ns, window 0.3 to 0.8 ns
   clk_sample, slow: latency, skew       4.31 to 4.95 ns, 0.63 ns
   clk_fabric, slow: skew                0.30 ns
   Adder-stage setup slack               4.09 ns (at least 3 ns)
   Global-route overflow                 1 track, none in a macro channel
   Router violations, wiring faults      0, 0
   Equivalence to the RTL                proved (25 s and 3 s)
   Scan shift                            32 of 32 chains
   Four-state check of the netlist       no unknown output after reset
   ====================================  =====================================

The whole sign-off run passed 22 checks before it was stopped, LVS among them, and failed one:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 307 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _125270_/Y 331 fF (at most 300),
                rebuffer40230/Y 312.3 fF (at most 300)

Sign-off takes the slow corner's parasitics 12% above the extraction, and the flow's repairs had none of that in hand, so two outputs that the flow saw within the limit were over it. A scripted ECO on the routed database now repairs loads and slews with 15% in hand, moves only the new and resized cells (183 buffers, 5 resized), routes incrementally and refills. The run was stopped for that change and its figures are those of run r11.
