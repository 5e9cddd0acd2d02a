Run mend-2: the bank laid out on run mend-1b's cluster
======================================================

Run mend-2 lays out the bank of the mended RTL (commit ``65ebf6e``) from
its global placement on, on the cluster of run mend-1b (runs/mend-1.rst),
and signs off what it finishes. It is ``make -k -j4 signoff-build`` in a
fresh clone of commit ``331a8dd`` on this machine (15 cores, AMD EPYC,
47 GB), started at 01:03 UTC on 30 December with the build folder of run
mend-1b kept: that folder held mend-1b's cluster through its views and
revision B round, and the bank through its power grid. Every content stamp
in it matched the clone's files before the start (each stage is redone
when the SHA-256 of one of its sources changes, not its date). The clone
moved to ``51f8eac`` and ``cec968b`` while the bank was in its ECO
stage (*The bank's ECO stage* below). Its sign-off runs wrote their
figures into the clone's own ``runs/signoff.csv``; the figures of its
three passing runs were then copied into the project's, where the revision
B bank's rows stay those of release 1.0.

Result: three of four signed off
---------------------------------

- **Cluster, revision A:** ``SIGNOFF PASS corr_cluster: 28 passed``
  (setup +1.1 ps at SS, hold +6.9 ps at FF, 30.385 mW).
- **Cluster, revision B:** ``SIGNOFF PASS corr_cluster_revb: 29 passed``
  (+10.0 ps, +6.9 ps, 31.084 mW).
- **Bank, revision A:** ``SIGNOFF PASS spadefish_corr: 29 passed``
  (setup +0.95 ps at SS, hold +3.17 ps at FF, 250.24 mW with each cluster
  at its own run's 30.38 mW, cell area 6,166 um2, 2,691 s on cores 0 to 11).
- **Bank, revision B: not signed off.** Its round routed its 538 changed
  nets to 0 markers, and the finishing stage's final swaps then stopped on
  ``final swaps left a miss``: setup -1.3 ps at SS at
  ``u_east.u_rx.flit_data[55]_reg/D`` on the plain budget, hold +2.6 ps at
  FF, no faster flavour left on the path (*Revision B of the bank*). Its
  GDS, views and sign-off did not run.

The cluster, once more
----------------------

Run mend-1b's ECO stage ran before the stage's placement check (commit
``e1f69b6``) was added, so make ran the cluster's ECO stage again (1,883 s,
every net routed again, 0 markers; its placement check passed) and its
finishing (187 s). The final DEF and netlist are byte for byte those of
mend-1b (``cmp`` on ``6_final.def`` and ``6_final.v`` against copies taken
before the stage began), so the stage repeats at its thread count and the
check changes nothing on the cluster. The cluster's sign-off runs were made
again on it, on cores 12 to 14:

- ``make signoff-cluster``: ``SIGNOFF PASS corr_cluster: 28 passed``,
  setup +1.1 ps at SS, hold +6.9 ps at FF, 30.385 mW, 2,256 s.
- ``make signoff-revb-cluster REVB_ROUND_CPUS=12-14 REVB_ROUND_THREADS=3``:
  the round applied the committed change list (``da332a1``: its 44 records
  fit the base's sum ``1df44451...``, and the layout after them equals the
  list's result sum ``72788b2d...``), routed its 6 changed nets to 0
  markers, and finishing read setup +10.0 ps at SS and hold +6.9 ps at FF;
  the count reads 42 of 39,938 instances touched (0.11%), none removed or
  added. ``SIGNOFF PASS corr_cluster_revb: 29 passed``, 31.084 mW.

The bank's ECO stage
--------------------

The bank's stages up to its draft route ran as the flow has them: global
placement 386 s, detailed placement 24 s, clock tree 777 s, global route
and repair 1,452 s (setup -78.8 ps at SS and hold +10.3 ps at FF after its
repair), draft route 850 s (setup -70.0 ps at SS, hold -15.7 ps at FF on
its extraction, with the flow's port margins of 12 ps of setup and 3 ps of
hold on the navigation budgets).

The ECO stage's repair read setup -9.4 ps at SS and hold +0.4 ps at FF
after it (the navigation inputs' window mend accepts setup down to 2 ps on
the plain budget, -10 ps with the margin). Its locked legalization left a
placement that ``check_placement`` refuses (DPL-0033), so the stage
legalized every cell again, as ``e1f69b6`` has it, and the check then
passed. Its full route of 39,685 nets went from 10,128 markers to 0 in
47 minutes, and the stage then stopped with ``the design has unrouted
nets``, without naming a net or writing the layout; run mend-1's stage had
stopped with the same message, after 3 markers.

The stage now names the nets it leaves without wires, writes the layout
to ``5_3_eco_unrouted.odb`` and routes once more before it stops, and it
counts the nets that the incremental global route leaves without guides
(commit ``51f8eac``). Run again, it named two: ``eco_window_net3013867``
and ``eco_window_net3213870``, the nets between two window-mend buffers
(``eco_window3013931``, ``eco_window3213934``, SLVT BUFx2) and the D pins
of ``u_east.u_rx.flit_data[29]`` and ``flit_data[26]``, 0.3 um from them.
Both ends of each net lie in one GCell, and the incremental global route
gave such a new net no guides; the detailed router routes no net without
guides. Each such net now gets guides on M1 to M3 over the GCells of its
pins, as the global router gives a net in one GCell (commit
``cec968b``). That run was stopped in its route and started again with
the mend, with ``make -o build/corr_cluster/5_3_eco.odb``, which keeps the
cluster's ECO stage from running again: its route left every net with
wires, so it had no net without guides, and neither change acts on it.

The stage's second run took 3,255 s: repair 521 s as before, the two nets
given local guides, and the full route from 10,236 markers to 0 in about
48 minutes, every net with wires. Its last timing, on its own extraction
and with the navigation margins: setup -7.2 ps at SS and hold -8.3 ps at
FF (one endpoint).

Finishing (2,325 s) read clock slew 52.4 ps at TT at worst, with no clock
pin over 58 ps and no swap. The final swaps began at setup -19.2 ps at SS
and hold -8.3 ps at FF with the margins, and after 14 flavour swaps read
setup +1.0 ps at SS and hold +3.2 ps at FF on the plain budgets, also with
the test controls released, and no electrical violation; with the margins
of 12 ps and 3 ps they read -11.0 and +1.5 ps, which the step notes and
leaves to the sign-off. The step took 2,268 s, most of it in the window
trade over the navigation inputs, one endpoint at a time.

.. image:: spadefish_corr_mend2_final.png
   :alt: Run mend-2's routed bank: eight clusters in two mirrored rows about the spine

The picture was written by ``make runs/spadefish_corr_final.png``
(``flow/save_image.tcl``) from mend-2's final bank and renamed.

The bank's revision A sign-off, ``make signoff-top
SIGNOFF_TOP_A_CPUS=0-11`` (``-j 12``), took 2,691 s: ``SIGNOFF PASS
spadefish_corr: 29 passed``, every check that applies, among them slack
(setup +0.95 ps at SS, hold +3.17 ps at FF), clocks, drc, lvs, ir and
mutants (two survivors in control, as listed in tb/README.rst). A first
start of that command began the cluster's ECO stage again, since
``flow/eco.tcl`` had changed; it was stopped after a minute, and its log
took the place of this run's cluster ECO stage log (the figures above were
read before). The command was started again with ``make -o
build/corr_cluster/5_3_eco.odb``, for the reason given above.

Revision B of the bank
----------------------

The bank's revision B change list was written on this run's revision A
(``make revb-list-top`` on cores 12 to 14, commit ``1e40dfa``). The edit
steps (180 s) read, on the base's extraction at 888.9 ps: setup -35.9 ps
at SS and hold +3.2 ps at FF before the round; -11.9 ps after 23 flavour
swaps (the setup trade); +8.6 ps at SS and +3.0 ps at FF after the
buffer sizing of the navigation inputs, which resized 429 buffers on
their paths, all of them SLVT but one (290 BUFx2 to BUFx6f, 86 BUFx2 to
BUFx3, the rest among BUFx2 to BUFx6f, 5 of them down from BUFx4 to
BUFx2); the repair steps after it found nothing to size or buffer, and the
hold repair added one RVT buffer (``hold14012``). 453 of 39,842 instances are touched (1.1%,
against 4%), and no cell is removed. The list holds 23 swaps, 429 resizes,
394 moves (cells that the legalization of the resized ones pushed aside),
one added buffer with its net, and one pin connected again.

The round (``make revb-top REVB_ROUND_CPUS=12-14 REVB_ROUND_THREADS=3``)
applied the list: its 849 records fit the base's sum, and the layout after
them equals the list's result sum (setup +8.6 ps at SS, hold +3.0 ps at FF
on the base's extraction). Every net of the 538 that it changed had
guides, and its route took them to 0 markers in 2,235 s on 3 threads.

The finishing stage (clock slew 52.4 ps at TT at worst, no clock pin over
58 ps) then read the round on its new extraction: setup -13.3 ps at SS and
hold -0.4 ps at FF with the navigation margins. Revision B's clock tree
is frozen, so the final swaps trade data cells only; after one swap they
read **setup -1.3 ps at SS** and hold +2.6 ps at FF on the plain budgets,
and stopped. The failing path, read on the stage's database with
``report_checks``: ``nav_rx_data[55]`` through nine SLVT buffers (the
input buffer ``input4537``, hold-chain buffers ``hold13699`` to
``hold11152`` sized by the round to BUFx3 to BUFx6f, and the window-mend
buffer ``eco_window8813996``) to ``u_east.u_rx.flit_data[55]_reg/D``,
arrival 1,565.0 ps against 1,563.7 ps required. The edit steps had timed
this path on revision A's extraction; the routes of the 394 moved and 429
resized cells took the 10 ps that they read above the plain budget, and
1.3 ps more. The hold side of the window has 2.6 ps at FF at
``flit_data[29]``.

A second round that sizes one more buffer of that path (a BUFx2 to BUFx3
gains about 1.3 ps at SS for 0.6 ps at FF) or moves its cells closer was
not run: at the session's six hours its route, finishing and a bank
sign-off of about 45 minutes did not fit. The miss stands in
``signoff/pending`` with this figure.

Stage times
-----------

Wall time of each stage of this run as written to ``stage_times.txt``.
The cluster's sign-off runs shared cores 12 to 14 with nothing else but
the images; the bank's ECO stage ran on cores 0 to 11.

.. list-table::
   :header-rows: 1

   * - Stage
     - corr_cluster
     - spadefish_corr
   * - global and detailed placement
     - (mend-1)
     - 386 s and 24 s
   * - clock tree
     - (mend-1b)
     - 777 s
   * - global route and repair
     - (mend-1b)
     - 1,452 s
   * - detailed route
     - (mend-1b)
     - 850 s (draft)
   * - ECO stage
     - 1,883 s
     - 3,255 s (second run; the first stopped after its route)
   * - finishing and final swaps
     - 187 s
     - 2,325 s (final swaps 2,268 s)
   * - GDS and views
     - 8 s, then 45 to 50 s each
     - 19 s, then 10 to 56 s each
   * - revision B edit steps, round and route
     - 111 s round and route (6 nets)
     - 180 s edit, 136 s round, 2,235 s route on 3 threads
   * - revision B finishing
     - 183 s
     - 406 s to its miss
   * - sign-off, revision A and revision B
     - 2,256 s and 2,358 s on 3 cores
     - 2,691 s on 12 cores; revision B not run

Not run
-------

- The bank's revision B GDS, views, ECO count and sign-off, after its
  finishing stopped on the miss above.
- Of ``make signoff-scripts``: scan shift on the final netlists and flat
  timing on this run's layouts. The rest ran on revision A's layouts at
  the end of the run (``make -o build/corr_cluster/5_3_eco.odb -k
  check-floorplan-final check-slvt clock-report`` on cores 12 to 14), see
  *Project checks*.

Project checks
--------------

- ``make check-floorplan-final``: 0 failures at both levels. The cluster
  is at 52.88% utilization (target 52 +- 1) with an aspect of 1.600, and
  all 4 of its scan chains are complete; the bank's widest channel is
  8.208 um (limit 12), its clusters lie in two rows with the lower one
  mirrored, and all 38 of its scan chains are complete.
- ``make check-slvt``: the worst SLVT share is 2.93%, in the bank (limit
  28%).
- ``make clock-report``, functional mode: register clock skew at SS is
  132.9 ps in the cluster and 170.4 ps in the bank (the third pass had
  89.9 and 244.3 ps). Worst clock slew at TT is 42.7 ps at the cluster's
  sinks and 52.4 ps at the bank's sinks. The worst clock pin is 241.4 ps
  at TT at the input of the cluster's delay cell ``clk_delay_725_0`` and
  104.8 ps at the bank's trunk buffer ``clk_trunk_in_buf1``, neither of
  them a register. The sign-off's clocks check passes at both levels.
- A ``make signoff`` from a clean checkout: this run kept mend-1b's build
  folder and restarted the bank's ECO stage twice, so it measures no total.
