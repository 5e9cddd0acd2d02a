First clock tree of the cluster
===============================

Run cts-1 builds the clock tree of the placed cluster of run place-3 with
``flow/cts.tcl`` (``make cts-cluster``, 4 threads, 219 s). The SRAM clock
pins are held off the tree builder and hung on the register tree afterwards,
clock wires are estimated on M5, and the constraints are read again once the
tree is built, before setup and hold repair at the slow and fast corners.
Figures are the script's own report lines::

   held 11 SRAM clock pins off the tree
   mean register clock arrival 337.7 ps over 6220 registers
   after tree slow: setup wns -17.3 tns -17.3, hold wns -64.5 tns -16819.0 ps
   after tree fast: setup wns 166.8 tns 0.0, hold wns -56.9 tns -25789.1 ps
   after repair slow: setup wns 10.3 tns 0.0, hold wns 21.5 tns 0.0 ps
   after repair fast: setup wns 166.4 tns 0.0, hold wns 8.0 tns 0.0 ps
   after tree: 35753 cells 5380.8 um2, 2492 taps 72.7 um2, 11 macros 4654.8 um2,
     core 21366.6 um2, utilization 47.31%

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (place-3)
     - After the tree and repair (cts-1)
   * - Cells
     - 29,293
     - 35,753
   * - Cell area (um2)
     - 4,769.5
     - 5,380.8
   * - Utilization
     - 44.45%
     - 47.31%
   * - Setup WNS at SS
     - +53.6 ps (ideal clocks)
     - +10.3 ps (propagated, placement parasitics)
   * - Hold WNS at SS / FF
     - not checked
     - +21.5 / +8.0 ps

Diagnosis. Cell area grew 12.8% from placement to the repaired tree, most of
it hold buffers (6,460 cells added), and 13.9% from synthesis. The outline
was sized for the plan's 30% growth from synthesis to the routed block, so
unless routing and its repair add about 14% more, the routed cluster will end
near 48% rather than 52%, and the floorplan check on the final layout will
fail. The fix is to size the outline from the growth measured on the routed
cluster, which also moves the bank's die; it waits for the first routed run.

Not run: routing of this tree, the clock report per corner, and any timing
with extracted parasitics.
