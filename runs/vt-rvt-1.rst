Regular-Vt synthesis trial of the cluster (experiment)
======================================================

Run vt-rvt-1 is ``make vt-rvt-trial`` (commit ``436a8f1`` with the global
route step added in the commit of this record; ``VT_RVT_THREADS=2``, on
cores 0 and 12 beside other runs). It is the closure issue's RVT-first
item tried at its source: the cluster's logic is mapped to RVT at
synthesis (``SYNTH_LOGIC_VT=RVT``; flops stay LVT, and the tie cells take
the logic's flavour), and the flow's own floorplan, grid, placement, tree
and global route stages follow unchanged, in ``build/vt_rvt/``. Their
setup repair may swap a cell to LVT or SLVT where its path needs it. It is
compared with the flow's own cluster of the third pass (LVT logic, the
build of runs/pass-3.rst) at the same stages. Nothing here was routed in detail
or signed off.

What went wrong first
---------------------

The first synthesis stopped at ``check -assert``: ``Wire ...unset_drivers
is used but has no driver``, on the D inputs of 16 flops and a tie cell.
The tie cells were still named ``TIELOx1_ASAP7_75t_L`` while only RVT
logic was read, so the tie cell had no known output. They now take the
logic's flavour. With ``SYNTH_LOGIC_VT`` unset, ``flow/synth.tcl`` writes
a netlist byte-identical to the third pass's (``cmp``), so the flow's
results do not move.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - LVT logic (the flow, third pass)
     - RVT logic (this trial)
   * - synthesis: cells, ABC delay
     - 29,809
     - 29,793, 858.3 ps against 925.9
   * - after the tree, before repair: setup SS, hold FF (ps)
     - -44.2, -37.8
     - -108.8, -39.2
   * - after the tree's repair: setup SS, hold FF (ps)
     - +6.0, +6.0
     - +16.1, +5.9
   * - after the tree: cells, utilization
     - 35,928, 50.88%
     - 36,425, 51.15%
   * - after the tree: RVT / LVT / SLVT
     - 14.53% / 84.60% / 0.87%
     - 73.21% / 25.82% / 0.97%
   * - global route, before repair: setup SS, hold FF (ps)
     - -70.4, -24.7
     - -217.9, -85.0
   * - global route, after repair: setup SS, hold FF (ps)
     - -15.8, -0.3
     - +4.9, +1.8
   * - global route: cells; RVT / LVT / SLVT
     - 38,480; 19.88% / 79.27% / 0.84%
     - 39,092; 74.33% / 24.59% / 1.08%
   * - global route stage wall time
     - 1,617 s (8 threads)
     - 3,804 s (2 threads, shared cores)

The RVT trial's global route had no overflow (wire length 400,778 um
against 394,005). Its -217.9 ps before repair came from slew: repair_design
found 197 slew misses on the global routes (RVT drivers on long wires) and
took them out with 351 buffers and 57 resized cells, which left -136.7 ps;
setup repair then reached +5.0 ps with 54 resized cells, 50 of them flavour
swaps. The remaining LVT cells are mostly the flops and the clock tree.

The spine, synthesized the same way (the last step of the target):
28,273 cells against 28,274, ABC's worst delay 850.4 ps against 635.7 ps
in LVT, under the 925.9 ps period; it was not placed.

Reading
-------

At global route the RVT-first cluster meets setup at SS and hold at FF,
where the flow's LVT-first cluster misses setup by 15.8 ps at the same
stage (its ECO stage closes that later), for 1.6% more cells. It is the
most promising of the three attempts at the RVT-first item
(``signoff/pending``), but it was judged at global route only: detailed
routing, the ECO stage, the spine's synthesis in RVT, the bank on this
cluster, their sign-off runs and revision B's rounds on top were not run.
Adopting it means a new pass of both levels and both revisions.
