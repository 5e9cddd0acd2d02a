Run pre1: release 1.0.1's flow from an empty build
==================================================

Run pre1 is release 1.0.1's flow from an empty build folder, in a fresh
clone, by ``make -j4 signoff-cluster signoff-top-build`` on this machine
(15 cores, AMD EPYC, 47 GB), started at 00:44. It is the pass whose
revision A layouts the new change lists are to be made on, and the first
run of the new flow through every stage of revision A. It is not the
clean run of release 1.0.1: the flow changed under it, so it was stopped
and started again on the same build folder twice, and other runs shared
its cores.

The two restarts came from faults that the run's own trial beside it
(nav1, runs/nav-window-1.rst) found in the bank's stages, before any of
those stages had begun in pre1: the trunk at twice the width was taken
back, and the window mend's buffer removal was mended. Each restart cut
the cluster stage then running (global route, then detailed route), and
only that stage ran again, as runs/resume-1.rst shows for a deliberate
stop. The window mend and the final swaps changed once more while the
cluster routed; their content stamps in the build folder were written
again by hand, so that a later start does not take the change for a new
input (this run only).

Stage times
-----------

Wall time of each stage as written to ``stage_times.txt``, with other runs
on the machine (the nav1 trial, a copy of the final swaps, the revision B
route experiments and a CI run):

.. list-table::
   :header-rows: 1

   * - Stage
     - corr_cluster
     - spadefish_corr
   * - synthesis
     - 46 s
     - 25 s
   * - floorplan, power grid
     - 21 s
     - 20 s
   * - global and detailed placement
     - 352 s
     - 420 s
   * - clock tree
     - 411 s
     - 1,468 s
   * - global route and repair
     - 1,614 s
     - 2,174 s
   * - detailed route
     - 2,445 s (0 markers)
     - 1,448 s (draft)
   * - ECO stage
     - 2,651 s
     - 5,154 s (every net routed again, 0 markers)
   * - finishing and final swaps
     - 240 s
     - 844 s
   * - GDS, abstract and views
     - 272 s
     - 245 s
   * - sign-off run
     - 3,276 s on cores 12 to 14
     - 4,939 s on cores 0 to 6

The bank's tree stage took 1,468 s against 936 s in the third pass: it now
reads its constraints again after each mode switch and re-estimates the
parasitics each time (runs/stage-reports-1.rst), beside the cluster's
detailed route on 12 threads.

Results so far
--------------

The cluster's stages, whose summary lines now read the database as a
fresh session does:

::

   after eco slow: setup wns 7.9 tns 0.0, hold wns 32.3 tns 0.0 ps
   after eco fast: setup wns 153.7 tns 0.0, hold wns -3.5 tns -4.0 ps
   final swaps: 1 cells, setup wns 7.9, hold wns 3.0 ps (7.9, 3.0 with the test controls released), 0 electrical violations, 171 s

Release 1.0's cluster had +8.2 and +3.7 ps. The cluster now differs from
release 1.0's, so its change list must be written again.

The bank's tree stage now prints its real figure at SS, not the shift
mode's leftover budget on ``rst_n``::

   after repair slow: setup wns -98.9 tns -6263.3, hold wns 18.2 tns 0.0 ps
   after repair fast: setup wns 84.4 tns 0.0, hold wns 9.1 tns 0.0 ps

The bank's ECO stage, with the port budgets from the sign-off's registers
and the margins of 12 and 3 ps in force, ended its repair with every
navigation input at its hold margin::

   before eco slow: setup wns -50.1 tns -2748.6, hold wns 19.0 tns 0.0 ps
   before eco fast: setup wns 106.3 tns 0.0, hold wns 1.2 tns 0.0 ps
   window mend: 153 cells to SLVT, 104 SLVT buffers, 0 endpoints still under 4.0 ps of hold
   after functional repair slow: setup wns -3.3 tns -20.5, hold wns 23.1 tns 0.0 ps
   after functional repair fast: setup wns 111.8 tns 0.0, hold wns 4.0 tns 0.0 ps

These figures include the margins, on the draft route's extraction. The
stage then routed every net again (0 markers) and read, on the plain
budgets, ``after eco slow: setup wns 7.8`` and ``after eco fast: hold wns
4.2 ps``. The final swaps, with the margins, changed 7 cells::

   final swaps, before slow: setup wns -4.2 tns -24.4, hold wns 21.5 tns 0.0 ps
   final swaps, before fast: setup wns 111.2 tns 0.0, hold wns 2.9 tns 0.0 ps
   final swaps, after slow: setup wns 14.4 tns 0.0, hold wns 21.5 tns 0.0 ps
   final swaps, after fast: setup wns 126.3 tns 0.0, hold wns 4.1 tns 0.0 ps

The "before" lines carry the margins, the "after" lines the plain
budgets: every navigation input met both margins. The window script of
runs/nav-window-1.rst, run on the final database and its SPEF, read::

   window: worst setup at SS 14.4 ps (nav_rx_data[34]), worst hold at FF 4.1 ps (nav_rx_data[32]), least sum 27.3 ps (nav_rx_data[56]), 136 ports

against +1.1 ps, +3.3 ps and a least sum of 13.0 ps on the third pass's
final bank.

The cluster's sign-off run, on cores 12 to 14 beside the bank's stages,
passes::

   SIGNOFF PASS corr_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +7.9 ps at SS, hold +3.0 ps at FF, 29.591 mW and 3.233e5 um of
wire, against +8.2 ps, +3.7 ps, 29.586 mW and 323,621 um in release 1.0.
The run was started with ``--record``, as ``make signoff`` then did, so it
wrote its figures into the run's own checkout and compared none; the clean
run is to be made with ``SIGNOFF_RECORD=`` so that the record check compares
them with release 1.0's.

The bank's sign-off run, on cores 0 to 6 (``make signoff-top`` in the
run's checkout, beside the revision B list runs of runs/revb-lists-2.rst),
passes::

   SIGNOFF PASS spadefish_corr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

with setup +14.356 ps at SS and hold +4.072 ps at FF in the functional
mode (the worst of both modes), 244.0 mW and 375,289 um of wire, against
+1.1 ps and +3.3 ps in release 1.0. The flow's final swaps and the window
script read the same setup and hold as the sign-off to 0.1 ps: the
reference registers that the flow now takes after its parasitics are the
sign-off's. The run used ``--record`` in the run's own checkout, so it
compared no figures.

Not run
-------

The project's scripts were not run on these layouts. The revision B
rounds on them are in runs/revb-lists-2.rst.
