Run clean-2: release 1.0.1's clean run
======================================

Run clean-2 is ``make signoff SIGNOFF_RECORD=`` in a fresh clone of commit
``2f15c32`` with no build folder, on this machine (``nproc`` 15, AMD EPYC,
47 GB), started at 08:51 UTC on 28 December. Its sign-off runs do not
record, so that the record check compares them with release 1.0's
``runs/signoff.csv``. The whole run needs two sessions: it is to be started
again once, on the same build folder, after the session's stop, and then
redoes only the stage that was cut (runs/resume-1.rst).

Beside it, at nice 19 and on cores it shares, ran the trial sign-off of
runs/revb-lists-2.rst's revision B layouts.

Progress
--------

Stage wall times as written to each folder's ``stage_times.txt``, as of
12:55 UTC:

.. list-table::
   :header-rows: 1

   * - Stage
     - corr_cluster
     - spadefish_corr
   * - synthesis
     - 37 s
     - 20 s
   * - floorplan, power grid
     - 19 s
     - 17 s
   * - global and detailed placement
     - 190 s
     - 298 s
   * - clock tree
     - 308 s
     - 1,032 s
   * - global route and repair
     - 990 s
     - 2,045 s
   * - detailed route
     - 1,719 s (0 markers)
     - 1,445 s (draft)
   * - ECO stage
     - 2,145 s
     - 5,164 s
   * - finishing and final swaps
     - 194 s
     - running at 12:55
   * - GDS and views
     - 167 s
     - not reached
   * - sign-off run
     - 3,112 s on cores 12 to 14
     - not reached
   * - revision B round (list, route 1,526 s, finishing, views)
     - ended; its sign-off running at 12:55
     - not reached

Results so far:

- corr_cluster, revision A: ``SIGNOFF PASS corr_cluster: 28 passed``,
  record check included (not recorded), setup +7.9 ps at SS, hold +3.0 ps
  at FF, 29.591 mW, 3.233e5 um of wire: pre1's figures. Worst paths:
  ``runs/corr_cluster_clean2_setup_path.txt`` and
  ``runs/corr_cluster_clean2_hold_path.txt`` (scripts/path_excerpt.py);
  picture ``runs/corr_cluster_clean2_final.png`` (flow/save_image.tcl on
  this run's final database).
- corr_cluster, revision B: the committed list fitted the base by its sum,
  and the round's layout equals the list's result; 13 nets routed
  (1,526 s), final swaps 0 cells, setup +10.0 ps, hold +7.5 ps, as in
  runs/revb-lists-2.rst.

Against run pre1 (runs/pre-1.rst), made by the flow of ``89f554d``: the
synthesized netlists and placed databases of both levels and the
cluster's tree database are byte for byte the same, and so are the
cluster's routed and final parasitics (SPEF, date line aside). The
cluster's global-route database differs in 48 bytes of size and in its
content from byte 590,300 on, but its log is pre1's line for line (the
router's run time aside), and every instance, master, place, net,
connection and routing guide, in order, is the same in both (a dump of
each read back by OpenROAD). What the difference is was not found.

Not yet run
-----------

The bank's finishing, views and sign-off of both revisions, its revision B
round, the cluster's revision B sign-off (running) and the project's
scripts. The run is to be started again on its build folder after this
session's stop.
