Fourth sign-off
===============

The bank had one whole ``signoff run`` in both modes in each revision, with
``--record`` and a folder of its own (``build/signoff/<configuration>``):
revision A on the layout of eco-top-2 (``-j 8``), and revision B on the
layout of its round 1 (``-j 6``), the two side by side. Both read the
cluster's final views and GDS of the same revision (eco-cluster-3 and its
revision B round, runs/signoff-3.rst).

A first revision A run on eco-top-2 was stopped after 16 minutes: its slack
and electrical groups had passed every item but failed on the pending rows
``spadefish_corr:slack`` and ``spadefish_corr:electrical`` ("nothing fails
under the pending row: remove the row"). The rows were removed and the run
started again.

spadefish_corr, revision A
--------------------------

``SIGNOFF PASS spadefish_corr: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``, in 5,832 s to its last check (DRC), on 8 cores
beside the revision B run. The groups that passed: lock, size, structure,
design, equiv, crossings, grid, rtl, placement, macros, bench, parasitics,
electrical, corners, slack, coverage, gatesim, power, routing, exceptions,
clocks, constrained, sdc, lvs, ir, mutants, drc, levels and goals::

   PASS  electrical   13 of 13 items passed, 923 s
   PASS  slack        30 of 30 items passed, 930 s
   PASS  clocks       16 of 16 items passed, 1312 s
   PASS  lvs          7 of 7 items passed, 1475 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  mutants      2 of 2 items passed, 3420 s
   PASS  drc          3 of 3 items passed, 5832 s
           note: the deck ran on 426 of the die's 2128 windows; --seed draws others
   SIGNOFF PASS spadefish_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (route-top-2)
     - signoff-4 (eco-top-2)
   * - Setup slack at SS, func
     - -55.9 ps (68 endpoints)
     - +3.2 ps
   * - Hold slack at FF, func and shift
     - -10.0 ps (5 endpoints)
     - +3.6 ps
   * - Setup slack at SS, shift
     - not in its record
     - +640.2 ps
   * - Hold slack at SS, func and shift
     - not in its record
     - +25.9 ps in func, +13.6 ps in shift
   * - Pins over the 320 ps slew limit at SS
     - 45, 357.6 ps
     - 0
   * - Spine cell area
     - 6,004.2 um2 (signoff-1)
     - 6,192.3 um2
   * - Power at TT, the eight clusters included
     - 232.8 mW (signoff-1)
     - 249.1 mW
   * - Wire length
     - 329,610 um (signoff-1)
     - 330,578 um
   * - Mutants caught
     - 28 of 30, 16 of 20 in control
     - 28 of 30, 16 of 20 in control

The worst setup path at SS is a navigation receive path into
``u_east.u_rx``, and the worst hold path at FF is ``rst_n`` into the first
stage of the core reset synchronizer, behind the two delay buffers of
eco-top-2.

spadefish_corr, revision B
--------------------------

The first revision B run was killed by the kernel for memory (exit 137)
after 21 minutes, when flat timing of revision B (four sessions of about
5 GB) ran beside both bank sign-off runs, whose own processes hold 9 to
13 GB each. Its slack, electrical, frozen and ten other groups had passed.
A second run (``-j 10``) was started once flat timing had ended:

``SIGNOFF PASS spadefish_corr_revb: 30 passed; not applicable: antenna,
rebuilt, faults, record``, in 4,725 s to its last check (DRC)::

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 2031 s
   PASS  drc          3 of 3 items passed, 4725 s
   SIGNOFF PASS spadefish_corr_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Power at TT 254.9 mW (the eight revision B clusters included), cell area
6,192.3 um2 as in revision A, bench rate 67.96 MS/s per slot at the new
period.

Setup +3.7 ps at SS and hold +0.4 ps at FF in func at 888.9 ps; shift as
in revision A (+640.2 ps and +0.4 ps at FF). The ``[frozen]`` check (ports,
logic, clock tree, pins, pin order and outline against revision A's final
layout) passed.

Flat timing
-----------

``make flat-timing`` on the final cluster (eco-cluster-3) and the bank of
eco-top-2, first with the port budgets' reference taken from every register
of the flat netlist, as before, and then with the bank's reference
(``scripts/flat_timing.tcl`` as committed):

.. list-table::
   :header-rows: 1

   * - Session
     - Mean of every register
     - Bank's reference
   * - func, SS
     - setup +27.6, hold +14.4 ps: met
     - setup +1.2, hold +23.9 ps: met
   * - func, FF
     - hold -3.8 ps on 40 port paths: missed
     - setup +129.7, hold +3.5 ps: met
   * - shift, SS
     - setup +640.2, hold +13.6 ps: met
     - setup +640.2, hold +13.6 ps: met
   * - shift, FF
     - hold -3.8 ps on 40 port paths: missed
     - setup +717.9, hold +3.5 ps: met

Crossing paths (through a cluster's boundary) met in every session of both
runs: setup +97.2 ps at SS, hold +43.7 ps at SS and +16.5 ps at FF. The
first run's misses were all on the navigation and scan ports, which the
bank's sign-off times against the register at the mean of its own
registers (``u_east.u_update_engine.u_queue.spare_data[8]_reg`` in
revision A). Flat timing had taken the mean over the clusters' registers
too, and so an earlier reference inside a cluster. With the bank's
reference it picks ``u_east.u_update_engine.u_queue.out_data[44]_reg`` at
SS (mean of 8,303 registers outside the clusters, 737.5 ps midway between
early and late) and ``out_data[80]_reg`` at FF.

``make flat-timing-revb`` on the revision B levels, with the bank's
reference: met in all four sessions; func setup +1.6 ps at SS, hold +0.3 ps
at FF, crossing setup +60.2 ps at SS.

With the bank's reference the check still fails where it should: run on a
bad input, revision A's final levels against revision B's functional
constraints (``make flat-timing FLAT_SESSIONS=func_slow FLAT_REVISION=b``),
it reported setup -11.7 ps at SS on 158 endpoints, "missed", and make
stopped with an error.

Project checks on eco-top-2
---------------------------

- ``make check-floorplan-final-top``: 0 failures (widest channel 8.208 um,
  38 of 38 chains complete, 8,695 scan flops).
- ``make scan-sim-final-top``: 38 chains shift with their reported lengths
  and polarities, 42 s.
- ``make check-slvt``: worst share 2.04% (bank); ``make revb-slvt``: 2.31%
  (revision B bank), 0.91% (revision B cluster).
- ``make vt-share``: bank RVT 25.23%, LVT 72.72%, SLVT 2.04%; cluster RVT
  20.07%, LVT 79.08%, SLVT 0.85%.
- ``make clock-report-top``: clk registers at SS from 717.0 to 853.5 ps
  (mean 789.1, skew 136.5), worst sink slew 59.9 ps at TT; the trunk input
  ``clk_trunk_in_buf3/A`` is 127.8 ps at TT, a trunk pin, not a sink.
- Revision B round 1: ``scripts/eco_count.tcl`` counts 119 instances
  touched (0.30%) against 1,610 allowed.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Bank ECO stage, eco-top-2 (12 threads)
     - 5,079 s
   * - Bank finishing, clock slew step
     - 49 s and 60 s
   * - Bank revision B round 1, no router run
     - 210 s
   * - Flat timing, four sessions at once
     - 724 s
   * - Bank sign-off, revision A (to its last check, DRC; 8 cores, beside
       the revision B run for its first 21 minutes)
     - 5,832 s
   * - Bank sign-off, revision B, second run (to its last check, DRC;
       10 cores, alone but for a local CI run on 4 cores)
     - 4,725 s

Release runs of the cluster
---------------------------

``signoff run --release`` on the cluster's final layouts of both revisions
(``-j 12``, folders ``build/signoff/release-<configuration>``, without
``--record``; its record check compared the 15 figures with
``runs/signoff.csv``):

- ``SIGNOFF PASS corr_cluster: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, about 1,211 s to its last check (ir).
- ``SIGNOFF PASS corr_cluster_revb: 30 passed; not applicable: antenna,
  rebuilt, levels, faults``, about 1,322 s to its last long check
  (gatesim).

The bank's release runs were not made: each takes about 1.5 hours, most of
it DRC.
