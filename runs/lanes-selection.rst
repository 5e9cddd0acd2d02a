LANES selection at the first synthesis
======================================

The plan sets LANES, the number of lanes per cluster, at the first synthesis
to the value in 2 to 4 that brings ``corr_cluster`` nearest the estimate of
25,000 cells. The cluster was synthesized with ``flow/synth.tcl`` (SS corner,
scan flops and inferred clock gates in, SRAMs as black boxes) at each value.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (RTL of 10:10)
     - Cells (RTL of 11:10)
     - Flip-flops (11:10)
     - Clock gates (11:10)
   * - 2
     - 32,907
     - 28,970
     - 6,095
     - 57
   * - 3
     - 42,882
     - 38,663
     - 7,695
     - 72
   * - 4
     - 52,982
     - 46,846
     - 9,289
     - 87

A lane maps to about 8,800 cells and the rest of the cluster to about
11,400, most of it the swap unit's shadow registers. LANES = 2 is nearest
25,000 at both points, so the cluster's default is 2. The synthesis of the
committed RTL at LANES = 2 gives 29,809 cells, 6,220 flip-flops and 57 clock
gates (``build/corr_cluster/synth_report.txt``).

Throughput at LANES = 2 is 4 x 2 x 1.08 GHz / 128 = 67.5 MS/s per slot before
the switch cost, against the 62.5 MS/s goal, so the margin is about 5% less
the switch cost. The workload run measures it (see the table of runs).

The spine synthesizes to 28,274 cells against its estimate of 15,000. The
difference is mostly flip-flops (8,695): the four-word merge inputs of the
dump chain (12 words per column), the 16-flit receive buffer, the two-record
transmit buffer and the update engine's pipeline. It is within the locked
planned size of 30,000.
