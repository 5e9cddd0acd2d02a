First routed cluster
====================

Run route-cluster-1 routes the cluster of run cts-1 on M2 to M6
(``flow/grt.tcl`` with 4 threads, then ``flow/route.tcl`` with 8 threads).
Global routing with the lower layers held back (adjustments 0.6 on M2, 0.45
on M3, 0.2 on M4, 0.15 above) left no overflow::

   M2  210330  87946 41.81%   M3 395224 151844 38.42%   M4 451928 158392 35.05%
   M5  540819 100613 18.60%   M6 396576  69922 17.63%   total overflow 0
   after global route repair slow: setup wns -37.0 tns -37.0, hold wns 27.9 tns 0.0 ps
   after global route repair fast: setup wns 118.1 tns 0.0, hold wns -25.9 tns -81.2 ps
   global route and repair: 1395 s

With the platform's flat 0.25, the first detailed pass of an earlier trial
had left 18,800 markers, mostly on M2 beside the cells' pins. Here the
detailed router went from 10,109 markers to 1,134, 614 and then 8, and spent
its remaining iterations on those 8 (6,987 s in all, 18 GB at its peak)::

   after detailed route slow: setup wns 7.4 tns 0.0, hold wns 21.4 tns 0.0 ps
   after detailed route fast: setup wns 187.2 tns 0.0, hold wns -29.2 tns -118.2 ps

The 8 markers are M4 spacing between an SRAM and the ``rd_out[0]`` net of the
SRAM below it. The SRAMs of each column abut, and ``rd_out[0]`` sits 48 nm
above the macro's lower edge, so its wire comes within spacing of the
neighbour's obstruction. The next floorplan must leave a row between stacked
SRAMs.

The first sign-off run of this layout (finished without an ECO) passed
equivalence, the RTL proof, crossings, placement, macros, grid, power, the
drop (under the 1.0% budget, fed over the 22 M6 pin shapes), DRC, LVS and
the mutants. It left these misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause and fix
   * - slack
     - hold -29.2 ps at FF (17 endpoints), -30.3 ps in shift at SS (37, from
       ``scan_en``), -2.2 ps at TT
     - SRAM data inputs behind a late SRAM clock gate, and ``scan_en`` to
       late SE pins. Hold repair at global route stopped short (RSZ-0064).
       The ECO repairs hold on extracted parasitics in both modes.
   * - electrical
     - 57 pins over the 320 ps slew limit at SS
     - long nets after routing; the ECO runs repair_design
   * - clocks
     - slew 118 ps at TT on 21 clock pins (60 ps limit); one port register
       53 ps from the mean (46 ps allowed)
     - legalization had left a leaf buffer of the gated ``store_clk`` tree
       45 um from its registers; the ECO moves such buffers to their sinks
   * - structure
     - ``sw_last`` and ``test_mode`` unread
     - listed with their reason
   * - routing
     - the 8 M4 markers above
     - floorplan, next run
   * - gatesim
     - ``+test=races`` and ``+test=overflow`` fail when registers and
       memories start from random values or all ones, on both netlists
     - under investigation; both pass in RTL simulation

Not run in this record: the top level on these views, which is in run
route-top-1.
