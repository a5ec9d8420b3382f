=================================
Run r03: placement at three lanes
=================================

The first run at ``LANES = 3`` added setup repair on placement estimates.

.. table:: Table 1. Placement at three lanes

   ===========================  =====================
   Figure                       Value
   ===========================  =====================
   Die                          1,297 x 5,190 um
   Utilization at start         43.7%
   WNS / TNS (ns)               -2.22 / -409
   Worst hold (ns, ideal)       -0.69
   ===========================  =====================

Three faults were read from the reports:

- The die was held wide by the smallest west column allowed beside the side-by-side transform banks (420 um), so the width that gives 58% (1,168 um) could not be used and the utilization started at 43.7%.
- The worst path was the read data of a capture memory: ``A_DOUT[61]`` drove 0.11 pF to a flip-flop far from the pin, so the macro's clock-to-output grew to 8.12 ns, and ten inverters followed (slack -2.22 ns). The plan puts every read data flip-flop at the macro's pin edge.
- Reset recovery from the sample reset synchronizer to the lane flip-flops missed by 1.03 ns over the length of the strip.

The lane datapath itself met timing after repair.
