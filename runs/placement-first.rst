First placements of both levels
===============================

Timing below is with ideal clocks after ``repair_design`` at placement, SS
corner, 5% derates and the setup uncertainty of 27.8 ps, from
``report_checks`` on ``build/<level>/3_place.odb``.

Cluster: a wide update-state decode
-----------------------------------

The first placed cluster (LANES = 3, 43,338 cells) missed by 118 ps::

   Startpoint: gen_lane[1].u_lane.cycles_left[8]_reg
   Endpoint: u_write.discard[36]_reg
   ...
   -118.4   slack (VIOLATED)
   tns max -33733.72

The path ran from a lane's visit counter through the dump handover into the
per-slot update-state decode of all 128 slots in one cycle (23 cells). The
cluster RTL was then restructured: the lane's acknowledge is registered, the
slot pick takes two steps, the readiness check is a three-stage pipeline, the
dump queue holds one record, and the wide, rarely loaded registers are clock
gated. Which of these changes moved this path was not isolated. The next placed
cluster (38,765 cells at LANES = 3) met with +74.6 ps, and the placed cluster
at LANES = 2 (29,293 cells) meets with +53.6 ps, its worst endpoint a scan
output port in the functional mode and its worst internal path +147 ps.

Bank: the cluster's timing view and the scan ports
--------------------------------------------------

The first placed bank missed by 1,749 ps on every input of every cluster::

   898.1 ^ u_cluster3/clk (corr_cluster)
   -1379.2 -481.1   macro clock tree delay
    -96.0 -577.1   library setup time

``write_timing_model`` on the placed cluster, before its clock tree, counted
the unbuffered clock net's delay into the view's clock-tree arcs (1.4 to
4 ns). ``flow/abstract.tcl`` now sets those arcs to zero in the placed view,
which then assumes a balanced tree, as the bank's own ideal clocks do. The
view is a placement estimate only; the routed cluster gives the real one.

The next placed bank missed by 317 ps, all on scan ports and the clusters'
scan inputs in the functional mode, where the scan ports had 60% of the
period outside. ``scan_en`` is held at 0 in that mode, so no scan input is
sampled there; the functional SDC now gives the scan ports 10% of the period
outside, and each cluster's scan pair sits on the die edge nearer its column.

Not checked here: hold, the shift mode at placement, and any timing with a
clock tree.
