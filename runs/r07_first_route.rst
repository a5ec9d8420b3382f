=====================================
Run r07: first clock trees and routes
=====================================

Run r07 took the placement of run r06 through the clock trees, global and detailed routing, and sign-off's timing group (``--only timing``). It was run several times in one sitting, each change judged at the clock tree or the global route before detailed routing.

Clock trees
===========

The plan's trunk was built as written: ``clk_sample`` rises from its south pin up the west column, one buffer every 300 um, with a tap for each band, and ``clk_fabric`` runs to the center of its sinks. The first try let the tree builder grow the taps with the clock gates inside them. The gated branches were not balanced against the rest: registers of one band spread from 4.35 to 7.25 ns, and setup missed by 3.3 ns.

Each gate and each memory then got a branch of its own during the build. Afterwards a gate moves onto its band's tree at the net where its own tree ends with the tap's, and a gate whose tree is too deep for that stays on its branch (the ionogram's, in the last try). The first balance put a separate chain of pad buffers in front of every early tap and branch, up to 35 in series. The chains were not shared, so on the ionogram read path the memory and its registers had 5 ns of clock path each that the timer could not count as common, and the derates alone took about 0.5 ns of the memory's lead. The fix gives each band one delay line from the trunk, with the tap and the remaining branches fed from the point that has every tree end at once. Each memory moves onto its band's tree at the net due 0.5 ns before the band's registers (review finding R13).

.. table:: Table 1. Clock arrival at the slow corner, by group (``clock_groups.rpt``)

   ======================  ========  =============  ============  ============
   Group                   Sinks     Separate pads  One line      Spread (ns)
   ======================  ========  =============  ============  ============
   clk_sample south tap    3,089     5.89 ns        4.64 ns       0.27
   clk_sample center tap   10,403    5.85 ns        4.51 ns       0.41
   clk_sample north tap    5,797     5.74 ns        4.58 ns       0.26
   clk_fabric tap          946       3.34 ns        3.24 ns       0.40
   ======================  ========  =============  ============  ============

Routing
=======

The first global route overflowed by 951 tracks, at the west corners of the 256x32 banks (x = 734 to 742 um, where each gcell straddles the macro's edge) and in the detector band. It used the placement's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). With 0.2, 0.1, 0.1 and 0 at routing alone, the global route ends with one track over at a bank's corner, in every try, and none in the other channels. The route stage stops above two tracks.

The first detailed route left 4,728 violations, all TopVia1 cut shorts on VSS: the core Metal5 straps were centred on rails of their own net, so the rails' stacks to TopMetal1 put a second via array under each strap's via. The straps now lie half a row off the rails, and the route ends with no violation.

Sign-off timing
===============

``signoff run --only timing`` on the routed layout passed slack (39 items), clocks, electrical, sdc, constrained and exceptions. Parasitics failed: 2,863 nets of the reset and scan enable trees had the names of their buffers, and sign-off could not match their parasitics. The tree buffers are now named apart from their nets.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 239 s
   FAIL  parasitics   0 of 3 items passed, 238 s
           fail slow_1p08V_125C: 2863 of 157598 loaded nets have no or partial parasitics
   figures: period_ns=7.8125 setup_slack_ns=0.60932 hold_slack_ns=0.091798

The router's sign-off aim had taken every 512x64 read 15% slow, since the design has clock gates, and read -1.0 ns on the ionogram's read data. Sign-off read +0.61 ns, the constraints' own figure, so the aim now uses the share of a quiet stage. With the default share, repair had added about 7,900 buffers chasing that margin.
