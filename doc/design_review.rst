==========================
Kilmar-CSS design review
==========================

1 Method
========

The plan was reviewed against the requirements by reviewers who had no part in it. Each worked concrete cases through the plan and reported only faults that it could show with a failing case. The plan was then fixed. Later work that changes the architecture gets the same review. A second reading of the plan added the cases S1 to S6.

2 Findings
==========

Table 1 gives each finding, its fix and the test or run that covers it. Bench runs are named as ``+test=NAME`` of the top-level testbench, flow runs by their record under runs/.

.. table:: Table 1. Findings

   ====  ===========================================================  ========  ================================================================  ===========================================================
   No.   Failing case                                                 Severity  Fix                                                               Cover
   ====  ===========================================================  ========  ================================================================  ===========================================================
   R1    A 32-bit frequency has a rate step of 238 kHz/s, so a        serious   48-bit rate and frequency, 32-bit phase from the top bits         bench ``chirp_dwell``: a matched chirp stays in one bin over
         100 kHz/s sweep rounds to zero and drifts 26 bins a frame              (step 3.6 Hz/s)                                                   a dwell, bit-exact with the reference model
   R2    The detector gave peaks only after eight frames, so a track  serious   For track frames the detector reports, every frame, the largest   bench ``detect_track``: one correction per track frame,
         loop corrected once in 1.02 s with no neighbours                       bin of a window with both neighbours                              CTX_TRACK, CTX_CORR and rows equal to the model
   R3    Nothing returned a context to search; eight false            serious   Loss-of-lock rule, link freed after its row drains, row cleared   bench ``links_loss``: 24 detections with 8 links, then the
         detections held every link and a ninth reused link 0                  on assignment, a detection without a free link counted            signal stops
   R4    The throughput figure read 32.0 while 23 of 24 contexts      moderate  Frames transformed over whole frame periods, per context,         bench ``workload``: ``FIGURE sample_rate_msps``, drop
         lost every frame                                                       times samples per frame, over the window; drop counters zero      counters read zero
   R5    Below a ratio of 49 the engine cannot transform 24 frames    moderate  Ratio registers clamp at 64                                       bench ``ratio_clamp``: 16 written, 64 read and used
         a period
   R6    "Parity of the address" read as the lowest bit puts both     minor     Bank is the exclusive OR of all eight address bits               reference model: bank conflicts 0 (lowest bit: 896 of
         points of a butterfly in one bank in seven of eight stages                                                                                1,024); bench ``workload``: no frame lost
   R7    A one-domain reset left the other half of each crossing      serious   Both halves reset by either reset, start-of-row bit, ERROR while  bench ``reset_sample``, ``reset_fabric``, ``reset_both``,
         running, misframing rows and completing stale writes                   the crossing is in reset, minimum reset length                    ``reset_sweep``
   R8    A sample-only reset put the detector back to its defaults    serious   Configuration reloaded from the fabric copy after the reset,      bench ``reset_sample``: configuration written before the
         while the register read the new value                                  ERROR until the reload ends, sticky status bit                    reset is in use after it
   R9    The leaky term in series with the adder missed the stage     serious   One bin an access, old-value flip-flop, adder stage flip-flop     base timing report on the ionogram adder stage (runs/);
         by about 4 ns                                                          to flip-flop, 3 ns slack and room for 300 cells                   the change's own sign-off run
   R10   26,000 flip-flops in chains of at most 1,000 need more       moderate  32 chains                                                         scan shift simulation through every chain; chain check in
         than 16 chains                                                                                                                            CI
   R11   A search/track change mid-frame mixed two ratios in a        moderate  Ratio changes only at the context's own frame boundary           bench ``ratio_change``: rows and context registers equal
         frame and moved the context out of its stagger slot                                                                                       to the model with track ratio 128
   R12   The flip-flop count needed about 6.8 mm2, not 5.4            serious   Flip-flop table from the bit widths, trial outline 1,300 x        first placed run: cell area, flip-flops and utilization
                                                                                5,200 um, LANES lowered if needed                                 by the floorplan check
   R13   SRAM inputs need 0.85 to 0.99 ns hold at the slow corner     serious   Macro clock pins about 0.5 ns early, delay cells in the pin       hold at slow and fast after the clock tree; global route of
                                                                                channels with room kept                                           the channels
   R14   The cell ceiling was above the machine's sign-off capacity,  serious   LANES set after the first placed run; macros found by query       first synthesis and placement with cells per unit (runs/)
         and LANES changed the macro count
   R15   Two 256x32 side by side are wider than the macro column      moderate  Narrowed west column beside them or stacked pin-facing pairs     floorplan and global route of the center band (runs/)
   S1    A lost lock in mid-row never frees its link, and eight such  serious   The lock unit closes the row at loss; the ionogram drains the     bench ``links_loss``
         losses stop all tracking                                               partial row with its frame count, then frees the link
   S2    The frame in flight at a search/track change is processed    serious   Every frame carries its mode and count from its first sample;     bench ``detect_track``, ``ratio_change``
         with the wrong bin spacing                                             units act on the tag; a decision frame ends each dwell; the NCO
                                                                                is moved to the detected peak as the track ratio takes effect
   S3    A ratio change without clearing the CIC corrupts the first   serious   The decimator is cleared as the first sample of a frame at a      bench ``ratio_change``; lane unit test
         points of the new frame                                                new ratio or hypothesis passes each stage
   S4    An asynchronous reset of one domain clears crossing flops    serious   Each crossing half is cleared synchronously from a synchronized   bench ``reset_sweep``; crossing check of the sign-off
         that feed running logic in the other                                   copy of the other domain's reset; data registers unreset
   S5    After a fabric reset alone the host's and the scanner's      moderate  Reload after either reset; the scanner stops at a fabric reset    bench ``reset_fabric``
         configurations disagree                                                and restarts only when the host sets RUN
   S6    Ionogram bins overflow, so the strongest return reads as     moderate  Power scaled to 24 bits with saturation, rows of at most 255      bench ``detect_track`` rows; specification 3.10
         zero                                                                   frames
   ====  ===========================================================  ========  ================================================================  ===========================================================
