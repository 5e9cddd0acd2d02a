Third sign-off
==============

The cluster had one whole ``signoff run`` in both modes in each revision,
with ``--record`` and a folder of its own
(``build/signoff/<configuration>``), on its layout after the ECO stage. The
bank had none: its ECO stage did not finish (runs/eco-top-1.rst), and its
last sign-off run is signoff-2's, on route-top-2.

corr_cluster, revision A
------------------------

``SIGNOFF PASS corr_cluster: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (1,132 s to its last long check), on the
layout of eco-cluster-3 with the clock slew step. An earlier run on the same
layout without that step failed only the clocks check, on 4 clock pins at
60.62 ps at TT (runs/eco-cluster-3.rst), and was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Setup slack at SS, func
     - +30.0 ps
     - +29.1 ps
   * - Hold slack at FF, func and shift
     - -15.7 ps (5 endpoints)
     - +9.5 ps
   * - Hold slack at SS
     - +20.9 ps
     - +23.1 ps
   * - Pins over the 320 ps slew limit at SS
     - 1, 325.1 ps
     - 0
   * - Clock slew at TT (limit 60 ps)
     - 59.9 ps
     - 59.4 ps
   * - Clock skew, sign-off's figure
     - 90.8 ps
     - 90.7 ps
   * - Port registers, spread about the mean
     - 63.8 ps
     - 63.7 ps
   * - Cell area
     - 5,669.2 um2
     - 5,672.1 um2
   * - Utilization (sign-off's figure)
     - 53.27%
     - 53.28%
   * - Power at TT
     - 30.25 mW
     - 30.25 mW
   * - Static IR drop
     - 0.50%
     - 0.50%
   * - Router markers, DRC markers judged
     - 0, 0
     - 0, 0

The utilization is the only miss of the cluster's project checks: 53.28%
against the specification's 52% +- 1 (``make check-floorplan-final-cluster``),
with the die of 19,703 um2 within the goal of 20,400 um2. The scan shift run
on the final netlist passes all 4 chains (``make scan-sim-final-cluster``).

corr_cluster, revision B
------------------------

``SIGNOFF PASS corr_cluster_revb: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, at 888.9 ps with the revision B
configuration, whose ``[frozen]`` check (ports, logic, clock tree, pins, pin
order, outline against revision A's final layout) passed. The round swapped
27 cells to a faster flavour (0.07% of 38,619 instances) and routed no net
again. Setup +12.8 ps at SS, hold +9.5 ps at FF, power 30.94 mW at TT.

The first routed attempt of this round failed sign-off on 11 open nets and 8
changed clock cells: its trade had walked into the launch clock path and
swapped clock buffers, and the incremental global route had taken the wires
off those cells' nets while the round skipped the router. Both causes are
fixed in ``flow/trade.tcl`` and ``eco/eco_common.tcl``, and the run was
stopped.

spadefish_corr, revision A, on route-top-2
------------------------------------------

With its ECO stage unfinished, the bank was signed off once more on the
layout of route-top-2, now against the cluster's final views and GDS of
eco-cluster-3 (``-j 12``). Every group but DRC had reported when the session
ended, and none failed; slack and electrical are open under their pending
rows::

   OPEN  electrical   7 of 13 items passed, 343 s
           fail slew/func/SS: 45 pins over; worst _28988_/B 0.3576 ns (at most 0.32)
   OPEN  slack        27 of 30 items passed, 348 s
           fail setup/func/SS: -0.05592 ns (at least 0), nav_rx_data[22] to u_east.u_rx.flit_data[22]_reg/D; 68 of 18705 endpoints miss
           fail hold/func/FF: -0.009999 ns (at least 0), u_column1.u_merge.out_valid_reg/QN to u_column1.u_merge.out_data[63]_reg/SI; 5 of 18699 endpoints miss
   PASS  macros       7 of 7 items passed, 423 s
   PASS  clocks       16 of 16 items passed, 706 s
   PASS  gatesim      20 of 20 items passed, 764 s
   PASS  lvs          7 of 7 items passed, 1194 s
   PASS  mutants      2 of 2 items passed, 1666 s

The other groups that passed: lock, size, structure, design, crossings,
equiv, bench, coverage, grid, rtl, parasitics, corners, placement,
exceptions, constrained, sdc, power, routing and ir. DRC had finished 117 of
its 426 windows after 33 minutes, so it would have needed about two hours in
all, and the run has no verdict. The levels and goals checks come after it
and did not report.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Cluster ECO stage, eco-cluster-3 (8 threads, beside the bank's ECO)
     - 2,587 s
   * - Cluster finishing and clock slew step
     - 32 s and 48 s
   * - Cluster sign-off, revision A (to its last long check, rtl)
     - 1,132 s
   * - Cluster revision B round 1, no router run
     - 175 s
   * - Cluster sign-off, revision B (to its last long check)
     - about 1,100 s
   * - Bank ECO stage, each router run until it stopped
     - 61 to 70 min
