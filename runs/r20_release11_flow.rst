=====================================================
Run r20: release 1.1 flow, gated netlist on even trees
=====================================================

Run r20 is the flow of commit 5aa315e, the gated synthesis and the even clock trees of run r19 with three fixes (commits 97677fb, 90fea84, e17c4e9 and 5aa315e), through the ECO stage at 8 threads, with the project's own checks on the routed layout. It is not signed off. ``make ci`` on a fresh clone of the same commit passed, every check with its failing case, in 21 minutes. Table 1 gives its figures against run r15 and the targets of release 1.1.

.. table:: Table 1. Run r20 against run r15 (slow corner unless said; the flow's own extracted timing)

   =========================================  ==============  ==============  ================
   Figure                                     Run r15         Run r20         Release 1.1
   =========================================  ==============  ==============  ================
   Synthesized cells                          111,025         102,150         n/a
   Clock gates inferred                       0               111             idle banks
   Global route overflow, first and last      0, 0            0, 0            0
   Setup, ``clk_sample`` (flow, extracted)    +0.582          +0.373 ns       +0.40 (sign-off)
   Setup, ``clk_fabric`` (flow, extracted)    +1.204          +0.739 ns       met
   Hold, fast (flow, extracted)               +0.066          +0.100 ns       +0.030
   ``clk_sample`` skew across registers       0.72            0.441 ns        at most 0.45
   ``clk_sample`` skew by tap (S, C, N)       0.33, 0.53,     0.228, 0.441,   at most 0.35
                                              0.24            0.216 ns
   ``clk_fabric`` skew                        0.48            0.120 ns        at most 0.35
   ``clk_sample`` mean insertion              4.79            4.12 ns         at most 4.79
   Memory leads                               0.35-0.63       0.45-0.58 ns    0.30-0.80
   Hold delay cells                           1,604           1,609           at most 1,604
   Adder-stage reserve                        4.135           3.620 ns        at least 3
   Leaky ECO, cells added or moved            310             260             at most 400
   Room for the late change                   passes          fails           passes
   =========================================  ==============  ==============  ================

The timing figures of both runs in this table are the flow's own. Sign-off read the setup of run r15 74 ps worse than the flow (+0.508 ns against +0.582 ns), but the partial sign-off below read run r20's setup 84 ps better than its flow (+0.457 ns).

A partial sign-off run on the same build, ``signoff run signoff/kilmar_css.toml --only slack,power,clocks``, passed its three checks (39, 4 and 16 items) and gave these figures, which are not a sign-off of the release:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 209 s
   PASS  clocks       16 of 16 items passed, 424 s
   figures: power_mw=136.44 period_ns=7.8125 setup_slack_ns=0.45716 hold_slack_ns=0.078172
   SIGNOFF PARTIAL kilmar_css (not signed off): 3 passed

.. table:: Table 2. Partial sign-off of run r20 against run r15

   ========================================  ===========  ===========  ==============
   Figure (sign-off)                         Run r15      Run r20      Release 1.1
   ========================================  ===========  ===========  ==============
   Power at the workload, typical            165.6 mW     136.4 mW     at most 157 mW
   Clock network power                       39.1 mW      32.9 mW      n/a
   Sequential power                          98.0 mW      77.7 mW      n/a
   Setup, func, slow                         +0.508 ns    +0.457 ns    at least +0.40
   Hold, every corner, both modes            +0.034 ns    +0.078 ns    at least +0.030
   ========================================  ===========  ===========  ==============

The power fell by 29.1 mW, against the 15.6 mW that section 12 of the specification estimated from the chosen banks. The gated set holds idle counters beyond the chosen banks, 8,888 fewer cells switch after the multiplexers went, and the trees changed too; the share of each has not been taken apart. The worst setup path runs from the AHB write data into the configuration crossing's held request, and the worst hold from ``scan_in[3]`` in both modes.

r20_route.png shows the routed layout of run r20, drawn from its DEF by ``make picture``.

1 Fixes over run r19
====================

- The repairs read crosstalk from switching neighbours, which sign-off does not time. On the gated netlist the AHB read path into ``u_host.hrdata_q`` read 0.39 ns short under that view while its real slack was +0.63 ns, and the balance and route stages each resized about 6,800 cells and added 1,300 to 1,600 buffers, which overfilled the last global route by 9 tracks. Setup repair now reads no coupling, as hold repair already did, and the route stage repairs setup again only where the constraints' own slack misses. Both global routes end with no overflow.
- The detector's RTL-gated branch is fed from the trunk on the gated netlist and had ended 0.82 ns after every tap, since the delay lines were trimmed to the latest tap alone. The lines now count a gate fed from the trunk with the taps.
- The ECO stage's slew and load repair buffered a long scan link and sped up a launch into a detector memory, whose input then missed hold by 0.26 ns at the slow corner (hold time 0.86 ns). The stage now repairs hold again after that repair.

2 What is open
==============

- Skew within the center tap, 0.441 ns against 0.35. It is a broad spread over the tap's 727 leaves, from the transform memories' read registers (early, near y 2,600 um) to lane 0's NCO and the lock table near row FIFO bank F0 (late, near y 1,800 um), which the subtree evening within 60 um leaves.
- Hold delay cells, 1,609 against 1,604. The ECO stage's new hold repair adds 36.
- Room for the late change. 3,298 usable sites within 80 um of the read-modify-write stage for 3,307 needed, because the room square of 6,000 um2 is cut across rows and sites and the ring around it is full; and the nearest ungated leaf with two spare loads lies 88.1 um from the stage. A square of whole rows and sites shifted the placement so that the first global route overflowed at the north-west corner of row FIFO bank F0 in two trials, so it was not kept.
- Setup read +0.373 ns in the flow and +0.457 ns at the partial sign-off; the whole sign-off must confirm it.
- The whole sign-off of both revisions, the release runs, the views and the integration notes.
