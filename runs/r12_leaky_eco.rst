=========================================
Run r12: leaky-ionogram ECO on run r11
=========================================

1 Method
========

Run r12 is the leaky-ionogram revision (``eco/leaky_rtl.patch``, specification section 11) laid onto the routed and signed-off database of run r11 by the scripted stage ``flow/leaky.tcl``. The stage read a frozen copy of run r11's ``6_eco.odb``, its DEF and its synthesized netlist, named by ``LEAKY_BASE_DIR`` and ``LEAKY_BASE_SYNTH``, so that reruns of the base flow could not move the start. The patched RTL was synthesized again with the base's script and settings (111,049 cells against 111,038).

No tool computes a functional patch, so two ways of grafting were counted with ``scripts/leaky_graft.py``, which finds the changed registers by simulating both netlists on the same 8,192 random patterns. Copying the changed cones from the resynthesized netlist would have cost 361 gates (25 for ``hrdata_q[1]``, 336 for ``sum_q``), because synthesis builds ``old_q + power - leak`` as one adder tree with one carry network, which shares no net with the base's adder. With the three flip-flops and the repair cells that is near the limit of 400. The run therefore grafted only the new logic, as pieces of ``eco/leaky_pieces.sv`` synthesized on their own (Table 1), and kept the base's adder and read-back logic. The loads of each ``old_q`` output that lead to ``sum_q`` alone were moved to the select piece's output, and the read piece takes the data pin of ``hrdata_q[1]``. The script checked by simulation that the base with the pieces gives all 33 changed data pins their new function, and that no other register changes.

Table 1 gives the grafted logic.

.. table:: Table 1. Grafted logic

   ==========================  =====  ====================================================
   Part                        Cells  Joins
   ==========================  =====  ====================================================
   ``leaky_select`` at 4.0 ns    232  ``old_q`` outputs to 75 adder inputs of ``sum_q``
   ``leaky_read``                 11  data pin of ``u_host.hrdata_q[1]``
   Data gate of ``u_host.leaky``   1  copied from the resynthesized netlist
   New scan flip-flops             3  ``u_host.leaky``, ``u_leaky_sync.stage1_q``, ``stage2_q``
   ==========================  =====  ====================================================

Each new cell was placed at the centroid of the placed cells on its nets, the first synchronizer stage beside the second, and legalized with every existing cell locked. The flip-flops joined the nearest clock leaf with fewer than 8 sinks (the copy gate's leaf for ``u_host.leaky``, two ``clk_sample`` leaves 14 and 27 um from the synchronizer), the nearest net of their reset and scan enable trees with room, and one scan link each of their own domain, between two flip-flops, so no chain end changed (longest chain 947). Repair was confined to the grafted cells, their nets and the base gates that they drive up to ``sum_q``, with the other cells and nets held by dont_touch, the clock trees untouched. The nets that lost or gained a pin were routed again (global route, then detailed route), no antenna violation remained, and fill was placed again.

2 Results
=========

Table 2 gives the cells that the ECO changed, from ``make check-leaky-size`` (``scripts/leaky_size.py`` against the base DEF, fill aside).

.. table:: Table 2. Cells added, moved and resized

   =============================  =====
   Cells                          Count
   =============================  =====
   Grafted (Table 1)                247
   Slew, load and fanout buffers     19
   Hold buffers                      13
   Added in all                     279
   Moved, resized, removed            0
   Counted against 400              279
   =============================  =====

The flow's timing on extracted parasitics, setup at the slow corner and hold at the fast one, is given in Table 3 for the base database and for the ECO's.

.. table:: Table 3. Slack before and after the ECO (ns)

   =================  ============  ===========  ===========  ==========
   Path group         Setup before  Setup after  Hold before  Hold after
   =================  ============  ===========  ===========  ==========
   clk_sample             +0.721       +0.721       +0.096       +0.096
   clk_fabric             +1.024       +0.978       +0.133       +0.133
   asynchronous           +1.601       +1.601       +0.511       +0.511
   path delay             +3.340       +3.340
   =================  ============  ===========  ===========  ==========

The adder stage is no longer among the worst paths of ``clk_sample``. With the select piece synthesized at 5.0 ns (222 cells) it was, at +0.216 ns, through the select's 32 loads of the synchronizer output. The revision's constraints drop the base's 4.8 ns bound of the stage (``eco/leaky_constraints.patch``), whose reserve the leak now takes.

3 Checks
========

The project's own checks of the revision (``make signoff-eco`` runs them after the sign-off command) passed, and each failed on its bad input (Table 4).

.. table:: Table 4. Own checks of run r12

   ==============================  =============================================  ==========================================
   Check                           Result                                         Bad input
   ==============================  =============================================  ==========================================
   ``check-leaky-size``            279 of 400                                     41,222 cells turned: 41,501 of 400
   ``check-leaky-frozen``          VDD and VSS on Metal5 and TopMetal1 and the    a macro 4 dbu east, one strap dropped
                                   13 macros as in the base
   ``check-leaky-equiv``           RTL to resynthesized netlist (23 s), that to   one gate changed: not equivalent
                                   the ECO's netlist register by register (5 s)
   ``check-leaky-scan``            32 chains, 20,503 flip-flops, longest 947      one link cut: chain 21 fails
   ``check-leaky-xcheck``          no unknown output after reset                  unreset interrupt (``xcheck-fails``)
   ==============================  =============================================  ==========================================

4 Sign-off
==========

``make signoff-eco`` started ``signoff run signoff/kilmar_css_eco.toml --record`` on the whole revision, with the frozen start at run r11's DEF. After 28 minutes the kernel ended it for memory (13.6 GB, while a sign-off run of the base held 11 GB and DRC's decks more), with DRC, IR drop and the frozen, goals and record checks still open. Every check that had reported had passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 357 s
   PASS  electrical   19 of 19 items passed, 343 s
   PASS  gatesim      24 of 24 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  rtl          7 of 7 items passed, 1602 s
   PASS  lvs          11 of 11 items passed, 1659 s
   PASS  routing      6 of 6 items passed, 1668 s
   /bin/bash: line 6: 24217 Killed  signoff run signoff/kilmar_css_eco.toml ... --record

Lock, design, bench, coverage, size, structure, crossings, placement, macros, grid, antenna, parasitics, corners, clocks, sdc, constrained, exceptions and power passed in that run too. The open checks were then run apart with ``--only``, each into a folder of its own: frozen (6 of 6), goals with placement and bench (2 of 2, 32 MS/s), and power with IR drop (2 of 2). No run holds every check at once, and ``runs/signoff.csv`` has no rows of the revision, so the record check was not run.

Table 5 gives the revision's sign-off figures.

.. table:: Table 5. Sign-off figures of run r12

   ==================================  ==============================================
   Figure                              Value
   ==================================  ==============================================
   Setup slack, slow corner            +0.703 ns (func), +3.341 ns (shift)
   Hold slack, fast corner             +0.078 ns
   Clock latency, skew (slow)          4.38 ns, 0.62 ns
   Port skew                           0.26 ns
   Clock slew at registers (typ)       57 ps
   Power (workload window, typ)        165.5 mW, 39.2 mW of it in clocks
   Static IR drop                      0.14% (1.7 mV), limit 3%
   Die, cells                          5.46 mm2, 2.557 mm2 of cells
   Frozen against run r11              ports, pins, pin order, outline; clock tree
                                       with the 3 new sinks excepted
   DRC                                 0 violations (3 of 3 items); router: 0
   ==================================  ==============================================

Setup and hold are the figures of run r11 (+0.703 ns, +0.078 ns), whose worst paths the ECO does not touch.

DRC needed three tries. A run of ``--only drc`` was ended by the kernel for memory beside another sign-off run, and a second ended without a verdict after 23 minutes. The third, on a quiet machine, passed in 54 minutes; the macros are black boxes to the deck and density was not checked:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3222 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

5 What failed on the way
========================

The first full graft moved the select piece's own inputs onto its outputs, since they too are loads of ``old_q`` that lead to ``sum_q``, and the loop read -25.4 ns. The graft now leaves its own cells out. The database keeps the escapes of bus brackets in instance names, so the rewire matched no load and the proof failed on all 32 bits of ``sum_q``, with the suspects on the base's adder inputs:

.. code-block:: text

   equiv: synth_place  exit 1      6 s  Verdict: NOT-EQUIVALENT (exit 1)
   diagnosis: suspect: _130498_ (sg13g2_xor2_1) net _040037_

A repair of the whole block found 290 fanout violations and 182 long wires on estimates of nets that are routed and met every limit, and inserted 526 buffers and 1,332 more in setup repair. Repair is now held to the graft by dont_touch (16 to 19 buffers). Sign-off then failed ``electrical`` (``port_buffers``) on 19 AHB inputs that the read piece joined ahead of their port buffers, and on ``ahb_haddr[7]``, whose port buffer a repair had made an inverter pair. Relaxing the places of all new cells pulled them into a crowded spot and cost 139 repair buffers and 0.29 ns on ``clk_fabric``, and was dropped. The bench patch failed to apply to a copy of the work tree while an edit of ``tests/cases`` was in progress, so the sources are now copied from the last commit.

6 What was not checked
======================

The pieces are written by hand from the RTL patch, and the changed registers are found by simulation on random patterns, which misses conditions as rare as an accepted read of ``CTRL`` (``hrdata_q[1]`` is caught only because its cone reads the new flip-flop). The proof of the finished database against the patched RTL is what stands behind both. A read past the end of ``slot_value`` (SV-276) leaves synthesis a free value; the committed patch left it as the base's (no register differs outside the change), but a later patch that touches the host's slots can move it, and a proof against the resynthesized netlist then fails where the RTL allows any value. The stage started from the frozen copy of run r11, not from ``build/flow``, which was being rerun, so the revision must be made again from the base that tapes out, with ``LEAKY_BASE_DIR`` left at ``build/flow``. ``u_host.leaky`` was legalized 185 um from the centroid of its pins, 222 um from the copy gate's leaf, and the synchronizer's resets join a tree net about 380 um away. The stricter antenna deck of the kit was not run on the revision's GDS.
