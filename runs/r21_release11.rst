===============================================
Run r21: release 1.1, both revisions signed off
===============================================

Run r21 is release 1.1: the gated synthesis and the clock trees evened on the first global route of runs r19 and r20, with four changes found on the way: the room for the late change, the router-only options moved into the tools' hooks, the port buffers of the ECO stage, and a slew limit in the leaky revision's ECO. The base half of ``make signoff`` ran on a fresh clone of commit 4fd8ea4 with an empty build folder, an empty home folder and the flow's threads pinned at 8. The leaky half of that run failed sign-off's slack check, so the revision's ECO stage was mended (commit 1b10ec6) and its views rebuilt (commit 7eda4a6), and ``make signoff-eco`` ran again in the same clone on commit 7eda4a6, whose base files equal those of 4fd8ea4, so the base's stages stayed as built. ``signoff run --release`` then ran on both configurations in that build. The clone lay inside the project's tree, so the lock check compared the locked files. One uninterrupted ``make signoff`` on a fresh clone of commit 7eda4a6 was not run. Section 4 gives the trials of this run that were not kept.

1 Verdicts
==========

.. table:: Table 1. Times of run r21 (UTC)

   ===================================================  ===========  ========
   Step                                                 Start        Duration
   ===================================================  ===========  ========
   Base: synthesis to GDS and views (commit 4fd8ea4)    23:00        5 min
   Base: sign-off run, whole                            23:05        49 min
   Base: own checks                                     23:54        21 min
   Leaky, first: sign-off run, failed slack             00:16        13 min, stopped
   Leaky, again (commit 7eda4a6): ECO, GDS, views       00:42        2 min
   Leaky, again: sign-off run                           00:43        54 min
   Leaky, again: own checks                             01:37        2 min
   Base release run                                     00:29        29 min
   Leaky release run                                    01:48        21 min
   ===================================================  ===========  ========

The base half ended with ``base: SIGNOFF PASS (kilmar_css: 4 n/a, 30 pass); own checks 15 of 15 passed``. In the first leaky half, sign-off's slack check failed one item: setup at the slow corner of the functional mode, -0.110 ns from ``ahb_haddr[9]`` to ``u_host.hrdata_q[1]``, through the revision's read-back cells (an ``or4_2`` driving a 313 um wire at a slew of 0.73 ns, then a ``nor4_1`` at 1.42 ns). The flow's own timing of the ECO read that path +0.595 ns on its estimates, so its setup repair had nothing to do. The ECO stage now holds the nets that its repair may change to a slew of 0.5 ns; it then resized 33 cells and put in 51 buffers, and a partial sign-off of the mended revision (``--only slack,electrical``, in a second build folder with the same base layout) passed with +0.222 ns. That first run was stopped after its frozen check passed; its figures are not recorded. The second leaky half and the release runs gave:

.. code-block:: text

   make signoff-eco   (second leaky half, commit 7eda4a6)
   signoff run signoff/kilmar_css_eco.toml -D base_dir=build/flow --out build/leaky/signoff --record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        39 of 39 items passed, 459 s
   PASS  frozen       6 of 6 items passed, 736 s
   PASS  power        4 of 4 items passed, 1444 s
   PASS  drc          3 of 3 items passed, 3242 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilmar_css_eco: 31 passed; not applicable: levels, faults, record
   leaky: SIGNOFF PASS (kilmar_css_eco: 3 n/a, 31 pass); own checks 10 of 10 passed

   signoff run signoff/kilmar_css.toml --release --out build/release_base
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1508 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilmar_css: 31 passed; not applicable: frozen, levels, faults

   signoff run signoff/kilmar_css_eco.toml -D base_dir=build/flow --release --out build/release_eco
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 605 s
   PASS  drc          3 of 3 items passed, 1186 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilmar_css_eco: 32 passed; not applicable: levels, faults

The base's own checks are the routing, floorplan (with its outline, gcell and pin cases), clock, adder-stage, equivalence, scan shift, four-state, room, hold-cell and views checks, and the revision's its size and frozen checks, equivalence, scan shift and four-state check, each with its failing case. Both record runs were whole runs, the kit's extra DRC rules included.

``signoff/pending`` holds two rows of the project's own (``flow:clk_sample_skew``, ``flow:clk_sample_tap_skew``) and none of sign-off's, so nothing was open. The record runs rewrote runs/signoff.csv with the figures of release 1.1, and the release runs held each revision's main figures within 2% of those rows.

2 Figures against run r15
=========================

Table 2 gives the targets of release 1.1 against run r15 (release 1.0) and run r20, the flow of the main line before the changes of this run. Sign-off's figures come from the record run of the base; the others from the project's checks on the routed layout of this run (``make check-clocks``, ``make hold-cells``, ``make check-eco-room``, ``make check-adder-stage``, ``make check-leaky-size``).

.. table:: Table 2. Release 1.1 against runs r15 and r20 (slow corner unless said)

   ============================================  ==============  ================  ==============  =====================
   Figure                                        Run r15         Run r20           Run r21         Release 1.1 target
   ============================================  ==============  ================  ==============  =====================
   Power at the workload, typical (sign-off)     165.6 mW        136.4 mW (part)   137.4 mW        at most 157 mW
   Clock network power (sign-off)                39.1 mW         32.9 mW (part)    33.8 mW         n/a
   ``clk_sample`` skew across registers          0.72 ns         0.441 ns          0.622 ns        at most 0.45 (missed)
   ``clk_sample`` skew, south tap                0.33 ns         0.228 ns          0.196 ns        at most 0.35
   ``clk_sample`` skew, center tap               0.53 ns         0.441 ns          0.622 ns        at most 0.35 (missed)
   ``clk_sample`` skew, north tap                0.24 ns         0.216 ns          0.146 ns        at most 0.35
   ``clk_fabric`` skew                           0.48 ns         0.120 ns          0.208 ns        at most 0.35
   ``clk_sample`` mean insertion                 4.79 ns         4.12 ns           4.34 ns         at most 4.79
   Hold delay cells (``make hold-cells``)        1,604           1,609             1,573           at most 1,604
   Setup slack, func (sign-off)                  +0.508 ns       +0.457 ns (part)  +0.625 ns       at least +0.40
   Hold slack, every corner and mode (sign-off)  +0.034 ns       +0.078 ns (part)  +0.081 ns       at least +0.030
   Memory leads                                  0.35-0.63 ns    0.45-0.58 ns      0.44-0.62 ns    0.30-0.80
   Late change, cells added or moved             310             260               303             at most 400
   Room for the late change (sites, leaf)        4,205, 47.7 um  3,298, 88.1 um    4,033, 61.1 um  3,307, within 80 um
   Adder-stage reserve                           4.135 ns        3.620 ns          3.871 ns        at least 3 ns
   Last global route overflow                    0               0                 0               0
   IR drop (sign-off)                            0.39%           n/r               0.45%           at most 3%
   Synthesized cells (sign-off's count)          111,025         102,150           102,137         n/a
   ============================================  ==============  ================  ==============  =====================

Run r20's sign-off figures came from a partial run (``--only slack,power,clocks``), marked "part". The estimate of specification section 12 for the chosen banks was 15.6 mW; the power fell by 28.2 mW from run r15, and the share of the gates, of the multiplexers that went and of the trees has not been taken apart. The ``clk_sample`` skew targets are missed and stand in ``signoff/pending`` (section 3). Hold delay cells by group are in specification section 7.3 (Table 7), the room in section 7.5 (Table 8), the clock arrivals in section 7.2. The worst path of each timing group, both modes, setup at the slow and hold at the fast corner, is in r21_paths.rst (``make path-excerpts``); the worst setup path runs inside the transform's butterfly (+0.625 ns), the worst hold into a row FIFO memory's data input (+0.081 ns at the fast corner, both modes).

The leaky revision's record run read setup +0.222 ns (functional mode, slow corner), hold +0.087 ns and 137.5 mW at the workload; its ECO added 303 cells and moved or resized none (``make check-leaky-size``, limit 400), and its frozen check passed.

r21_route.png shows the routed layout of this run, drawn from its DEF by ``make picture``.

3 Changes over run r20
======================

- Room for the late change (specification section 7.5). The square kept for the change lay across the halo of ionogram row memory I0, so three and a half of its 21 rows held no sites and the room check found 3,298 usable sites for 3,307. The square now moves row by row until rows cover it whole (11.34 um south here). On the gated netlist the registers round the stage sit behind gates, and the nearest ungated ``clk_sample`` leaf with two spare loads stood 88.1 um from the stage; the balance stage now brings the nearest such leaf's buffer within 60 um of the stage (from 94.6 um here). The room check passes: 4,033 sites, the leaf at 61.1 um with 5 of 8 loads, slew 0.103 ns.
- Router-only options. The flow's scripts gave the clock tree builder, the first design repair, the late change's extraction and its repairs options that only the router takes. They now come from the tools' hooks file as an option list per stage, and the flow's scripts keep to OpenROAD's commands and options. The flow's layout and the late change's came out byte for byte as before.
- Port buffers. A first ``make signoff`` on a fresh clone of commit 764e93c failed the base's electrical check on one item: ``scan_out[5]`` to ``[8]`` met logic with no buffer, because the balance stage's scan reorder ties each ``scan_out`` port to its chain's new last flip-flop and drops the port buffer of the placement (run r20's partial sign-off had not run that check). The ECO stage now gives each output port whose net also feeds logic its buffer back beside the pin (13 ports). Setup, hold, the hold cells and the room came out as before. That first run was stopped in its leaky half and is not recorded further.
- Slew limit of the leaky ECO (section 1): the nets that the revision's ECO repair may change are held to 0.5 ns of slew, the memories' limit at the slow corner.
- The hold cell count fell to 1,573 with the placement of the new room square; no change aimed at it.

The ``clk_sample`` skew targets are missed by three attempts, with the best figure from run r20 (0.441 ns across the registers and in the center tap): the release-1.0 trees on the gated netlist (run r19, 0.94 ns), the trees evened on the first global route (run r20), and the same flow with the room square and leaf of this run (0.622 ns). The north and south taps and ``clk_fabric`` meet their targets. The center tap's late end is the lock table and lane 2's control near row FIFO bank F0 (4.70 to 4.71 ns against the tap's mean of 4.31 ns); specification section 7.2 gives what is known of its cause. ``signoff/pending`` lists both figures under ``flow:clk_sample_skew`` and ``flow:clk_sample_tap_skew``.

4 Trials not kept
=================

Each trial ran the flow of commit a90155e (this run's room changes, before the port buffers) with one change, at 8 threads, and was judged at the balance stage's estimates and the last global route.

- Late subtrees moved beyond reach. A subtree that ends late finds no earlier net within the 60 um of the evening when its whole neighbourhood is late, so its first buffer was allowed to move beside an earlier net farther off, as a branch's does. On the estimates the center tap's late end fell only from 4.658 to 4.599 ns (the first evening had already moved the late subtree), and the last global route overflowed by one track outside the channels (tightest area x 633.6 to 662.4 um, y 1,497.6 to 1,526.4 um). Not kept.
- A third evening round after the gates and memories are hung. On the estimates the center tap's late end came back from 4.658 to 4.398 ns, but its early end fell to 3.758 ns (spread 0.64 ns), and the last global route overflowed by one track at x 705.6 to 712.8 um, y 1,512.0 to 1,519.2 um (vertical, 22 routes for 21 tracks), west of row FIFO bank F0's north-west corner, where the route stage stops. Not kept.
- The third round with placement keep-outs of 4 by 4 gcells at the west corner of each 256x32 row's pin edge. The overflow moved 22 um west (x 684.0 to 691.2 um, one track), among branch nets of the clock gates, and the changed placement ended the tap trees about 0.4 ns later on the estimates (center tap mean 4.689 ns). Not kept.

5 Stricter antenna deck
=======================

The stricter copy of the kit's antenna deck (as in run r18) was run once on each final GDS of this run (KLayout, one thread):

.. table:: Table 3. Stricter antenna deck on the GDS of run r21

   ========  =======  ========
   GDS       Markers  Run time
   ========  =======  ========
   Base      0        22 min
   Leaky     0        26 min
   ========  =======  ========

6 What was not run or not met
=============================

- The two ``clk_sample`` skew targets (section 3).
- ``make check-clocks`` lists 186 registers of the center tap that hang behind an evening pad whose net name ends in ``_even_6`` as a tap of their own; their arrivals lie inside the center tap's range, so no figure above changes, but the tap table of that check carries one row too many.
- The power saving has not been taken apart into its shares (gates, removed multiplexers, trees).
- The fabric domain's enable banks (``u_host``, ``u_row_fifo``, about 165 bits) stay ungated, since synthesis reads ``scan_mode`` into their enables as a crossing.
