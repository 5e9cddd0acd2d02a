Runs
====

Each row is one run of the flow. Setup figures are at SS (0.63 V, 100 C)
with 5% derates and the setup uncertainty in the functional mode; placement
rows have ideal clocks and placement parasitics, clock-tree rows propagated
clocks and placement parasitics, and routed rows the flow's own extraction.
Hold is at SS and FF. DRC is the detailed router's marker count. Area is the
standard-cell area without taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1, RTL of 10:10, LANES 3
     - corr_cluster
     - placement
     - -118.4
     - -33,734
     - not run
     - not run
     - not run
     - 6,678
   * - place-1
     - spadefish_corr
     - placement
     - -1,749
     - -807,439
     - not run
     - not run
     - not run
     - 5,335
   * - place-2, RTL of 11:10, LANES 3
     - corr_cluster
     - placement
     - +74.6
     - 0
     - not run
     - not run
     - not run
     - 6,082
   * - place-2
     - spadefish_corr
     - placement
     - -317
     - -1,221
     - not run
     - not run
     - not run
     - not recorded
   * - place-3, commit 28ece8d, LANES 2
     - corr_cluster
     - placement
     - +53.6
     - 0
     - not run
     - not run
     - not run
     - 4,770
   * - place-3
     - spadefish_corr
     - placement
     - +114.5
     - 0
     - not run
     - not run
     - not run
     - 5,187

   * - cts-1, commit of place-3
     - corr_cluster
     - clock tree and repair
     - +10.3
     - 0
     - +21.5 SS, +8.0 FF
     - not run
     - not run
     - 5,381
   * - cts-top-1, commit 964cf6f
     - spadefish_corr
     - clock tree and repair
     - +3.5
     - 0
     - -3.5 SS, -30.1 FF
     - not run
     - not run
     - 5,991
   * - route-cluster-1, from cts-1
     - corr_cluster
     - routed, filled, GDS
     - +7.4
     - 0
     - +21.4 SS, -29.2 FF
     - 0
     - 8
     - 5,579
   * - route-top-1, from cts-top-1
     - spadefish_corr
     - routed, filled, GDS
     - +5.7
     - 0
     - +19.9 SS, -9.9 FF
     - 0
     - 0
     - 6,004
   * - eco-cluster-1, from route-cluster-1
     - corr_cluster
     - ECO repair, route stopped
     - not reached
     - not reached
     - not reached
     - not run
     - 445 after part of a pass
     - not reached
   * - place-4, commit 4bff5e5
     - corr_cluster
     - placement, die 19,703 um2
     - not reported
     - not reported
     - not run
     - not run
     - not run
     - 4,761
   * - cts-2, from place-4
     - corr_cluster
     - balanced tree and repair
     - +9.8
     - 0
     - +22.1 SS, +7.1 FF
     - not run
     - not run
     - 5,474
   * - grt-cluster-2, from cts-2
     - corr_cluster
     - global route and repair
     - +13.6
     - 0
     - +23.9 SS, -8.9 FF
     - 0
     - not run
     - 5,669
   * - route-cluster-2, from grt-cluster-2
     - corr_cluster
     - routed, filled, GDS (no ECO)
     - +25.5
     - 0
     - +20.9 SS, -15.7 FF
     - 0
     - 0
     - 5,669
   * - eco-cluster-2, from route-cluster-2
     - corr_cluster
     - ECO, router stopped (DRT-1231), two attempts
     - not reached
     - not reached
     - not reached
     - not run
     - 449 after two passes
     - not reached
   * - eco-cluster-3, from route-cluster-2
     - corr_cluster
     - ECO routed (fifth attempt), filled, clock slew step, GDS
     - +29.1 (signoff-3)
     - 0
     - +9.5 FF (signoff-3)
     - 0
     - 0
     - 5,672
   * - route-top-2, on route-cluster-2's views
     - spadefish_corr
     - routed, filled, GDS (no ECO)
     - -56.9
     - -2,817
     - +25.1 SS, -10.0 FF
     - 0
     - 0
     - 6,190
   * - eco-top-1, from route-top-2, three router runs
     - spadefish_corr
     - ECO, router stopped (DRT-1231) in each run
     - +2.8 before routing
     - 0 before routing
     - +1.3 FF before routing
     - not run
     - 1,633 after two passes (third run)
     - not reached
   * - eco-top-2, from route-top-2, every net routed again
     - spadefish_corr
     - ECO routed, filled, clock slew step, GDS
     - +3.2 (signoff-4)
     - 0
     - +3.6 FF (signoff-4)
     - not reported
     - 0
     - 6,192.3
   * - revb-top-1, round 1 on eco-top-2 at 888.9 ps
     - spadefish_corr
     - 119 flavour swaps, no net routed again, filled, GDS
     - +3.7 (signoff-4)
     - 0
     - +0.4 FF (signoff-4)
     - not run
     - 0
     - 6,192.3 (flavour swaps only)
   * - route-cluster-3, third pass, outline for a growth of 1.20
     - corr_cluster
     - detailed route, 12 threads
     - -24.5 (one endpoint)
     - -24.5
     - -7.8 FF
     - 0
     - 0
     - 5,662.6
   * - eco-cluster-4, from route-cluster-3, incremental routing
     - corr_cluster
     - ECO, router stopped (DRT-1231) twice, stage stopped
     - +5.6 before routing
     - 0 before routing
     - +10.0 FF before routing
     - not run
     - 545, then 1,092 after two passes
     - not reached
   * - eco-cluster-5, from route-cluster-3, every net routed again
     - corr_cluster
     - ECO routed, filled, GDS; sign-off fails electrical and clocks
     - +6.3 (sign-off)
     - 0
     - +7.8 FF (sign-off)
     - not reported
     - 0
     - 5,668.8
   * - eco-cluster-6, from route-cluster-3, port skew and slew split
     - corr_cluster
     - ECO routed, filled, final swaps (1 cell), GDS; SIGNOFF PASS, 28 checks
     - +8.2 (sign-off)
     - 0
     - +3.7 FF (sign-off)
     - not reported
     - 0
     - 5,668.9
   * - top-3, third pass, on the routed views of route-cluster-3
     - spadefish_corr
     - placed, tree, global route, draft route (first router pass)
     - -40.0 after the draft
     - -1,359.3
     - -1.4 FF after the draft
     - 0
     - draft, not cleared
     - 6,088.1 after the tree
   * - eco-top-3, from top-3's draft, every net routed again
     - spadefish_corr
     - ECO routed (5,794 s), filled; the finishing stage failed: clock slew 103.3 ps at TT on two far sinks, hold -2.6 ps FF on the navigation inputs after the final swaps
     - +1.1 (final swaps)
     - 0
     - -2.6 FF (final swaps)
     - not reported
     - 0
     - not reported
   * - eco-top-4, from top-3's draft, far clock sinks split, window mend, every net routed again
     - spadefish_corr
     - ECO routed (7,076 s), filled, final swaps on the sign-off's reference registers (16 cells), GDS; SIGNOFF PASS, 29 checks
     - +1.1 (sign-off)
     - 0
     - +3.3 FF (sign-off)
     - not reported
     - 0
     - 6,290 (sign-off)
   * - revb-cluster-2, round 1 on eco-cluster-6 at 888.9 ps, every net routed again
     - corr_cluster
     - round (7,350 s on 7 threads), filled, final swaps (none), GDS, views; SIGNOFF PASS corr_cluster_revb, 29 checks
     - +12.2 (sign-off)
     - 0
     - +7.2 FF (sign-off)
     - not reported
     - 0
     - 5,669.1 (sign-off)
   * - revb-top-2, round 1 on eco-top-4 at 888.9 ps, first run
     - spadefish_corr
     - stopped after hold repair, before routing: flavour swaps and sizing left the navigation inputs short (timed from the fast corner's reference register, runs/revb-2.rst)
     - -3.9 before routing
     - -4.8 before routing
     - +3.3 FF before routing
     - not run
     - not run
     - not reported
   * - revb-top-2, second run, hold chains trimmed (17 buffers), every net routed again
     - spadefish_corr
     - stopped in the router's first pass: timed from the wrong reference register; -11.8 ps at SS with the sign-off's
     - +0.1 before routing
     - 0 before routing
     - +3.3 FF before routing
     - not reported
     - 7,536 in the first pass, stopped
     - not reported
   * - revb-top-2, third trial, setup trade then hold-chain trim (49 buffers), stopped after placement
     - spadefish_corr
     - placed; not routed
     - +1.1 before routing
     - 0 before routing
     - +1.3 FF before routing
     - not run
     - not run
     - not reported
   * - revb-top-2, fourth run, the full round (setup trade, 49 buffers trimmed, every net routed again) and sign-off
     - spadefish_corr
     - SIGNOFF PASS spadefish_corr_revb, 30 checks; ``--release`` SIGNOFF PASS, 31 checks
     - +4.1 (sign-off)
     - 0
     - +1.2 FF (sign-off)
     - not reported
     - 0
     - not reported
   * - revb-incr-1, the bank's round with only its changed nets routed (not in the flow)
     - spadefish_corr
     - stopped in the router's third pass: 1,321 then 1,144 markers, 427 M1 and 708 M2 spacing markers left as they were
     - +1.1 before routing
     - 0 before routing
     - +1.3 FF before routing
     - not reported
     - 1,144, stopped
     - not reported
   * - revb-incr-1, the cluster's round with only its changed nets and their neighbours routed (not in the flow)
     - corr_cluster
     - three attempts, two stopped by DRT-1231 on pins of untouched nets and the third at 2,417 markers after its first pass
     - +10.1 before routing
     - 0 before routing
     - +7.4 FF before routing
     - not reported
     - 2,417, stopped
     - not reported
   * - rebuild-1, the cluster from a clean checkout to detailed route, and the bank to placement
     - both
     - cluster routed (4,031 s from an empty build), its logs equal to the third pass's; bank placed, 2 of 41,198 instances flipped the other way
     - -24.5 before the ECO stage
     - -24.5
     - -7.8 FF before the ECO stage
     - 0
     - 0
     - not reported
   * - placement-repeat-1, the placement stage rerun on one global placement, cells mirrored in a fixed order
     - both
     - placement: bank's database identical over 6 runs with other paths, environment, threads and ASLR, cluster's equal to the third pass's
     - not reported
     - not reported
     - not run
     - not run
     - not run
     - bank 5,157.8, cluster 4,761.7
   * - revb-lists-1, the third pass's rounds written as change lists and applied to their bases, stopped before routing
     - both
     - each applied layout equals its round's before routing (sums, Verilog, DEF); a list on an altered base stops the round
     - cluster +10.1, bank +1.1 before routing
     - 0
     - cluster +7.4 FF, bank +1.3 FF before routing
     - not run
     - not run
     - not reported
   * - stage-reports-1, the bank's global route stage on the third pass's tree, with each mode's constraints read alone
     - spadefish_corr
     - global route and repair; its last line equals a fresh reading of its database
     - -54.9
     - -2,283
     - +23.8 SS, +9.3 FF
     - not reported
     - not run
     - not reported
   * - resume-1, make stopped by SIGKILL and started again (cluster placement, and the cluster's finishing chain on the third pass's ECO database)
     - corr_cluster
     - placement, then finishing; only the cut stage ran again
     - +8.2 after the final swaps
     - 0
     - +3.7 FF
     - not run
     - not run
     - not reported
   * - vt-recover-1, LVT logic cells of the third pass's revision A to RVT (not in the flow)
     - both
     - swapped copies of the final layouts, not signed off
     - cluster +10.9, bank +8.9 (own sessions)
     - 0
     - cluster +8.0 FF, bank +3.3 FF
     - not run
     - not run
     - unchanged (same footprints)
   * - vt-recover-signoff-1, sign-off run on vt-recover-1's cluster (not in the flow)
     - corr_cluster
     - SIGNOFF FAIL on the record check alone (no row for a new configuration; 28 passed, DRC included); a second run with --record: SIGNOFF PASS corr_cluster_vtr, 28 checks
     - +10.9
     - 0
     - +8.0 FF
     - not run
     - sign-off's DRC passed
     - 5,668.9
   * - route-time-1, the third pass's draft route of the bank repeated on 2 threads with per-worker times (not in the flow)
     - spadefish_corr
     - the detailed router's first pass, equal to the third pass's
     - not run
     - not run
     - not run
     - 0
     - 11,944 after the first pass
     - not reported
   * - rebuild-2, revision A from a fresh clone of 917f189 by make signoff-cluster signoff-top (recorded from that run; its build is not kept here)
     - both
     - signed off: cluster SIGNOFF PASS with release 1.0's figures, bank SIGNOFF FAIL on setup
     - cluster +8.2, bank -10.2 (nav_rx_data[11])
     - bank -62.5 over 10 endpoints
     - cluster +3.7 FF, bank +5.4 FF
     - not reported
     - 0
     - not reported
   * - nav1, the bank's tree, global route, draft route and ECO repair on the third pass's placement, port budgets from the sign-off's registers with margins, trunk at twice the width (not in the flow)
     - spadefish_corr
     - ECO stage stopped after its repair; the first try stopped with GRT-0703 in the window mend
     - navigation link -37.7 at global route (third pass -55.2); +2.4 on the plain budget after the ECO repair
     - not reported
     - navigation link +9.8 FF at global route; -5.9 FF on the plain budget after the ECO repair
     - not reported
     - draft route not counted
     - not reported
   * - fstest, the new final swaps with the margins on a copy of the third pass's final bank (not in the flow)
     - spadefish_corr
     - final swaps, 28 cells, 4,910 s in three rounds; stopped on a hold miss of 0.2 ps at SS
     - +4.5 (third pass +1.1)
     - 0
     - +4.0 FF, -0.2 SS
     - not run
     - not run
     - not reported
   * - revb-incr-2, the cluster's round with only its 23 changed nets routed, clock rules on (trial)
     - corr_cluster
     - out of memory in the router's second pass under a 14 GB limit; 358 of the first pass's 493 markers were clock nets held to their rule's spacing
     - +10.1 before routing
     - 0 before routing
     - +7.4 FF before routing
     - not reported
     - 493 in the first pass, stopped
     - not reported
   * - revb-incr-2, the cluster's round with only its 23 changed nets routed, clock rules off, ``make revb-cluster``, and sign-off
     - corr_cluster
     - SIGNOFF PASS corr_cluster_revb, 29 checks (not recorded); route 2,992 s on 2 threads (2,027 s on 3 in the trial)
     - +9.9 (sign-off)
     - 0
     - +7.4 FF (sign-off)
     - not reported
     - 0
     - not reported
   * - pre1, release 1.0.1's flow from an empty build at 89f554d, restarted twice while the flow changed, and both sign-off runs
     - both
     - SIGNOFF PASS corr_cluster (27 checks) and spadefish_corr (28 checks), with --record in the run's checkout
     - cluster +7.9, bank +14.4 (sign-off)
     - 0
     - cluster +3.0 FF, bank +4.1 FF (sign-off)
     - not reported
     - 0
     - not reported
   * - revb-lists-2, both revision B lists written on pre1's revision A and both rounds run from them, routing only their changed nets
     - both
     - revision B finished to views; the bank's first list left -0.4 ps at SS after its final swaps; with the second list the round routed 27 nets
     - cluster +10.0, bank +5.0 after the final swaps
     - 0
     - cluster +7.5 FF, bank +4.1 FF after the final swaps
     - not reported
     - 0 (cluster 853 s, bank 1,246 s on 7 threads)
     - not reported
   * - clean-2, make signoff SIGNOFF_RECORD= from a fresh clone of 2f15c32 and an empty build (failed)
     - both
     - revision A: SIGNOFF PASS corr_cluster (28 checks) and spadefish_corr (29 checks), record checks included; revision B: the bank's round stopped on a list that does not fit its base, and make had no rule for either revision B sign-off (runs/clean-2.rst)
     - cluster +7.9, bank +10.8 (sign-off)
     - 0
     - cluster +3.0 FF, bank +4.2 FF (sign-off)
     - not reported
     - 0
     - not reported
   * - t1, the bank from its tree on with the fixed tree stage, on clean-2's placement, then both lists written on it
     - spadefish_corr
     - final and views; lists written (runs/t1.rst)
     - +9.4 after the final swaps
     - 0
     - +1.4 FF after the final swaps
     - not reported
     - 0
     - not reported
   * - clean-3, make signoff SIGNOFF_RECORD=--release from a fresh clone of b492f79 and an empty build
     - both
     - ended by a session's stop in the bank's global route and not started again, since its RTL has the faults that 65ebf6e mends
     - not reported
     - not reported
     - not reported
     - not reported
     - not reported
     - not reported
   * - mend-1, make -k -j4 signoff-build from a fresh clone of ad7ee26 (RTL of 65ebf6e) and an empty build, then the cluster's revision B
     - both
     - cluster: SIGNOFF FAIL on clocks in both revisions (clock slew 220.16 ps at TT); bank: ECO stage stopped on 3 M1 markers (runs/mend-1.rst)
     - cluster +2.5 (A), +13.9 (B) (sign-off); bank -57.7 at global route
     - 0
     - cluster +0.3 FF (A), +6.8 FF (B) (sign-off)
     - not reported
     - cluster 0; bank 3 after its ECO stage's route
     - not reported
   * - mend-1b, the cluster of mend-1 from its tree stage on with the far-leaf mend of e86918f
     - corr_cluster
     - final and views; SIGNOFF PASS corr_cluster (28 checks), clock slew 42.7 ps at TT at worst (runs/mend-1.rst)
     - +1.1 after the final swaps
     - 0
     - +6.9 FF after the final swaps
     - not reported
     - 0
     - not reported
   * - mend-2, make -k -j4 signoff-build in a fresh clone of 331a8dd with mend-1b's build folder kept (its cluster; the bank from its placement on), ECO stage at cec968b, then the sign-offs and the bank's revision B
     - both
     - SIGNOFF PASS corr_cluster (28), corr_cluster_revb (29), spadefish_corr (29); the bank's revision B stopped in finishing on setup -1.3 ps at SS (runs/mend-2.rst)
     - cluster +1.1 (A), +10.0 (B) (sign-off); bank -78.8 at global route, -70.0 on the draft route, +1.0 after the final swaps (A); bank -1.3 after the revision B round and its final swaps (B)
     - 0
     - cluster +6.9 FF (A and B, sign-off); bank +3.2 FF after the final swaps (A); +2.6 FF (B)
     - not reported
     - 0 at both levels; the bank's ECO stage routed every net to 0 markers after two nets got local guides
     - cluster 5,796.1 (sign-off)
   * - eco-kinds-1, make sdc-check-top from an empty build, and the ECO count on doctored copies of its placed cluster
     - corr_cluster
     - placement and abstract (runs/eco-kinds-1.rst)
     - not reported
     - not reported
     - not run
     - not run
     - not run
     - 4,736.5
   * - vt-rvt-1, cluster logic synthesized in RVT, run to global route (not in the flow)
     - corr_cluster
     - global route; not routed in detail
     - +4.9 after global route repair
     - 0
     - +1.8 FF
     - 0
     - not run
     - not reported

The records:

- ``lanes-selection.rst``: the cell count at LANES 2, 3 and 4, and the choice
  of 2.
- ``placement-first.rst``: the first placements of both levels, the cluster's
  update-state decode, the cluster view's clock arcs at the top and the scan
  ports' functional budget.
- ``place-3.rst``: both levels placed at LANES 2, with the scan chains stitched
  by location, and the crash that split placement into two sessions.
- ``cts-1.rst``: the cluster's first clock tree, and the growth that shows the
  outline is sized for more growth than it gets.
- ``cts-top-1.rst``: the top's tree from column roots at the trunk's taps,
  the three trees built before it, and why the navigation port registers
  stay on the balanced tree.
- ``route-cluster-1.rst``: the routed cluster, its 8 remaining markers and
  the misses of its first sign-off run.
- ``route-top-1.rst``: the routed bank.
- ``eco-cluster-1.rst``: the cluster's timing ECO, and why its route was
  stopped.
- ``signoff-1.rst``: the first full sign-off runs of both levels.
- ``cts-2.rst``: the cluster's balanced tree of the second pass, by branch.
- ``route-cluster-2.rst`` and ``route-top-2.rst``: the second pass's routed
  levels, and the diagnosis of the navigation receive window.
- ``eco-cluster-2.rst``: three ECO attempts that the router stopped with
  DRT-1231.
- ``signoff-2.rst``: the second pass's sign-off runs.
- ``eco-cluster-3.rst``: the cluster's ECO routed to the end, and the clock
  slew step after it.
- ``eco-top-1.rst``: the threshold-voltage trade that takes the bank's
  navigation receive paths to +2.8 ps before routing, and three ECO router
  runs stopped by DRT-1231.
- ``signoff-3.rst``: the third sign-off runs, of the cluster in both
  revisions.
- ``eco-top-2.rst``: the bank's ECO stage routed to the end, with every net
  routed again on its global routes.
- ``signoff-4.rst``: the sign-off runs of the bank in both revisions, and
  flat timing with the bank's port reference. The bank's revision B round
  is recorded in doc/revision_b.rst.
- ``revb-2.rst``: revision B on the third pass's layouts: the cluster's
  round routed in full and signed off, the bank's round and why flavour
  swaps could not meet its navigation inputs, the hold-chain trim, and the
  ``--release`` runs of both revisions.
- ``rebuild-1.rst``: the third pass's first stages rebuilt from a clean
  checkout and compared with its build.
- ``revb-incr-1.rst``: both revision B rounds routed incrementally, and
  why the router does not converge on a routed database.
- ``placement-repeat-1.rst``: why ``optimize_mirroring`` gave the bank a
  different placement from the same input, and the fixed-order mirroring
  that replaced it.
- ``revb-lists-1.rst``: the revision B rounds kept as committed change
  lists, the lists of the third pass's rounds, and the checks that apply
  them.
- ``stage-reports-1.rst``: why the bank's tree and global route stages
  printed -4,245.8 and -4,194.8 ps, and each mode's constraints read alone.
- ``resume-1.rst``: ``make signoff`` stopped and started again, and what
  each stage now writes last.
- ``rebuild-2.rst``: release 1.0 rebuilt from its flow, and the bank's
  setup miss at the navigation inputs.
- ``nav-window-1.rst``: the navigation link's window, the reference
  registers that each stage chose before its parasitics, the margins, and
  the trunk at twice the width that was taken back.
- ``revb-incr-2.rst``: the markers of the router's checker on a read-back
  cluster (artifacts at its own tile edges), the clock nets' tapered wires
  that the router holds to their rule, and the cluster's round routed
  incrementally with those rules off.
- ``pre-1.rst``: release 1.0.1's flow from an empty build, whose revision A
  signs off at both levels and on whose layouts the change lists were
  written.
- ``revb-lists-2.rst``: both change lists written on pre1's revision A, the
  bank's round that left a setup miss and the trim that mends it, the nets
  that a removed buffer joins, and both rounds routed only on their
  changed nets.
- ``clean-2.rst``: release 1.0.1's first clean run, which failed at
  revision B, and the two faults it found.
- ``t1.rst``: the bank rebuilt from its tree on with the fixed tree stage,
  the stage's repeat, and the change lists written on it.
- ``mend-2.rst``: the bank laid out and signed off on run mend-1b's
  cluster, the two ECO nets that the incremental global route left without
  guides, and the bank's revision B round with buffer sizing in place of
  the hold-chain trim.
- ``mend-1.rst``: both levels laid out from the mended RTL, the
  cluster's clock slew failure and its cause, the tree stage's far-leaf
  mend, and the bank's ECO stage that stopped on three markers.
- ``eco-kinds-1.rst``: the four kinds of change that a round may make, the
  checks that hold the rounds and the count to them, the bank's buffer
  sizing in place of the hold-chain trim, and the bank's constraint check
  with the cluster's timing view.
- ``vt-recover-1.rst``: the regular-Vt recovery experiment on the third
  pass's revision A layouts, and the sign-off run on the recovered cluster.
- ``vt-rvt-1.rst``: the cluster synthesized with RVT logic, run to global
  route against the flow's LVT cluster.
- ``route-time-1.rst``: where the bank's route time goes, by pass, by
  window and by thread, and the fixes proposed for it.
- ``pass-3.rst``: the third pass: flavour swaps before buffers in the ECO
  stages, why the bank's hold moves after routing, the draft route, the
  content stamps, the early and routed abstracts, and the third pass's
  cluster with its outline sized for a growth of 1.20.
- ``bench-epoch-1.rst``: the cluster bench's ``epoch`` and ``reserved``
  runs, which fail on the RTL before the restart count and part 8 mends and
  pass after them, and the runs merged to make room for them.

The pictures ``corr_cluster_place.png`` and ``spadefish_corr_place.png`` are
of run place-3, ``corr_cluster_final.png`` of run eco-cluster-3 and
``spadefish_corr_final.png`` of run eco-top-2. ``corr_cluster_pass3_final.png``
is the third pass's signed-off cluster (eco-cluster-6 after the final
swaps), drawn by the rule of ``runs/%_final.png`` in ``flow/pnr.mk`` in the
third pass's build and renamed.
