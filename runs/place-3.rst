Both levels placed at LANES 2
=============================

Run place-3 takes the committed RTL at LANES = 2 through synthesis, floorplan,
power grid and placement of both levels (``make place abstract``, 4 threads).
The scan chains are stitched by location after global placement: four chains
of 1,555 flip-flops in the cluster, and at the top five ``clk`` chains of
1,660 or 1,661 and one ``smp_clk`` chain of 392, beside the 32 cluster chains.

A crash, and the split of placement
-----------------------------------

Stitched in the same session as global placement, the bank crashed in
``repair_design``::

   Signal 11 received
    2# odb::dbModITerm::getParent() const
    3# sta::Network::isTopLevelPort(sta::Pin const*) const
    4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
    5# rsz::RepairDesign::repairDriver(...)

The stitch also destroyed the emptied ``scan_out`` port nets. Keeping those
nets alone did not stop the crash in that session; opening the saved global
placement in a fresh session, stitching and repairing did run clean. Placement
is therefore two scripts, ``flow/place_gp.tcl`` and ``flow/place.tcl``, and the
stitch keeps the emptied nets. The cause inside OpenROAD was not found.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - corr_cluster
     - spadefish_corr
   * - Cells after placement
     - 29,293
     - 28,618 (spine)
   * - Utilization
     - 44.45%, 52.10% projected to the routed block
     - spine rows only
   * - WNS / TNS, functional, SS, ideal clocks
     - +53.6 / 0 ps
     - +114.5 / 0 ps
   * - Worst path
     - ``scan_out[2]`` output; +147 ps inside (lane sample index)
     - receive parser slot register; navigation outputs +132 ps
   * - Spine to cluster boundary
     - (cluster input setup 96 ps in the placed view)
     - +385 ps on the slot-write bus, +166 ps on the dump chain
   * - Hold, SS, ideal clocks
     - not checked
     - -2 ps at the first registers of ``smp_data`` and ``nav_rx_data``
   * - Floorplan check
     - 0 failures
     - 0 failures

The spine-to-cluster figures rest on the cluster's placed timing view, whose
clock-tree arcs are set to zero (see ``placement-first.rst``). They assume a
top clock tree that delays the spine's registers by exactly the clusters'
insertion delay, which is the plan but not yet built. Hold is left to the
clock-tree stage, where the flow repairs it at the fast corner.

The update latency on this RTL is 29 cycles from the west-most cluster and 23
from the east-most, against 48 (``make check-latency``), and the SLVT share is
0% at both levels (``make check-slvt`` on the placed databases).
