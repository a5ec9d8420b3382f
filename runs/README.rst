============
Flow runs
============

Table 1 lists the runs that decided something. Each has a record beside this file. Timing is at the slow corner; before the clock tree, clocks are ideal.

.. table:: Table 1. Runs

   =====  ====================  ===========  ===========  ==========  ============  ==========  =====  ============
   Run    Stage reached         WNS (ns)     TNS (ns)     Hold (ns)   Overflow      DRC count   LANES  Area (mm2)
   =====  ====================  ===========  ===========  ==========  ============  ==========  =====  ============
   r01    synthesis             -1.32        -149         n/r         n/r           n/r         3      3.18 (cells)
   r02    placement             -6.44        -4,964       n/r         305           n/r         4      6.73 (die)
   r03    placement             -2.22        -409         -0.69       n/r           n/r         3      6.73 (die)
   r05    bench and mutants     n/a          n/a          n/a         n/a           n/a         3      n/a
   r06    placement             +0.47        0            -0.71       402           n/r         3      5.46 (die)
   r07    sign-off timing       +0.61        0            +0.09       1             0           3      5.46 (die)
   r08    sign-off, whole       +0.54        0            +0.09       1             0           3      5.46 (die)
   r09    routing               +0.48        0            +0.11       3             0           3      5.46 (die)
   r10    sign-off, stopped     +0.72        0            +0.11       1             0           3      5.46 (die)
   r11    sign-off, whole       +0.70        0            +0.08       1             0           3      5.46 (die)
   r12    leaky ECO, in parts   +0.70        0            +0.08       n/r           0           3      5.46 (die)
   r13    sign-off, clean       +0.35        0            +0.01       3             0           3      5.46 (die)
   r14    leaky ECO, sign-off   +0.35        0            +0.01       n/a           n/r         3      5.46 (die)
   r15    sign-off, clean       +0.51        0            +0.03       0             0           3      5.46 (die)
   r16    leaky ECO, sign-off   +0.51        0            +0.03       n/a           0           3      5.46 (die)
   r17    release, both         +0.51        0            +0.03       0             0           3      5.46 (die)
   r18    release 1.0.1, both   +0.51        0            +0.03       0             0           3      5.46 (die)
   r19    1.1 trials, routing   +0.47        0            n/r         0, 9          n/r         3      5.46 (die)
   r20    1.1 flow, routing     +0.37        0            +0.10       0             0           3      5.46 (die)
   r21    release 1.1, both     +0.62        0            +0.08       0             0           3      5.46 (die)
   r22    release 1.1, one run  +0.62        0            +0.08       0             0           3      5.46 (die)
   r23    1.2 base, spares      +0.58        0            +0.07       0             0           3      5.46 (die)
   r26    RTL changes, both     +0.09        0            +0.08       2             0           3      5.46 (die)
   r27    memory lead, both     +0.41        0            +0.09       1             0           3      5.46 (die)
   r28    row mends, both       +0.57        0            +0.05       0             0           3      5.46 (die)
   r29    leaky margins, both   +0.54        0            +0.05       n/a           0           3      5.46 (die)
   =====  ====================  ===========  ===========  ==========  ============  ==========  =====  ============

n/r marks a figure the run did not record and n/a one that does not apply. Through run r06, WNS and TNS are by the constraints alone with ideal clocks on placement estimates (run r06 reads -0.55 ns under the router's sign-off aim). From run r07 on they are with the clock trees on extracted parasitics: sign-off's own figures where the run reached its timing group (r07, r08, r11, r13), else the flow's (r09, r10). Overflow is the global route's before detailed routing, DRC count the router's violations and, from run r08, sign-off's DRC. Hold is at the fast corner.

The routed layouts of runs r11, r13 and r15 are shown in r11_route.png, r13_route.png and r15_route.png, drawn from their DEFs with the supply grid hidden (``make picture``). runs/signoff.csv holds the figures of run r28 for both revisions, as ``signoff run signoff/kilmar_css.toml --record`` and ``signoff run signoff/kilmar_css_eco.toml --record`` wrote them in ``make signoff-base`` and ``make signoff-eco``; git history keeps those of runs r15 to r18 (release 1.0 and 1.0.1). r11_paths.rst, r13_paths.rst and r15_paths.rst hold the worst path of each timing group, cut from the sign-off reports by ``scripts/path_excerpts.py`` (``make path-excerpts``). Run r12 is the leaky-ionogram ECO laid onto run r11 (r12_leaky_eco.rst), signed off in parts, since its whole run ran out of memory. Run r14 is the same ECO made again on the base of run r13, with its sign-off in r14_leaky_signoff.rst. Run r16 is the ECO on the base of run r15, which tapes out (r16_leaky_eco.rst, with r16_eco_region.png, drawn by ``make leaky-picture``), and run r17 the release runs of both revisions (r17_release.rst). Run r18 is release 1.0.1: one ``make signoff`` that rebuilt and signed off both revisions from a fresh clone, then the release runs of both on the same build (r18_release.rst); it wrote runs/signoff.csv equal to the committed file, whose rows now stand for its two whole recorded runs. Run r19 holds the first trials of release 1.1 (r19_release11_trials.rst): WNS is the flow's own on the gated layout with the release-1.0 trees, and the overflow that of the last global route of the gated and the gated, even-tree layouts. Run r20 is the release-1.1 flow of the main line through the ECO stage, not signed off (r20_release11_flow.rst), with the flow's own timing. Run r21 is release 1.1 (r21_release11.rst): the base signed off from a fresh clone of commit 4fd8ea4, the leaky revision after a mend of its ECO stage in the same clone on commit 7eda4a6, and the release runs of both; it rewrote runs/signoff.csv with the figures of release 1.1, shows its layout in r21_route.png and the worst path of each timing group in r21_paths.rst, and lists the trials of the run that were not kept. Run r22 is release 1.1 signed off by one uninterrupted ``make signoff`` on a fresh clone of commit 7f1c282, then the release runs of both revisions on the same build (r22_release11_signoff.rst); its layouts are byte for byte those of run r21. r17_enable_banks.csv and r17_enable_units.rst are written by ``scripts/enable_activity.py`` (``make enable-activity``) from the sign-off run of run r17, and give the enable banks, their activity and the saving of gating them (specification section 12). r21_power_split.rst is written by ``scripts/power_split.py`` (``make power-split``) from the per-instance power of the base's sign-off runs of runs r17 and r21 and the synthesis register report of run r21, and takes the saving of release 1.1 apart by class of cell (specification section 12, Table 23). Runs r23 to r25 are the first layouts of release 1.2 (r23_release12.rst): the base with its spare cells and one whole recorded sign-off run of it (run r23, with r23_spares.png, drawn by ``make spare-picture``), and the all-layer and metal-only revisions laid on it (runs r24 and r25), each with a partial sign-off run; the table's row gives run r23, and r23_flow_vs_signoff.rst, written by ``scripts/flow_vs_signoff.py`` (``make flow-vs-signoff``), sets the flow's worst slack of every path group against sign-off for all three layouts. Run r26 lays both revisions again on the RTL changes of specification section 10, with the output port limit, the scan guard on every synchronizer and the spare grid derived again (r26_mends.rst, with r26_route.png and r26_spares.png); its row gives the base's sign-off figures, and the overflow is the global route's listed in ``signoff/pending``. It rewrote runs/signoff.csv with the base's figures. Run r27 lays both revisions again with every memory hung inside its clock lead window and signs both off in one ``make signoff`` (r27_memory_lead.rst, with r27_route.png); its row gives the base's sign-off figures, and it rewrote runs/signoff.csv with the figures of both revisions. Run r28 mends two faults of the ionogram's row drain, lays both revisions again with the hold margins by end kind, the memories led by 0.6 ns and the stage of the late change kept by its room, and signs both off in one ``make signoff`` (r28_row_mends.rst, with r28_route.png); its row gives the base's sign-off figures, and it rewrote runs/signoff.csv with the figures of both revisions. Run r29 lays the leaky revision again on the base of run r28 with a routed repair that keeps the release 1.1 margins, records the trials of shallower clock trees for the power cap, none of them kept, and signs both off in one ``make signoff`` (r29_leaky_power.rst; r29j_trees.patch holds the flow changes of its trial r29j, written by ``git diff`` and not on the main line); its row gives the leaky revision's sign-off figures, the base's being run r28's, and it rewrote runs/signoff.csv with the figures of both revisions.
