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

Stage wall times as written to each folder's ``stage_times.txt``, so far:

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
     - not reached
   * - global route and repair
     - 990 s
     - not reached

Against run pre1 (runs/pre-1.rst), made by the flow of ``89f554d``: the
synthesized netlists of both levels and the placed databases of both
levels are byte for byte the same, and so is the cluster's tree database.
The cluster's global-route database differs in 48 bytes of size and in
its content from byte 590,300 on, but its log is pre1's line for line
(the router's run time aside), and every instance, master, place, net,
connection and routing guide, in order, is the same in both (a dump of
each read back by OpenROAD). What the difference is was not found.

Not yet run
-----------

Everything after the cluster's global route.
