=====================================================
Run r16: leaky-ionogram ECO on the run-r15 base
=====================================================

Run r16 lays the leaky-ionogram revision (specification section 11) onto the routed database of run r15, the base that tapes out, with the scripted stage ``flow/leaky.tcl``, and signs it off with ``signoff/kilmar_css_eco.toml``. It ran on a clone whose base build was copied from run r15's; the base stages found their inputs unchanged, and the base DEF was byte for byte that of run r15.

1 Changes to the ECO stage since run r14
========================================

- The graft names a base signal also by up to two register pins that it reaches, resolved through buffers and inverter pairs to the net above them. Timing repair of the gcell-aligned base had rebuilt the inverter that drove the sample reset in the base netlist, and the graft stopped on it.
- Setup repair first sizes the cells it may change, and buffers only while a path through them still misses. On the global-route estimates a path outside the change (the AHB write strobe into the row FIFO's address, -0.50 ns, met at sign-off) was the worst end, and buffering for it took the count to 406, over the limit of 400.
- Hold touch-ups from the committed list ``eco/hold_touchups.txt`` (section 3).

2 Cells and checks
==================

Table 1 gives what the stage changed (``make check-leaky-size``, and sign-off's ``frozen`` figures of the first whole run, before the touch-up).

.. table:: Table 1. Cells of the ECO (run r16)

   ===================================  ======
   Figure                               Count
   ===================================  ======
   Grafted pieces and copied gate       244
   New scan flip-flops                  3
   Repair and hold buffers              62
   Hold touch-up                        1
   Added in all (limit 400)             310
   Moved, resized, removed              0
   Nets routed again (sign-off)         867
   ===================================  ======

The project's own checks of the revision passed, and each failed on its bad input: cells changed 310 of 400; supply wiring on Metal5 and TopMetal1 and the 13 macros as in the base; the ECO netlist proved equal to the patched RTL; 32 chains shifted; no unknown output after reset; the LEF of the revision 8 of 8. The stricter antenna deck of the machine's notes marked nothing on the revision's GDS before the touch-up (30 minutes). r16_eco_region.png (``make leaky-picture``) shows the ionogram's channel between its memories with the 310 cells marked: most stand along the east side of the square kept free for them and east of it, near the stage's flip-flops.

The new flip-flops hang on existing clock leaves 14 to 30 um away (7 and 8 loads on the sample leaf). Their reset pins join the nearest reset-tree nets with room under the fanout limit of 8, which for the synchronizer lie about 970 um away (430 um in run r14); recovery and removal pass at sign-off. 15 of the read-back cells of ``CTRL[1]`` were legalized up to 293 um from the centroid of their nets, since no place was free nearer; timing passes.

3 Sign-off
==========

The first whole ``make signoff-eco`` run passed 29 checks, DRC with the kit's extra rules among them (3,018 s), and failed one item:

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 295 s
         fail hold/func/fast_1p32V_m40C: -0.000309 ns (at least 0), u_row_fifo.ram_address[14]$_DFFE_PP_/Q to
              u_row_fifo.g_bank[1].u_fifo_ram.u_macro/A_ADDR[6]; 1 of 42125 endpoints miss
   SIGNOFF FAIL kilmar_css_eco (not signed off): 29 passed; failed: slack

The base's sign-off had +0.044 ns on the same path. The data arrival was the same within 1 ps; the change's routes added 2 fF to the wire into the pin, which raised the memory's hold time from 0.482 to 0.509 ns, and 19 ps to the memory's clock. The flow's own timing of the ECO read +0.096 ns for the whole of ``clk_fabric`` and did not see the miss. ``eco/hold_touchups.txt`` now names that pin, and the ECO stage puts a ``sg13g2_dlygate4sd1_1`` ahead of it before the changed cells are placed and routed (it stands 50 um from the pin). ``signoff run --only slack`` on the mended layout then passed all 39 items, with hold +0.034 ns and setup +0.508 ns, the base's figures.

On the mended layout ``make signoff-eco`` then ran the sign-off command with ``--record`` on the checks that give the record's figures (bench, size, placement, routing, power, slack, constrained, exceptions; all 8 passed) and wrote the revision's rows into runs/signoff.csv, and every own check of the revision passed again, each failing on its bad input. The revision's whole sign-off with every check is its release run, run r17, which gave SIGNOFF PASS with 32 checks, frozen among them: 310 cells added, none moved, resized or removed, 1,065 nets routed again, ports, pins, pin order and outline unchanged, the clock tree unchanged but for the three new sinks.

.. table:: Table 2. Sign-off figures, base (run r15) and revision (runs r16 and r17)

   ================================  ==============  ==============
   Figure                            Base, r15       Revision
   ================================  ==============  ==============
   Setup slack, func, slow           +0.508 ns       +0.508 ns
   Setup slack, shift, slow          +3.255 ns       +3.237 ns
   Hold slack, both modes, fast      +0.034 ns       +0.034 ns
   Clock latency, skew (slow)        4.64, 0.69 ns   4.64, 0.70 ns
   Port skew                         0.45 ns         0.45 ns
   Power (workload, typical)         165.6 mW        165.6 mW
   Static IR drop                    0.39%           0.39%
   Placed cells                      152,301         152,611
   Cells added, moved, resized       -               310, 0, 0
   ================================  ==============  ==============

The adder stage, which now carries the leak, is not among the worst paths of ``clk_sample``; the revision's constraints drop the base's 4.8 ns bound on it (``eco/leaky_constraints.patch``), whose reserve the leak takes.

4 What was not met or not checked
=================================

The touch-up list comes from a sign-off run, not from the flow's own timing, which reads memory-input hold about 50 ps more generously than sign-off. The synchronizer's resets join a reset-tree net about 970 um away. The stricter antenna deck was not run again after the touch-up. The revision's record came from a run of the eight checks that give its figures, not from a whole run with ``--record``; its whole run is the release run.
