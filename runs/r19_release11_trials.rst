==========================================================
Run r19: release 1.1 trials, gated synthesis and even trees
==========================================================

Run r19 gathers the first trials of release 1.1 (specification section 12). None of them is signed off. The gated synthesis is commits 91aca79 and 3fd957d, the clock trees evened on the first global route commits 04e852c and cc2367b; the trial of the even trees alone applied the latter two to commit 84f0767, without the gated synthesis. Run r20 carries these on with three fixes. Each trial ran the flow at 8 threads and the project's own checks on the routed layout. The even-tree trial ran at 4 threads; with the release-1.0 scripts a run at 4 threads gave the layout of run r15 byte for byte, so the thread count does not move these figures. Table 1 gives the figures against run r15.

.. table:: Table 1. Trials of run r19 against run r15 (slow corner unless said)

   ======================================  ===========  ================  ================  =================
   Figure                                  Run r15      Gated synthesis,  Even trees,       Both
                                                        release-1.0 trees ungated netlist
   ======================================  ===========  ================  ================  =================
   Synthesized cells                       111,025      102,150           111,025           102,150
   Clock gates (inferred, RTL)             0, 32        111, 32           0, 32             111, 32
   ``clk_sample`` skew across registers    0.72 ns      0.94 ns           0.21 ns           not routed
   ``clk_sample`` skew by tap (S, C, N)    0.33, 0.53,  0.25, 0.94, 0.26  0.21, 0.20, 0.11  not routed
                                           0.24 ns
   ``clk_fabric`` skew                     0.48 ns      0.62 ns           0.19 ns           not routed
   ``clk_sample`` mean insertion           4.79 ns      about 5.2 ns      4.66 ns           not routed
   Memory leads                            0.35-0.63    0.34-0.65 ns      0.40-0.55 ns      not routed
   Hold delay cells                        1,604        2,369             1,721             not routed
   Own hold check (``make hold-cells``)    +0.023 ns    -0.084 ns, fails  +0.026 ns         not routed
   Setup, flow's own, ``clk_sample``       +0.582 ns    +0.474 ns         +0.580 ns         not routed
   Last global route overflow              0            0                 0                 9 tracks, stops
   Room for the late change                passes       fails             not run           not run
   Leaky ECO (cells added)                 310          272               302, misses       not run
   ======================================  ===========  ================  ================  =================

1 Gated synthesis
=================

Synthesis infers 111 gates (``sg13g2_slgcp_1``) over 3,835 registers: 2,253 in the lock unit, 424 in each lane, 153 in the ionogram, 80 in the sample registers, 41 in the sample input and 36 in the transform. None sits behind an RTL gate and none drives fewer than 8 registers, every test enable is on ``scan_mode``, and every register keeps its RTL name. The netlist was proved equal to the RTL with the scan ports held at 0. The fabric domain's banks (``u_host``, ``u_row_fifo``, about 165 bits) stayed ungated, because synthesis reads ``scan_mode`` into their enables as a crossing from ``clk_sample``, and the lanes' ``u_control.tag_q`` and the ionogram's ``row_ctx_q`` stayed ungated by synthesis's own choice. Against the activity of section 12 the gated set holds the chosen banks but for these, and adds idle counters whose enables are merged with their load values (``u_ionogram.frames_q``, ``u_sample_regs.*_count``, ``u_sample_in.time_smp`` at one clock in four).

With the release-1.0 trees the gates spread ``clk_sample`` to 0.94 ns, the hold repair put in 2,369 delay cells and still left two ends 0.084 ns short in the project's own hold check, and the room check found 3,138 usable sites beside the ionogram stage for 3,307 needed and no ungated leaf with two spare loads within 80 um (the nearest at 84.5 um). The leaky ECO laid itself on that base with 272 cells.

2 Even trees
============

The skew of run r15 had two causes. Gates and memories hung straight on internal tap-tree nets from far away (the lane-1 capture gate from 645 um, the sample-register gate from 867 um, four host copy gates from about 490 um), so the long wire slowed every register below that net, by up to 0.30 ns. And the delay lines were set on estimates that took the trunk's long wires too slow and the line pads about right, which left the south tap 0.26 ns late. Global-route estimates with the extraction rules loaded foretold every tap's and gated group's extracted mean within 0.03 ns. The balance stage evens the taps' own subtrees, trims the lines, hangs gates within 0.08 ns of their taps and memories 0.5 ns ahead of their interface flip-flops on those estimates, then reorders the scan chains and repairs. Every skew target of release 1.1 is met on the ungated netlist, but the hold cells rose to 1,721, 1,061 of them at memory inputs (884 in run r15).

``make ci`` on a fresh clone of the main line with the even-tree commits passed the flow, the early sign-off, the placement, routing and floorplan checks, equivalence, scan shift and the four-state check, each with its failing case, and then stopped in the leaky ECO: its sizing pass removed a buffer among the cells that it may change, and the slack read that follows ended at ``flow/leaky.tcl`` line 578 on the missing cell. With that read mended on the main line (the release base's ECO comes out byte for byte as before), the ECO completes on the even-tree base with 302 cells added, none moved, and passes its size and frozen checks, but its extracted timing misses recovery by 0.62 ns at 8 ends (the repair read up to -6.12 ns at ``u_lock.u_table.st_data[20]`` on its estimates). The misses sit behind two ``sg13g2_buf_1`` of the sample reset tree (``fanout39316`` and the tree buffer after it) that drive about 0.31 pF each with a slew near 2 ns, which the ECO's own design repair could not mend; the ECO's synchronizer resets join a reset-tree net far from the stage (run r16), whether that join loads these buffers was not traced. So the even trees did not go onto the main line alone.

3 Both together
===============

With the gated netlist and the even trees, the balance stage holds every gated group of the taps within about 0.05 ns of its tap, but the detector's RTL-gated branch ends about 0.8 ns after its tap. The route stage's setup repair then starts 0.39 ns short of its own aim on ``clk_fabric`` paths from the AHB ports (``u_row_fifo.ram_address``, ``u_host.hrdata_q``; real slack +0.63 ns at that point), resizes about 6,800 cells and adds about 1,300 buffers, and the last global route overflows by 2 tracks in the macro channels and 7 outside, so the flow stops before detailed routing.

4 What is open
==============

- The leaky ECO on the even-tree base: recovery misses of 0.62 ns at 8 ends, from its reset joins.
- The route overflow of the gated, even-tree layout, the detector gate's late branch and the fabric paths' slack (mended in run r20).
- Hold cells above 1,604, most of them at memory inputs.
- The room for the late change on the gated layout.
- The sign-off of both revisions, the power figure against 157 mW, and the views.
