==============================
Kilmar-CSS integration notes
==============================

1 Block
=======

``kilmar_css`` is delivered as one flat hard block with ``LANES = 3``. Its outline is a 4:1 strip running north-south between the HF front end (west) and the host fabric (east). The hand-off views are the GDS, the LEF abstract, Liberty timing views of each corner, the final netlist, SPEF and the SDC of each mode, built by ``make views`` from the routed database.

2 Pins and edges
================

Table 1 gives the edge of each interface.

.. table:: Table 1. Pin edges

   ==============================  =========  =========================================
   Interface                       Edge       Placement
   ==============================  =========  =========================================
   Sample port (``smp_*``)         west       at the center band, beside the port registers
   AHB-Lite slave, ``irq``         east       in the macro-free strip of the center band
   Clocks, resets, scan            south
   ==============================  =========  =========================================

Signals use Metal1 to Metal5. The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps. TopMetal2 belongs to the chip and is not used by the block.

3 Clocks and resets
===================

``clk_sample`` (128 MHz) and ``clk_fabric`` (100 MHz) are asynchronous to each other and enter at the south edge. Both run at 25 MHz in scan shift. ``rst_sample_n`` and ``rst_fabric_n`` are asynchronous and active low, and each must be held for at least 32 cycles of the slower running clock (320 ns in functional mode). A reset of one domain alone is allowed at any time; the specification gives what it does. At the slow corner the block's clock trees add 4.3 to 4.9 ns to ``clk_sample`` and 2.9 to 3.2 ns to ``clk_fabric`` (run r11); the port budgets of section 4 count from their mean.

4 Port timing
=============

The port budgets count from the mean arrival of the port's clock at the block's registers, so the chip's clock tree must balance its own registers at the boundary to that arrival. Table 2 gives the budgets and the drivers and loads under which they are signed off.

.. table:: Table 2. Port budgets (functional mode)

   =====================  ===========  ================  ============================
   Ports                  Clock        Budget            Driver and load
   =====================  ===========  ================  ============================
   ``smp_*``              clk_sample   input 3.1 ns      driven by ``sg13g2_buf_4``
   ``ahb_*`` inputs       clk_fabric   input 4.5 ns      driven by ``sg13g2_buf_4``
   ``ahb_*`` outputs      clk_fabric   output 5.0 ns     10 fF
   ``irq``                clk_fabric   output 5.0 ns     10 fF
   ``scan_in``, ``out``   chain clock  2.0 ns each way   ``sg13g2_buf_4``, 10 fF
   =====================  ===========  ================  ============================

Scan chain 31 shifts on ``clk_fabric``, chains 0 to 30 on ``clk_sample``. In shift mode ``scan_en`` and ``scan_mode`` are 1.

5 Power
=======

The block is fed over its TopMetal1 straps. The static IR-drop limit is 3% of the supply on each rail for the block alone. With the straps fed along their whole length the drop is 0.14% (1.7 mV) at 165.5 mW of the sustained workload (run r11); the chip's TopMetal2 grid decides the real feed. In a chip the limit is shared between the block and the levels above it, since their drops add.
