==============================
Kilmar-CSS integration notes
==============================

1 Block
=======

``kilmar_css`` is delivered as one flat hard block with ``LANES = 3``. Its outline is a 4:1 strip of 1,168.8 x 4,675.2 um running north-south between the HF front end (west) and the host fabric (east). Two revisions are delivered. The base revision tapes out, and the ECO revision adds the leaky ionogram accumulation of section 8 on the same outline, pins and grid.

2 Views
=======

``make views`` builds the hand-off views of the base revision from its routed database, and ``make views-eco`` those of the ECO revision. Both targets read the layout as it stands and never rerun a flow stage. Each view is rebuilt only when the database or another input changes, and a rebuilt view equals the previous one byte for byte. Table 1 gives the views and what the chip does with each.

.. table:: Table 1. Hand-off views

   ===================================  ============  ==========================================================================
   File                                 Format        Use at the chip
   ===================================  ============  ==========================================================================
   ``kilmar_css.gds``                   GDS           the layout, merged into the chip's stream
   ``kilmar_css.lef``                   LEF           abstract for placement, routing and the supply grid
   ``kilmar_css_<corner>.lib``          Liberty       timing model of the functional mode at each corner
   ``kilmar_css.v``                     Verilog       logical netlist without fillers, for simulation and flat timing
   ``kilmar_css_pg.v``                  Verilog       every cell with its supply connections, fillers included, for LVS
   ``kilmar_css_<corner>.spef``         SPEF          routed parasitics at each corner, for flat timing with ``kilmar_css.v``
   ``kilmar_css_func.sdc``, ``_shift``  SDC           the block's constraints of each mode as written from the routed block
   ===================================  ============  ==========================================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, those of sign-off. At the fast corner the block's cells are at 1.32 V and -40 C and its memories at 1.32 V and -55 C, since the kit gives no other fast model of either memory; the flow, sign-off and the fast Liberty model all use that pairing, and the hold of the memory inputs inside the block rests on it (specification section 2.3). The LEF, the three Liberty files and the two SDC files are committed in ``views/base/`` and ``views/eco/``, each with a first line that names the make target that wrote it. The GDS, the netlists and the SPEF stay in the build folder (``build/handoff/base/`` and ``build/handoff/eco/``), where ``checksums.sha256`` lists the SHA-256 sum of every view of the revision.

The parasitics are extracted once with the platform's rules and the kit's via resistances. The slow SPEF takes that capacitance 1.12 times and the fast SPEF 0.88 times, as sign-off does, through the ``C_UNIT`` line of its header, and the resistances are the same at every corner.

Each timing model is written in a session that loads its corner alone, with that corner's SPEF and the functional constraints without their port drivers, because a model counts the driver of the clock port into every arc. The models carry the block's derates of 5% on cells and nets, so the chip must not derate the ``kilmar_css`` instance again. Only the functional mode is modelled. Scan shift is timed from the netlist, the SPEF and ``kilmar_css_shift.sdc``, or from the model's scan arcs, which the functional mode keeps.

The SDC files are written from the routed block with all three corners loaded. Each port budget counts from a named register clock pin (``-reference_pin``), the one whose clock arrival lies nearest the mean at every corner (section 5). A chip that times the block flat must add the instance path to these pin names.

The views of a release come from one ``make signoff`` on a clean checkout. It rebuilds the base to GDS with its views, runs ``signoff run signoff/kilmar_css.toml --record`` and the project's own checks, then rebuilds the ECO revision (patched RTL, its synthesis, the ECO stage on the routed base, GDS and views), runs ``signoff run signoff/kilmar_css_eco.toml --record`` and the revision's own checks, and ends with one verdict line a revision. Sign-off compares the committed LEF, Liberty and SDC files with the views that it rebuilt. After it, ``signoff run signoff/kilmar_css.toml --release`` and ``signoff run signoff/kilmar_css_eco.toml -D base_dir=build/flow --release`` apply the release bars to the same build.

3 Pins and edges
================

The abstract lists the signal pins in the order of the routed DEF and the supply pins last. ``make check-views`` holds the abstract to the DEF: outline, class, pin names and order, directions, layers and shapes, pins on the outline, and obstructions over every layer that the block wires. Table 2 gives the span of each interface along its edge. Within a span the pins of different buses interleave, and the LEF gives the place of each.

.. table:: Table 2. Pin edges

   ====================================================  =====  ======  ==========================
   Interface                                             Edge   Layer   Span along the edge (um)
   ====================================================  =====  ======  ==========================
   ``smp_valid``, ``smp_pps``                            west   Metal3  y 1,565.3 to 1,566.2
   ``smp_i``, ``smp_q``                                  west   Metal3  y 1,939.1 to 1,965.2
   AHB-Lite slave, ``irq``                               east   Metal3  y 1,533.4 to 1,604.8
   ``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``      east   Metal3  y 1,982.8 to 1,997.1
   ``scan_en``, ``scan_in``                              south  Metal2  x 12.0 to 289.4
   ``scan_out``, ``scan_mode``, clocks and resets        south  Metal2  x 316.3 to 351.8
   ====================================================  =====  ======  ==========================

The AHB-Lite inputs of the second east span are not read by the block.

Signals use Metal1 to Metal5, and the abstract closes Metal1 to TopMetal1 over the whole outline. The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps of section 7. TopMetal2 belongs to the chip and holds no shape of the block.

4 Clocks and resets
===================

``clk_sample`` (128 MHz) and ``clk_fabric`` (100 MHz) are asynchronous to each other and enter at the south edge. Both run at 25 MHz in scan shift. ``rst_sample_n`` and ``rst_fabric_n`` are asynchronous and active low, and each must be held for at least 32 cycles of the slower running clock (320 ns in functional mode). A reset of one domain alone is allowed at any time, and the specification gives what it does.

The clock trees delay each clock from its port to the registers, and every memory is clocked about 0.6 ns ahead of the flip-flops that its pins join. Table 3 gives the insertion delay of each clock at each corner. The mean is taken over the registers and is the reference of the port budgets. The earliest arrival is at a memory clock pin with the early derate, the latest at a register with the late derate. The Liberty range is the models' clock tree path at the smallest input slew, without derates.

.. table:: Table 3. Clock insertion delay (ns), views of the run r28 layout

   ==============  ================  ======  ========  ======  ==============
   Clock           Corner            Mean    Earliest  Latest  Liberty range
   ==============  ================  ======  ========  ======  ==============
   ``clk_sample``  slow_1p08V_125C   4.668   3.653     5.113   3.84 to 4.87
   ``clk_sample``  typ_1p20V_25C     2.944   2.298     3.201   2.42 to 3.08
   ``clk_sample``  fast_1p32V_m40C   2.007   1.565     2.166   1.65 to 2.10
   ``clk_fabric``  slow_1p08V_125C   3.987   3.250     4.233   3.42 to 4.20
   ``clk_fabric``  typ_1p20V_25C     2.532   2.067     2.690   2.18 to 2.72
   ``clk_fabric``  fast_1p32V_m40C   1.748   1.437     1.868   1.51 to 1.85
   ==============  ================  ======  ========  ======  ==============

The figures come from the reports of ``make views`` (``arrival_func.rpt`` and ``latency_<corner>.rpt``) on the routed database of run r28, and the Liberty range from the committed models in ``views/base``. The chip's clock tree must balance the registers that talk to the block against the mean of the same corner.

5 Port timing
=============

The port budgets count from the mean arrival of the port's clock at the block's registers (Table 3). Table 4 gives the budgets and the drivers and loads under which the block is signed off.

.. table:: Table 4. Port budgets (functional mode)

   =====================  ===========  ================  ============================
   Ports                  Clock        Budget            Driver and load
   =====================  ===========  ================  ============================
   ``smp_*``              clk_sample   input 3.1 ns      driven by ``sg13g2_buf_4``
   ``ahb_*`` inputs       clk_fabric   input 4.5 ns      driven by ``sg13g2_buf_4``
   ``ahb_*`` outputs      clk_fabric   output 5.0 ns     10 fF
   ``irq``                clk_fabric   output 5.0 ns     10 fF
   ``scan_in``, ``out``   chain clock  2.0 ns each way   ``sg13g2_buf_4``, 10 fF
   =====================  ===========  ================  ============================

Every output leaves the block through a buffer, and an output whose driver stands more than 100 um from its pin has a second buffer at the pin, so the long wire of a scan chain's last net lies inside the block between two buffers. The constraints hold every output to a transition of 0.75 ns at the load of 10 fF in both modes, and sign-off checks that limit.

Table 5 gives the windows that the models set at the block's clock pins, at the smallest input slew and a load of 10 fF, and the largest output transition of the slow model at its smallest load. Setup and clock to output are the largest values at the slow corner, hold the largest and clock to output the smallest at the fast corner. A negative setup lets the data arrive after the clock edge at the pin, because the clock trees delay the capturing registers. Every output pin of the models has a ``max_transition`` of 2.507 ns at the slow corner.

.. table:: Table 5. Port windows of the timing models (ns), committed base views of run r28

   =================================  ===========  ===========  ==========  ============  ============  ==================
   Ports                              Clock        Setup, slow  Hold, fast  Output, slow  Output, fast  Transition, slow
   =================================  ===========  ===========  ==========  ============  ============  ==================
   ``smp_*``                          clk_sample   -2.92        1.78
   ``ahb_*`` inputs                   clk_fabric   0.36         1.45
   ``ahb_*`` outputs, ``irq``         clk_fabric                            6.67          2.15          0.117
   ``scan_in[30:0]``                  clk_sample   -1.77        1.85
   ``scan_in[31]``                    clk_fabric   -2.79        1.44
   ``scan_out[30:0]``                 clk_sample                            8.42          2.36          0.192
   ``scan_out[31]``                   clk_fabric                            5.22          2.22          0.061
   =================================  ===========  ===========  ==========  ============  ============  ==================

``python3 scripts/liberty_windows.py views/base`` prints the figures of Table 5 from the committed models, with the pin of the largest transition, and the models' clock tree path ranges. The Liberty range of Table 3 was printed by it on the same models.

The resets carry a setup arc only, from the 7.8 ns bound on their spread. ``scan_en`` and ``scan_mode`` carry no arc, because both modes hold them by case analysis, so the chip must change them only while both clocks are stopped. No path from a port crosses to the other clock, so the crossing bounds, which the models leave out, change no arc.

6 Power
=======

The block is fed over its TopMetal1 straps. Table 6 gives the straps, which run north-south over the whole core. The x figures are strap centers.

.. table:: Table 6. Supply pins on TopMetal1

   =======  ======  ==========  ================  ================
   Net      Straps  Width (um)  x of straps (um)  y span (um)
   =======  ======  ==========  ================  ================
   ``VSS``  15      2.2         25.6 + 75.6 k     14.5 to 4,657.6
   ``VDD``  15      2.2         63.4 + 75.6 k     14.9 to 4,657.2
   =======  ======  ==========  ================  ================

Here k runs from 0 to 14, so a ``VDD`` strap lies 37.8 um east of each ``VSS`` strap. The chip's TopMetal2 straps run east-west over the block and join each TopMetal1 strap of their net through TopVia2 cuts where they cross it. A crossing holds one column of cuts across the 2.2 um strap, and the width of the TopMetal2 strap sets the number of cuts in that column (a 0.9 um cut every 1.96 um). The block holds no TopMetal2, so the chip places its straps at any pitch, and the kit's TopMetal2 spacing rules apply between them as anywhere on the chip.

Table 7 gives the power of the sustained workload at the typical corner.

.. table:: Table 7. Power at the sustained workload (typical corner, run r21; run r15 of release 1.0 beside it)

   ==============================  ============  ============
   Part                            Run r21 (mW)  Run r15 (mW)
   ==============================  ============  ============
   Total                           137.4         165.6
   Clock network                   33.8          39.1
   Sequential cells                77.6          98.0
   Combinational cells             22.0          n/r
   Memories                        4.1           4.1
   Leakage                         0.03          0.04
   ==============================  ============  ============

At 1.2 V the total is 115 mA, about 8 mA for each ``VDD`` strap. With the straps fed along their whole length the static drop is 0.45% (5.4 mV) of the supply (run r21; 0.39% in run r15), against a limit of 3% on each rail for the block alone. In a chip the limit is shared between the block and the levels above it, since their drops add, so the chip's TopMetal2 grid decides the real figure.

7 Scan
======

The block has 32 scan chains of the flow's scan flip-flops, stitched by placement. Chains 0 to 30 shift on ``clk_sample`` and chain 31 on ``clk_fabric``. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. In shift mode ``scan_en`` and ``scan_mode`` are 1, and both clocks run at 25 MHz. ``scan_mode`` opens the clock gates and bypasses the reset synchronizers. Table 8 gives the chain lengths.

.. table:: Table 8. Scan chains (base revision, runs r15 and r21)

   ========================  ===========  ======================
   Chains                    Clock        Flip-flops per chain
   ========================  ===========  ======================
   0, 4, 8, 13, 17, 22, 26   clk_sample   630
   the other chains to 30    clk_sample   631
   31                        clk_fabric   946
   ========================  ===========  ======================

The chains hold all 20,500 flip-flops of the block. ``make scan-shift`` shifts a pattern through each chain of the routed netlist.

8 ECO revision
==============

The ECO revision adds the leaky ionogram accumulation (specification, section 11) and its control bit ``CTRL[1]`` (``LEAKY``, interface, section 3.3). It adds about 140 gates and three flip-flops, most of them on the ionogram's read-modify-write path beside its memories, and the new flip-flops join existing clock leaves and scan chains. The outline, the pins, the supply grid, the macros and the clock trees stay as in the base revision, so the chip places either revision in the same place with the same grid.

``make views-eco`` writes its views from the ECO database into ``build/handoff/eco/``, checks its abstract against the ECO layout as in section 3, and ``make views-eco-update`` copies the committed views into ``views/eco/``. The chip takes all views of one revision together, because the timing models, netlists, SPEF and GDS of the two revisions differ. The scan chains of the ECO revision are longer by the new flip-flops, as its own scan chain report gives.
