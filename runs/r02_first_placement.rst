==============================================
Run r02: first placement at four and six lanes
==============================================

The flow ran from synthesis to placement with the floorplan of the plan: macros in one column at the east edge, bands of lanes north and south of the center band, 32 scan chains stitched by placement. Repair stopped after repair_design; there was no timing repair yet.

.. table:: Table 1. First placement

   ===========================  ====================  ========================
   Figure                       LANES = 4             LANES = 6
   ===========================  ====================  ========================
   Die                          1,297 x 5,190 um      1,322 x 5,290 um (ceiling)
   Utilization at start         56.5%                 83.3%
   Longest scan chain           946                   1,130
   WNS / TNS (ns)               -6.44 / -4,964        -9.66 / -5,877
   Global-route overflow        305 tracks            21,961 tracks
   ===========================  ====================  ========================

Six lanes do not fit: at the 7 mm2 ceiling the utilization is 83% against the 58% rule, the chains exceed 1,000 flip-flops and global routing overflows. This confirms the choice of three lanes from run r01.

Two faults of the floorplan were found in the congestion report and fixed before the next run. The 12 um gap between the macro column and the east die edge was used as a vertical bypass and held 884 of 1,382 overflowing tracks, so Metal1 to Metal4 were blocked there outside the macro-free strip, and the overflow fell from 1,592 to 305 tracks. About 11,600 buffers of synthesis were removed at the floorplan, since placement buffers again by the wires it sees.

The worst path at four lanes was a CIC integrator's 60-bit carry chain over 0.15 to 0.26 pF wires, without timing repair.
