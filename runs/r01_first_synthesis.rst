=====================================================
Run r01: first synthesis at three, four and six lanes
=====================================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the functional constraints, registers kept under their RTL names and no scan. The estimate uses ideal clocks and wires by fan-out.

.. table:: Table 1. First synthesis

   =======  ========  ==========  ===========  =========  ==========
   LANES    Cells     Registers   Area (mm2)   WNS (ns)   TNS (ns)
   =======  ========  ==========  ===========  =========  ==========
   3        110,928   20,500      3.18         -1.32      -149
   4        138,682   25,636      3.79         -1.53      -230
   6        197,725   36,047      n/r          n/r        n/r
   =======  ========  ==========  ===========  =========  ==========

The area includes the macros; n/r marks a figure the run at six lanes did not record. Six lanes come to about twice the planned 102,000 cells, above the sign-off capacity of about 150,000 synthesized cells, and the flow could not place them within the 7 mm2 ceiling at 58% (run r02). Three lanes are nearest to the planned size, so ``LANES`` was set to 3.

The worst path at three lanes is a 16 x 8 partial product of the mixer, from the oscillator register to the first product register (8.6 ns against 7.3 ns), built by synthesis from two-input cells with fan-out-based wires. Placement and repair decide it (run r03).

Unit counts at six lanes (synthesis of each unit alone): a lane about 23,700 cells and 4,400 flip-flops (the pruned CIC 10,000 and 2,400), the lock unit 23,600 and 4,700, the transform engine 8,300 and 1,040, the detector 5,300 and 980, the ionogram 2,300 and 520, the host interface, crossings and row FIFO about 7,400 and 2,150.
