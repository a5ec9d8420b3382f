==========================
Kilmar-CSS design review
==========================

1 Method
========

The plan was reviewed against the requirements by reviewers who had no part in it. Each worked concrete cases through the plan and reported only faults that it could show with a failing case. The plan was then fixed. Later work that changes the architecture gets the same review. A second reading of the plan added the cases S1 to S6. The cases E1 to E4 belong to the leaky-ionogram revision (specification section 11), and G1 to G5 to release 1.1, which gates the idle enable registers and evens the clock trees (specification section 12). Release 1.1 was signed off in run r21, and the covers of G1 to G5 give its figures. The cases H1 to H5 belong to release 1.2, which puts spare cells into the base and lays the leaky change a second time as a metal-only revision (specification sections 13 and 14); their covers give the figures of runs r23 to r25.

2 Findings
==========

Table 1 gives each finding, its fix and the test or run that covers it. Bench runs are named as ``+test=NAME`` of the top-level testbench, flow runs by their record under runs/.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A 32-bit frequency has a rate step of 238 kHz/s, so a 100 kHz/s sweep rounds to zero and drifts 26 bins a frame
     - serious
     - 48-bit rate and frequency, 32-bit phase from the top bits (step 3.6 Hz/s)
     - bench ``chirp_dwell``: a matched chirp stays in one bin over a dwell, bit-exact with the reference model
   * - R2
     - The detector gave peaks only after eight frames, so a track loop corrected once in 1.02 s and had no neighbours to interpolate from
     - serious
     - For track frames the detector reports, every frame, the largest bin of a window with both neighbours
     - bench ``detect_track``: one correction per track frame; CTX_TRACK, CTX_CORR and rows equal to the model
   * - R3
     - Nothing returned a context to search, so eight false detections held every link and a ninth reused link 0
     - serious
     - Loss-of-lock rule, link freed after its row drains, row cleared on assignment, a detection without a free link counted
     - bench ``links_loss``: more detections than links, then the signal stops
   * - R4
     - The throughput figure read 32.0 while most contexts lost every frame
     - moderate
     - Frames transformed over whole frame periods, per context, times the samples of a frame, over the window; every drop counter zero
     - bench ``workload``: ``FIGURE sample_rate_msps``, drop counters read zero
   * - R5
     - Below a ratio of 49 the engine cannot transform every frame of a period
     - moderate
     - The ratio registers clamp at 64
     - bench ``ratio_clamp``: 16 written, 64 read back and used
   * - R6
     - Parity read as the lowest address bit puts both points of a butterfly in one bank in seven of eight stages
     - minor
     - The bank is the exclusive OR of all eight address bits
     - reference model: 0 bank conflicts (lowest bit: 896 of 1,024); transform unit test: 2,096 clocks a frame
   * - R7
     - A reset of one domain left the other half of each crossing running, misframing rows and completing stale writes
     - serious
     - Both halves reset by either reset, start-of-row bit, ERROR while the crossing is in reset, minimum reset length
     - bench ``reset_sample``, ``reset_fabric``, ``reset_both``, ``reset_sweep``
   * - R8
     - A sample-only reset put the detector back to its defaults while the register read the new value
     - serious
     - Configuration reloaded from the fabric copy after the reset, ERROR until the reload ends, sticky status bit
     - bench ``reset_sample``: configuration written before the reset is in use after it
   * - R9
     - The leaky term in series with the ionogram adder missed the stage by about 4 ns
     - serious
     - One bin an access, old-value flip-flop, adder stage flip-flop to flip-flop, 3 ns of slack and room for 300 cells
     - the constraints hold the stage to the period less 3 ns; ``make check-adder-stage`` reads 4.135 ns of setup slack at the slow corner (run r15; 4.09 ns in run r10, 1.37 ns in run r08 before the bound); the change's own sign-off run
   * - R10
     - About 26,000 flip-flops in chains of at most 1,000 need more than 16 chains
     - moderate
     - 32 chains
     - floorplan check: 32 chains of 630 to 946 flip-flops, each in one domain (CI); scan shift through all 32 chains of the routed netlist (run r10)
   * - R11
     - A search/track change in mid-frame mixed two ratios in a frame and moved the context out of its stagger slot
     - moderate
     - The ratio changes only at the context's own frame boundary
     - bench ``ratio_change``: rows and context registers equal to the model at track ratio 128
   * - R12
     - The flip-flop count needed about 6.8 mm2, not 5.4
     - serious
     - Flip-flop table from the bit widths, trial outline 1,300 x 5,200 um, LANES lowered if needed
     - outline derived at 58.2% utilization, 1,168.8 x 4,675.2 um (5.46 mm2, specification section 7.1); utilization checked in CI by the floorplan check
   * - R13
     - SRAM inputs need 0.85 to 0.99 ns of hold at the slow corner
     - serious
     - Macro clock pins about 0.5 ns early, delay cells in the pin channels with room kept
     - memories hang 0.476 to 0.711 ns ahead of their interface flip-flops at the slow corner, led by 0.6 ns since run r28 (``make check-clocks``, run r28; 0.35 to 0.63 ns in run r15); sign-off hold at the fast corner met (+0.049 ns, run r28), with 825 delay cells at the memory inputs; no global-route overflow (run r28)
   * - R14
     - The cell ceiling was above the machine's sign-off capacity, and LANES changed the macro count
     - serious
     - LANES set after the first synthesis and placement; macros found by query
     - first synthesis at 3, 4 and 6 lanes (specification section 8.3, runs r01 and r02); 110,748 synthesized cells at sign-off (run r08)
   * - R15
     - Two 256x32 side by side are wider than the macro column
     - moderate
     - Narrowed west column beside them, or stacked pin-facing pairs
     - stacked pin-facing pairs; no global-route overflow in the transform and row FIFO channels (``route_channels.rpt``, runs r10 and r15); the pin-edge corners of the pairs overflowed by 1 to 3 tracks in runs r11 to r13 until the macros' west edges were put on gcell lines (specification section 7.4)
   * - S1
     - A lost lock in mid-row never frees its link, and eight such losses stop all tracking
     - serious
     - The lock unit closes the row at the loss; the ionogram drains the partial row with its frame count, then frees the link
     - bench ``links_loss``
   * - S2
     - The frame in flight at a search/track change is processed with the wrong bin spacing
     - serious
     - Every frame carries its mode and count from its first sample and the units act on the tag; a decision frame ends each dwell; the NCO moves to the detected peak as the track ratio takes effect
     - bench ``detect_track``, ``ratio_change``
   * - S3
     - A ratio change without clearing the CIC corrupts the first points of the new frame
     - serious
     - The decimator is cleared as the first sample of a frame at a new ratio, mode or hypothesis passes each stage
     - bench ``ratio_change``; lane unit test
   * - S4
     - An asynchronous reset of one domain clears crossing flops that feed running logic in the other
     - serious
     - Each crossing half is cleared synchronously from a synchronized copy of the other domain's reset; crossing data registers have no reset
     - bench ``reset_sweep``; the crossing check of the sign-off
   * - S5
     - After a fabric reset alone the host's and the scanner's configurations disagree
     - moderate
     - Reload after either reset; the scanner stops at a fabric reset and restarts only when the host sets RUN
     - bench ``reset_fabric``
   * - S6
     - Ionogram bins overflow, so the strongest return reads as zero
     - moderate
     - Power into the ionogram scaled to 24 bits with saturation, rows of at most 255 frames
     - bench ``detect_track`` rows; specification section 3.10
   * - E1
     - The leak was given as old/8 without its rounding. A bin of 15 leaks 1 by floor and 2 by rounding, so the RTL and the model part in the lowest bits
     - moderate
     - Floor, ``old >> 3`` on the unsigned 32-bit bin, with examples; a row's first frame writes the power in either mode
     - leaky bench run: rows against the model in leaky mode
   * - E2
     - ``LEAKY`` written while a row accumulates changed the mode at a bin that nothing named, so a row could not be predicted
     - moderate
     - The mode is taken per bin update after the synchronizer, so a change splits the updates at one point; a row in one mode is made by changing the bit with ``RUN``
     - leaky bench run: a change of ``LEAKY`` in mid-row; ECO sign-off
   * - E3
     - A leaky row without a frame limit was taken to overflow, and a plain row of 255 full-power frames comes within 0.4% of ``2^32``
     - moderate
     - Leaky bins stay at most ``2^27 - 1`` for any number of frames, plain and mixed rows at most 255 times ``2^24 - 1``, so no saturation is needed
     - specification section 11.2; model tests of the bound and the ionogram unit test of a leaky 255-frame row at ``2^24 - 1`` (the ports reach about ``2^20``, so no bench run comes near it)
   * - E4
     - A reset of one domain in mid-row could leave the ionogram leaky while ``CTRL[1]`` reads 0, or plain while it reads 1
     - serious
     - ``rst_fabric_n`` clears ``LEAKY`` and the stop discards the rows it could reach; ``rst_sample_n`` clears the synchronizer, which follows ``LEAKY`` again two clocks after release
     - ionogram unit test: a reset in mid-row with ``LEAKY`` held; leaky bench runs ``registers``, ``reset_sample`` and ``reset_fabric``: ``CTRL[1]`` across each reset (a row needs a detection a dwell after ``RUN``, so no bench run resets in mid-row); ECO sign-off
   * - G1
     - Half of the enable registers load in every clock at the workload. At 32 MS/s the lanes' contexts take the datapath in turn, so their NCO, sine and integrator banks load every clock, and a saving of 15.6 mW from the other banks needs more than their whole clock share
     - serious
     - Estimate the saving from the workload's activity first, gate only the banks that idle, target at most 157 mW
     - activity table of specification section 12 (run r17): the lane banks (6,142 registers) on every clock, 40 idle banks chosen, 15.6 mW estimated; sign-off of release 1.1 (run r21): 137.4 mW at the workload, 33.8 mW in the clock network (run r15: 165.6 and 39.1 mW)
   * - G2
     - A gate inferred behind an RTL gate ends about 0.27 ns after its tap while its neighbours end 0.06 ns before it, and nothing balances it
     - serious
     - No gate is inferred behind an RTL gate
     - the gate check of the gated synthesis (runs r19 to r21): 0 nested gates, and it fails on a netlist with a nested gate; on the gated layout of run r20, at global-route estimates after the balance stage (``clock_groups_route.rpt``), 113 of the 137 gates on a tap end within 0.05 ns of it and all within -0.13 to +0.16 ns; sign-off's clock check passed in run r21 (16 items: clock slew at most 69 ps against 150, port-register skew at most 0.194 ns against 0.5)
   * - G3
     - With the gate on the don't-use list and every register kept with its enable cells, synthesis gates nothing or stops
     - serious
     - The gate is allowed to synthesis alone, only the listed banks keep their multiplexers, register names stay
     - gated synthesis of run r19: 111 gates over 3,835 registers, by unit in its report; the netlist proved equal to the RTL (scan held off); sign-off's equiv (6 items) and rtl (7 items) checks passed on both revisions in run r21
   * - G4
     - The registers hung straight on the center tap already span 0.44 ns, which hanging gates and trimming the south line do not touch, so 0.35 ns within a tap is out of reach
     - moderate
     - The tap trees' own subtrees are evened on global-route estimates, with a hang window of 0.08 ns
     - even-tree trial of run r19 (ungated netlist): within-tap skew 0.21, 0.20 and 0.11 ns at the slow corner; on the gated netlist of run r20 0.23, 0.44 and 0.22 ns, and of run r21 0.196, 0.622 and 0.146 ns (south, center, north): the center tap misses 0.35 ns and stands in ``signoff/pending`` (``flow:clk_sample_tap_skew``)
   * - G5
     - Branches moved after the first global route leave scan links whose clocks part high in the tap tree
     - moderate
     - The chains take the trees' depth-first order again after the moves, before hold repair
     - even-tree trial of run r19: shift-mode hold +0.027 ns in ``make hold-cells``, 1,721 hold cells in all; run r20: +0.093 ns in both modes, 1,609 cells; run r21: +0.091 ns in both modes, 61 scan-link cells, 1,573 cells in all (target 1,604), and sign-off's shift-mode hold +0.081 ns
   * - H1
     - A metal-only ``LEAKY`` flip-flop on an ungated ``clk_fabric`` leaf would load on every data phase, so a later write with bit 1 low clears ``LEAKY``; moving its clock pin to the ``CTRL`` gate's leaf in the ECO would fail the frozen clock tree
     - serious
     - The host pool's flip-flop hangs on the ``CTRL`` copy's gate in the base
     - ``make check-spares`` on the routed base of run r23: the host pool's two flip-flops on ``u_host.g_copy_gate[18]``; the metal-only netlist proved equal to the leaky RTL (``make check-metal-equiv``, three proofs, in CI on the same commit); the bench's ``registers`` run on that netlist (sign-off's gatesim) has not run, since the revision's whole sign-off run was stopped
   * - H2
     - With one buffer and one delay cell a cluster, the change's 19 to 51 repair buffers would come from spread cells 350 to 490 um away, and no spare can be resized
     - serious
     - Pools at the stage and beside ``u_host``, sized by type from the all-layer revision's cell list with its repair cells, the change's gates counted as the spare-type synthesis gives them, and a quarter more
     - specification section 13.3 (Table 25); run r25: 288 spares taken, 8 of them repair buffers, the size report's distances to loads (``make check-metal-size``: worst gate 596 um, worst repair buffer 1,005 um) and sign-off's slack and electrical checks; its partial sign-off run passed the slack (setup +0.205 ns, hold +0.065 ns), electrical and frozen checks
   * - H3
     - Inserted after placement, the ionogram pool (about 1,265 sites) would take sites of the room square or push the stage's logic away
     - moderate
     - The blockage at global placement is the room square plus the pool's part beside it, and the room check counts spare sites as occupied
     - ``make check-eco-room`` on run r23: 4,308 free sites within 80 um of the stage for 3,307 needed (run r21: 4,033), the nearest leaf with room 64.8 um away; the all-layer revision of run r24 adds 310 cells (limit 400)
   * - H4
     - A 100 um grid takes about 380 clusters, 139.9 mW and 58.5% with a flip-flop in each, over both caps
     - moderate
     - Pitch and flip-flop count derived from both caps: 120 um, a flip-flop in every third cluster
     - specification section 13.2; run r23: 271 clusters and 97 spare flip-flops, 57.94% at the start of placement by the placement report and 57.64% by ``make check-floorplan``, which counts the synthesized netlist's cells, 139.06 (the spares 0.57 mW of it; the cap of 139 mW is missed by 0.06 mW and stands in ``signoff/pending``) mW at the workload (sign-off)
   * - H5
     - A spare flip-flop kept from every change stops the tree builder from hanging it
     - moderate
     - Only the logic spares and ties are kept; the flip-flops get fixed places, and the base flow checks every spare's master and place at its end
     - the ECO stage's spare check and ``make check-spares`` on the routed base of run r23: 4,242 spares fixed in place, 97 flip-flops on leaves of their domains
