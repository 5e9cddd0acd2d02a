First routed bank
=================

Run route-top-1 routes the bank of run cts-top-1 on M2 to M7
(``flow/grt.tcl`` with 4 threads, then ``flow/route.tcl`` with 8 threads),
with the same layer adjustments as the cluster. The cluster views are still
those of the globally routed cluster, as in cts-top-1. Global routing left
no overflow, and the layers stay lightly used, because the clusters block M1
to M6 and the spine holds all the cells::

   M2 16.96%   M3 8.38%   M4 18.57%   M5 3.12%   M6 9.02%   M7 0.09%   total overflow 0
   after global route repair slow: setup wns 8.0 tns 0.0, hold wns 10.1 tns 0.0 ps
   after global route repair fast: setup wns 136.8 tns 0.0, hold wns -9.4 tns -195.7 ps
   global route and repair: 1417 s

The detailed router's markers fell from 10,078 to 1,098, 587, 8, 2 and 0
(5,983 s, 11.3 GB at its peak)::

   after detailed route slow: setup wns 5.7 tns 0.0, hold wns 19.9 tns 0.0 ps
   after detailed route fast: setup wns 135.8 tns 0.0, hold wns -9.9 tns -212.4 ps

The finishing stage ran on this database directly (fill, final database,
DEF, netlist and parasitics), and the GDS was streamed with the routed
cluster's GDS inside. The top's ECO stage, which times the bank again on the
routed cluster's final views and repairs hold on extracted parasitics, was
not run, so the FF hold miss above stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (no fill or taps)
     - 36,957, of which 428 SLVT (1.16%)
   * - Die
     - 784.08 x 280.53 um, widest channel 8.208 um
   * - Spine
     - 32.13 um high from y = 124.2 um
   * - Floorplan check on the final layout
     - 0 failures (``make check-floorplan-final-top``)

Why the hold repair on global-route estimates leaves FF misses at every
stage is not yet known. The cluster's misses of the same kind had 130 to
570 ps of setup slack at SS, and the cluster's ECO stage, repairing on
extracted parasitics, reported all of them repaired; its detailed route was
stopped before the end (see run eco-cluster-1).
