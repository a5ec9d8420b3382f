=====================================================
Run r18: release 1.0.1, both revisions from one build
=====================================================

Run r18 is one ``make signoff`` on a fresh clone of commit bb056a9, with an empty build folder, an empty home folder and the flow's threads pinned at 8, followed by ``signoff run --release`` on both configurations in the same build. The clone lay inside the project's tree, so the lock check compared the locked files. ``make signoff`` now signs off both revisions in one call: the base half (GDS, views, ``signoff run signoff/kilmar_css.toml --record`` and its 15 own checks), then the leaky half (patched RTL, its synthesis, the ECO stage on the routed base, GDS, views, one whole ``signoff run signoff/kilmar_css_eco.toml --record`` and its 10 own checks).

1 Times and verdicts
====================

Table 1 gives the times of the run on a 15-core machine.

.. table:: Table 1. Times of run r18

   ===================================================  ===========  ========
   Step                                                 Start (UTC)  Duration
   ===================================================  ===========  ========
   Base: synthesis to GDS                               15:59        4.5 min
   Base: views                                          16:04        1 min
   Base: sign-off run (DRC 63 min of it)                16:05        63 min
   Base: own checks                                     17:08        25 min
   Leaky: patched RTL, synthesis, ECO, GDS and views    17:33        2 min
   Leaky: sign-off run (DRC 53 min of it)               17:35        53 min
   Leaky: own checks                                    18:28        2 min
   ``make signoff`` in all                              15:59        2 h 30 min
   Base release run                                     18:38        24 min
   Leaky release run                                    19:03        25.5 min
   ===================================================  ===========  ========

``make signoff`` ended with these lines and exit status 0:

.. code-block:: text

   signoff run signoff/kilmar_css.toml --record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        39 of 39 items passed, 455 s
   PASS  power        4 of 4 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 3782 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilmar_css: 30 passed; not applicable: frozen, levels, faults, record

   signoff run signoff/kilmar_css_eco.toml -D base_dir=build/flow --out build/leaky/signoff --record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        39 of 39 items passed, 333 s
   PASS  frozen       6 of 6 items passed, 789 s
   PASS  power        4 of 4 items passed, 1315 s
   PASS  drc          3 of 3 items passed, 3178 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilmar_css_eco: 31 passed; not applicable: levels, faults, record

   == sign-off verdicts ==
   base: SIGNOFF PASS (kilmar_css: 4 n/a, 30 pass); own checks 15 of 15 passed
   leaky: SIGNOFF PASS (kilmar_css_eco: 3 n/a, 31 pass); own checks 10 of 10 passed

Both record runs were whole runs, the kit's extra DRC rules included. The own checks of the base are those of run r15 (routing, floorplan with its failing cases, clocks, adder stage, equivalence, scan shift, four-state check, room for the late change, hold cells, views), and those of the revision its size and frozen checks, equivalence, scan shift and four-state check, each with its failing case.

The release runs on the same build then gave:

.. code-block:: text

   signoff run signoff/kilmar_css.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1295 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilmar_css: 31 passed; not applicable: frozen, levels, faults

   signoff run signoff/kilmar_css_eco.toml -D base_dir=build/flow --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 830 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilmar_css_eco: 32 passed; not applicable: levels, faults

``signoff/pending`` is empty, so nothing was open. A release of over 10,000 cells leaves out the kit's extra DRC rules, which both record runs above passed on the same layouts. The record check held each revision's main figures within 2% of its rows in runs/signoff.csv.

2 Figures against runs r15, r16 and r17
=======================================

The layout of run r18 is that of run r15: the routed DEF of the base came out byte for byte equal to that of runs r15 and r17, and the views of both revisions equal the committed ones. The record runs wrote runs/signoff.csv equal byte for byte to the committed file, whose base rows came from run r15 and whose revision rows came from the figure checks of run r16; they now stand for the whole runs of r18 too. Table 2 gives the main figures.

.. table:: Table 2. Figures of run r18 against runs r15, r16 and r17

   ========================  ==============  ===============  ==============  ===============  ======
   Figure                    Base r15, r17   Base r18         Leaky r16, r17  Leaky r18        Moved
   ========================  ==============  ===============  ==============  ===============  ======
   Setup slack (ns)          +0.5079         +0.5079          +0.5079         +0.5079          0%
   Hold slack (ns)           +0.0344         +0.0344          +0.0344         +0.0344          0%
   Power at workload (mW)    165.56          165.56           165.59          165.59           0%
   Cell area (um2)           2,516,030       2,516,030        2,519,460       2,519,460        0%
   Wire length (um)          7,519,820       7,519,820        7,550,950       7,550,950        0%
   Synthesized cells         111,025         111,025          111,036         111,036          0%
   Timed endpoints           88,808          88,808           88,823          88,823           0%
   Sign-off checks passed    29 (r15)        30               31 (r17)        31               n/a
   ========================  ==============  ===============  ==============  ===============  ======

No figure moved. The base passed one check more than in run r15 because the lock check, N/A in the clone of run r15 outside the project's tree, compared the locked files here (both limits files and the locked testbench). The revision's checks were first passed whole in this run; in run r16 its figures came from the eight figure checks of a partial run, and its whole sign-off from the release run of r17.

3 Views
=======

The views of both revisions were rebuilt from the layouts of this run. Table 3 gives the SHA-256 sums of the committed views, which equal those of ``build/handoff/base/checksums.sha256`` and ``build/handoff/eco/checksums.sha256``; sign-off's rebuilt check compared them too.

.. table:: Table 3. Committed views of release 1.0.1 (first 16 hex digits of SHA-256)

   ===================================  ================  ================
   View                                 Base              Leaky
   ===================================  ================  ================
   ``kilmar_css.lef``                   3648dd80ebc47f7c  6438ee44502a2a91
   ``kilmar_css_slow_1p08V_125C.lib``   a375f09b5afa1d7a  9a188b304a911f71
   ``kilmar_css_typ_1p20V_25C.lib``     5229241eb6ca0cad  08db51557f1e4dcb
   ``kilmar_css_fast_1p32V_m40C.lib``   5d4520d3cdb3721e  ef2a853845b44c36
   ``kilmar_css_func.sdc``              974a9db6d00ab8bf  cade1736d903f1b2
   ``kilmar_css_shift.sdc``             56ed618261c5936c  a22b63bb4fc975de
   ===================================  ================  ================

The GDS files differ from run to run only in the time stamp of their headers; the routed DEF is the record of the layout.

4 Stricter antenna deck
=======================

The kit's antenna deck counts a driver that only a higher metal joins, so it passes antennas at the edges of the memories. A stricter copy of it, made by the edit that the sign-off command's notes on the kit give, was run once on each final GDS of this run (KLayout, one thread, about 6 GB):

.. table:: Table 4. Stricter antenna deck on the GDS of run r18

   ========  =======  ========
   GDS       Markers  Run time
   ========  =======  ========
   Base      0        32 min
   Leaky     0        27 min
   ========  =======  ========

The revision's GDS had not been run through the stricter deck since its hold touch-up (run r16); it is clean.
