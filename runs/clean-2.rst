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

Result: failed
--------------

The run does not meet the clean-run bar. Revision A signs off at both
levels, but neither revision B level was signed off:

- The bank's revision B round stopped, as designed, on a change list that
  does not fit its base: ``change list ... does not fit this base: 100
  mismatches, the first at line 36: instance eco_window1715489 is
  missing``. The committed list was written on run pre1's revision A, and
  clean-2's bank differs from pre1's from the clock tree stage on (see
  *Cause of the differing bank* below).
- Make found no rule for the revision B sign-offs: ``No rule to make target
  'build/signoff/corr_cluster_revb.status'``. Their rules were in
  ``flow/revb.mk``, which make reads before ``flow/signoff.mk`` defines
  ``SIGNOFF_DIR``, so their targets were ``/corr_cluster_revb.status`` and
  ``/spadefish_corr_revb.status``. The trial sign-offs of
  runs/revb-lists-2.rst were run by hand, so this was not seen before.
- That failure stopped the first step of ``make signoff`` at 11:02, when
  the bank's detailed route ended; the step then waited for the cluster's
  sign-off, and the bank's ECO stage started in the second step at 11:18.

The run was not started again after the session's stop: its round would
stop on the same list, and its sign-off rules were wrong. Commit
``43d23c8`` fixes both causes (the tree stage's order and the rules, with
``scripts/check_make_targets.sh``, which fails on ``2f15c32``), and
``43655c8`` makes each step of ``make signoff`` keep going past a failure
and runs the revision B bank's round and sign-off beside revision A's bank
sign-off.

Cause of the differing bank
---------------------------

Against run pre1 (runs/pre-1.rst), whose flow differs from ``2f15c32``'s
in the revision B files and in comments, the synthesized netlists and the
placed databases of both levels are byte for byte the same, and so is
every database of the cluster (its SPEF files differ only in the date
line). The bank's clock tree stage logs are the same for 6,073 lines,
through the whole of TritonCTS, and then differ where the stage adds delay
buffers to the navigation port leaves: the leaves come in another order
(``clknet_leaf_40``, ``49``, ``48`` ... here, ``48``, ``51``, ``43`` ... in
pre1) with other delays. ``flow/cts_top.tcl`` built that order with
``lsort -unique`` on the registers' database handles, whose text is their
memory address, and addresses move between runs. Every later bank stage
follows from the tree.

The stage now sorts the registers by name. A second run of the stage on
clean-2's placement, beside the first, is in runs/t1.rst.

Stage wall times
----------------

As written to each folder's ``stage_times.txt``:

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
     - 926 s
   * - GDS and views
     - 167 s
     - 186 s
   * - sign-off run
     - 3,112 s on cores 12 to 14
     - 4,749 s on cores 0 to 6
   * - revision B round (list, route 1,526 s, finishing, views)
     - ended at 11:02
     - stopped on the list at 14:24

Timeline (UTC): start 08:51; cluster final 10:26; cluster sign-off ended
11:19; bank detailed route ended 11:02, ECO stage 11:18 to 12:44, final
13:00; bank sign-off ended 14:21 (``make signoff: build, revision A
sign-off and revision B round 19718 s``); then the project's scripts, cut
by the session's stop at about 14:30 during the bank's scan shift.

Results
-------

- corr_cluster, revision A: ``SIGNOFF PASS corr_cluster: 28 passed``, with
  the record check against release 1.0's ``runs/signoff.csv`` (15 of 15
  items): setup +7.893 ps at SS (+8.235 recorded), hold +2.967 ps at FF
  (+3.677), 29.591 mW (29.586), 3.233e5 um of wire (3.236e5), 5,668.5 um2
  of cells (5,668.9). Worst paths: ``runs/corr_cluster_clean2_setup_path.txt``
  and ``runs/corr_cluster_clean2_hold_path.txt`` (scripts/path_excerpt.py);
  picture ``runs/corr_cluster_clean2_final.png`` (flow/save_image.tcl on
  this run's final database). Every figure is within the record check's
  bounds. The cluster's placement is the same as before the fixed-order
  mirroring (runs/placement-repeat-1.rst); the change of the flow since
  release 1.0 that reaches its later stages is the mode switch
  (runs/stage-reports-1.rst). Which step moved which figure was not
  traced.
- spadefish_corr, revision A: ``SIGNOFF PASS spadefish_corr: 29 passed``,
  with the record check (17 of 17 items): setup +10.757 ps at SS
  (``nav_rx_data[16]`` to ``u_east.u_rx.flit_data[16]_reg``; release 1.0
  +1.118), hold +4.179 ps at FF (``nav_rx_data[8]`` to
  ``u_east.u_rx.flit_data[8]_reg``; +3.256), 244.01 mW (243.99). The
  flow's final swaps read setup +10.8 and hold +4.2 ps, the sign-off's
  figures to 0.1 ps, and noted that the margins of 12 and 3 ps are not met
  (setup -1.2 ps with them). pre1, on its own tree, kept +14.4 ps.
- corr_cluster, revision B: the committed list fitted the base by its sum,
  and the round's layout equals the list's result; 18 instances touched
  (12 swapped, 4 resized, 2 added, 2 moved), 13 nets routed in 1,526 s,
  final swaps 0 cells, setup +10.0 ps, hold +7.5 ps, as in
  runs/revb-lists-2.rst. Not signed off (no rule).
- spadefish_corr, revision B: not made (the list does not fit).
- The project's scripts: ``check-slvt`` (0.86% and 2.59%),
  ``check-latency`` (29 cycles), ``check-code-nco``, ``check-reset-x`` and
  both final floorplan checks pass; the clock reports were written; scan
  shift passes through the cluster's 4 chains; the bank's scan shift was
  cut by the stop; flat timing was not run (it needs revision B's bank).
