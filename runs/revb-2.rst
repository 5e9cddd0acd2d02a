Revision B on the third pass
============================

Runs revb-cluster-2 and revb-top-2 apply revision B's round scripts
(``eco/corr_cluster_round1.tcl``, ``eco/spadefish_corr_round1.tcl``) to
copies of the third pass's signed-off revision A layouts: the cluster of
eco-cluster-6 and the bank of eco-top-4 (runs/pass-3.rst). They were made
in the third pass's build with ``make -o`` on revision A's files, so that
no revision A stage ran again; the commits are named in each section.

revb-cluster-2: the cluster's round, every net routed again
-----------------------------------------------------------

**Earlier attempts.** Three runs of the round on this cluster routed only
the 23 nets of its new, moved and resized cells, at 3 threads. The router
stopped twice with ``DRT-1231`` on pins of nets the round had not touched,
and the third attempt stood at 493 markers after its first pass and 1,074
after its second, each pass walking the whole block for 35 to 38 minutes;
it was stopped.

**Change** (commit ``b7f79c1``; the round ran at ``2b5e868``): the cluster's round routes every signal net
again on its kept global routes (``ECO_REROUTE_ALL=1`` in
``flow/revb.mk``), as the bank's round and revision A's ECO stages do. The
clock nets keep their wires. The finishing of both revision B levels now
ends with the final swaps at 888.9 ps on the new extraction
(``flow/final_swaps.tcl`` with ``FINAL_SDC``), as revision A's does
(commit ``94d4968``, at which the cluster's finishing ran).

**The round** on 7 threads (cores 7 to 13), from the log::

   before round slow: setup wns -28.8 tns -56.7, hold wns 32.5 tns 0.0 ps
   before round fast: setup wns 148.9 tns 0.0, hold wns 3.7 tns 0.0 ps
   setup trade: 4 cells to a faster flavour on 2 endpoints under 10.0 ps
   vt swap L to SL: 8 cells on 2 endpoints under 10.0 ps
   after vt swap slow: setup wns -19.0 tns -19.0, hold wns 32.5 tns 0.0 ps
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   after sizing slow: setup wns 10.1 tns 0.0, hold wns 32.5 tns 0.0 ps
   [INFO RSZ-0032] Inserted 2 hold buffers.
   after round fast: setup wns 148.9 tns 0.0, hold wns 7.4 tns 0.0 ps
   budget placement: 17 instances touched (0 removed) of 1543 allowed
   nets to route again: 37294
   round: 7350 s

.. list-table:: Detailed route of every signal net, 7 threads
   :header-rows: 1

   * - Pass
     - Markers after it
     - Wall time
   * - 0
     - 10,380
     - 30 min 5 s
   * - 1
     - 1,065
     - 42 min 50 s
   * - 2
     - 762
     - 25 min 30 s
   * - 3
     - 5
     - 11 min 47 s
   * - 4 to 6
     - 1, 1, 0
     - 2 min 36 s

The router took 1 h 52 min 53 s of the round's 7,350 s, with a peak of
18.0 GB. Revision A's ECO stage routed the same block in 31 min 38 s on 12
threads beside nothing else.

**Finishing** (``make revb-cluster``, cores 7 to 13): clock slew 43.2 ps at
TT, no change; the final swaps at 888.9 ps found setup +12.2 ps at SS and
hold +7.2 ps at FF on the new extraction and swapped nothing. The count of
touched instances (``scripts/eco_count.tcl``): 10 swapped, 5 resized, 2
added, 3 moved, none removed: 17 of 38,576 (0.04%), against 1,543 allowed.

**Sign-off** (``signoff run signoff/corr_cluster_revb.toml --record -j 7`` on
cores 7 to 13): see the last section.

revb-top-2: the bank's round, stopped before routing
----------------------------------------------------

**Change** (commit ``94d4968``): the bank's round also times the port
budgets from the sign-off's reference register of each corner
(``add_signoff_references``), as revision A's final swaps do; revision A's
first sign-off of the third pass missed setup at SS by 6.7 ps on the
navigation inputs that the flow's two-corner session read as met.

**The round** on the revision B cluster of revb-cluster-2::

   signoff reference: clk at slow: u_east.u_rx.entry[11][23]_reg/CLK, 0.00 ps from the mean
   signoff reference: clk at fast: u_east.u_tx.entry[19][20]_reg/CLK, 0.00 ps from the mean
   before round slow: setup wns -3.9 tns -33.1, hold wns 8.0 tns 0.0 ps
   before round fast: setup wns 106.2 tns 0.0, hold wns 3.3 tns 0.0 ps
   setup trade: 14 cells to a faster flavour on 67 endpoints under 10.0 ps
   after vt swap slow: setup wns -3.9 tns -31.2, hold wns 8.0 tns 0.0 ps
   [INFO RSZ-0094] Found 17 endpoints with setup violations.
   [INFO RSZ-0051] Resized 19 instances: 19 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   after sizing slow: setup wns -3.9 tns -4.8, hold wns 8.0 tns 0.0 ps
   after round fast: setup wns 106.2 tns 0.0, hold wns 3.3 tns 0.0 ps

The run was stopped after its hold repair, before placement and routing:
its 19 resized cells would have routed every signal net of the bank again
(about 1 h 45 min on 12 threads in eco-top-4) and left the worst endpoint
where it was.

**Diagnosis.** The 12 endpoints under 0 are all navigation receive
registers, ``u_east.u_rx.flit_data[*]`` and ``u_east.u_rx.occupancy[4]``,
from ``nav_rx_data[*]``. The worst, from a session of the round's inputs::

   577.80 1384.24 v input external delay        (reference u_east.u_tx.entry[19][20]_reg/CLK at 806.44)
   3.62   1387.86 v nav_rx_data[38] (in)
   ...    six hold buffers BUFx2_ASAP7_75t_SL, the input buffer BUFx4_ASAP7_75t_SL,
          two window-mend buffers BUFx2_ASAP7_75t_SL
          1558.42 v u_east.u_rx.flit_data[38]_reg/D (SDFHx1_ASAP7_75t_SL)
          1595.76 ^ u_east.u_rx.flit_data[38]_reg/CLK, through clk_port_delay4_0_buf (L)
                    and clk_port_delay4_1_buf (SL)
   -3.94  slack at SS

Every data cell on the path and the capture register are SLVT already, so
no flavour swap is left on the data side, and sizing left this endpoint
where it was. The capture clock reaches the register 100 ps before the
budget's reference register at SS; revision A's ECO stage met this window
at 925.9 ps with SLVT hold chains and with flavour swaps on the capture
clock's port delay buffers (runs/pass-3.rst), and in revision B the clock
tree is frozen. Hold at FF is not what binds: the same session reads
+17.8 ps of hold at FF at ``flit_data[38]`` and +14.6 to +17.7 ps at ten of
the other eleven, and +8.5 ps at ``flit_data[13]`` (setup -0.6 ps) and
``flit_data[10]`` (setup -0.01 ps). An SLVT ``BUFx2`` of these chains takes
17.3 ps at SS and 8.5 to 10.0 ps at FF, so taking one hold buffer out of
each chain that has the hold to spare would meet setup with about 9 ps of
hold left. That is a netlist change, and a round that changes a wire routes
every signal net of the bank again.

**Change** (commit ``c1d0bc9``): the bank's round now trims the hold chains
(``trim_hold_chains`` in ``eco/spadefish_corr_round1.tcl``): for each input
path still under 0 at SS whose hold at FF is at least 10 ps above the
margin, it removes the hold or window-mend buffer nearest the endpoint;
port buffers stay. A removed buffer counts as a change, so the round routes
every signal net again.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
     - Wall time
   * - ``signoff run signoff/corr_cluster_revb.toml --record -j 7``
       on revb-cluster-2 (cores 7 to 13, beside revision A's bank
       ``--release`` run on cores 0 to 6)
     - ``SIGNOFF PASS corr_cluster_revb: 29 passed``; frozen 6 of 6
       (ports, logic, clock tree, pins, pin order, outline against
       eco-cluster-6)
     - setup +12.2 ps at SS, hold +7.2 ps at FF at 888.9 ps; die
       20,185 um2, cell area 5,669.1 um2, 30.25 mW; these rows of
       ``runs/signoff.csv`` are now this run's
     - 2,474 s (DRC to 2,396 s, mutants to 2,455 s)

The project's scripts on revb-cluster-2: the final floorplan check
(``scripts/check_floorplan.tcl`` with ``CHECK_ODB`` on the revision B
cluster) passes every item at 51.99% utilization, and the SLVT share is
0.89% (343 of 38,567 cells, ``make check-slvt``).

Release runs on revision A
--------------------------

``signoff run --release`` on the third pass's revision A, in its own
``--out`` folders:

- ``corr_cluster``: ``SIGNOFF PASS corr_cluster: 29 passed``, 2,240 s on
  7 cores (cores 0 to 6, beside the revision B cluster round).
- ``spadefish_corr``: ``SIGNOFF PASS spadefish_corr: 30 passed``, with
  the record check comparing its 17 figures to ``runs/signoff.csv`` and
  the levels check, 9,146 s on 7 cores (DRC to 9,146 s), beside the
  revision B runs.

revb-top-2, second run: the round with the hold trim
----------------------------------------------------

The round as committed at ``0cd58b3``, with ``make revb-top`` on 14
threads (cores 1 to 14; the default is 7). A trial of the round stopped
after placement (``ECO_STOP_AFTER=place``, trim at 10 ps) took out 16
buffers and left setup -0.8 ps at SS after sizing on ``flit_data[11]``,
whose hold at FF was +14.6 ps; at 9 ps the round reads::

   hold trim: 17 buffers removed
   after buffering slow: setup wns 0.1 tns 0.0, hold wns 8.0 tns 0.0 ps
   after round fast: setup wns 106.2 tns 0.0, hold wns 3.3 tns 0.0 ps
   budget placement: 31 instances touched (17 removed) of 1655 allowed
   nets to route again: 39829

The run was stopped in the router's first pass (0th iteration at 90% after
45 minutes on 14 threads, 7,536 markers), when the next section showed
that its timing, and so its choice of buffers, rested on port budgets
timed from the wrong reference register.

The flow's port references
--------------------------

The bank's sign-off of eco-top-4 reads +1.12 ps of setup at SS at
``u_east.u_rx.flit_data[38]_reg/D``, from ``nav_rx_data[38]``, with the
budget counted from ``u_east.u_rx.entry[11][23]_reg/CLK`` at 814.50 ps.
Sessions on the same layout, from the same ``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register at SS (late arrival)
     - Setup at SS (ps)
   * - sign-off, one corner
     - ``u_east.u_rx.entry[11][23]``, 814.50 ps
     - +1.12
   * - the project's probe, SS alone, the same inputs
     - ``u_east.u_rx.entry[11][23]``, 814.50 ps
     - +1.12
   * - flow, both corners, ``add_signoff_references`` of commit ``ec3e314``
     - ``u_east.u_tx.entry[19][21]`` (the fast corner's choice), 806.68 ps
     - +8.94
   * - flow, both corners, delays shifted by the mid arrival
     - ``u_column0.u_merge.u_lower.entry[1][25]`` + 8.14 ps
     - +4.90
   * - flow, both corners, commit ``03bea18``
     - ``u_column0.u_merge.u_lower.entry[1][25]`` + 11.92 ps
     - +1.12

The sign-off's SPEF equals the flow's but for its date line, and the
sign-off's copies of the sequential Liberty (whose clock-gate arcs have no
``when`` condition) gave the same +8.94 ps, so neither caused the gap.
``add_signoff_references`` had set each port delay again with
``-add_delay`` from the slow corner's register (``-max``) and the fast
corner's (``-min``); OpenSTA keeps one reference pin for a port's clock
edge, the last one set, so setup at SS was timed from the fast corner's
register, 7.8 ps earlier. Commit ``03bea18`` instead keeps the session's own
register and shifts each ``-max`` delay by the sign-off register's lead in
late arrival at SS, and each ``-min`` delay by its lead in early arrival at
FF. The session then reads the sign-off's +1.12 ps.

Revision A's bank went through its final swaps with the old procedure:
they read +2.6 ps of setup at SS, and its sign-off +1.1 ps. The sign-off
passed, so the signed-off layout stands; a rebuild will take the new
procedure.

Revision B on the corrected references
--------------------------------------

A session of the round's inputs with the corrected references (commit
``03bea18``), before any change, reads setup -11.8 ps at SS (TNS
-360.2 ps) and hold +3.3 ps at FF at 888.9 ps, where the stopped runs had
read -3.9 ps. Of the 100 worst endpoints at SS, 60 miss setup, all but one
on navigation receive registers (the other is ``u_east.u_tx.credit_in``,
-4.3 ps):

.. list-table::
   :header-rows: 1

   * - Navigation inputs under 0 at SS
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 49, hold to spare
     - -11.8 to -0.3
     - +14.4 to +18.3
   * - 10: ``flit_data[13]``, ``[10]``, ``[37]``, ``[52]``, ``[22]``,
       ``[1]``, ``[55]``, ``[54]``, ``[53]``, ``[56]``
     - -8.4 to -4.3
     - +7.8 to +8.8

A trimmed hold buffer gives about 17.3 ps at SS and takes about 8.6 ps at
FF, so it would meet the first group, but it would leave the ten of the
second group at or under 0 ps of hold, and their data cells have no faster
flavour.

**Change** (commit ``4a52b3b``): a path gives up a buffer when the setup it
gains can also pay, at 2.5 ps of setup a ps, for the hold at FF that a
slower flavour on another buffer buys back to 1 ps, and the round runs the
hold trade (``hold_trade_vt``) after the trim.

**Trial** of that round, stopped after placement (``ECO_STOP_AFTER=place``,
one thread), with the corrected references::

   before round slow: setup wns -11.8 tns -360.2, hold wns 8.0 tns 0.0 ps
   setup trade: 23 cells to a faster flavour on 70 endpoints under 10.0 ps
   after vt swap slow: setup wns -11.8 tns -295.9, hold wns 8.0 tns 0.0 ps
   after vt swap fast: setup wns 105.1 tns 0.0, hold wns 1.3 tns 0.0 ps
   hold trim: 49 buffers removed
   after hold trim slow: setup wns 1.1 tns 0.0, hold wns 8.0 tns 0.0 ps
   after hold trim fast: setup wns 107.9 tns 0.0, hold wns 1.3 tns 0.0 ps
   hold trade: 0 cells to a slower flavour on 0 endpoints under 1.0 ps, 0 still under it
   budget placement: 72 instances touched (49 removed) of 1655 allowed
   round stopped after placement: 298 s

The setup trade took the ten inputs of the second group over 0 with SLVT
cells earlier on their paths (hold at FF down to +1.3 ps), so each of the
49 trimmed paths had +13.2 ps of hold or more, and the hold trade found
nothing to do. Before routing, the round meets setup by 1.1 ps at SS and
hold by 1.3 ps at FF, with 72 instances touched (0.17%). The full round,
which routes every net of the bank again, its finishing and its sign-off
were not run; a first trial run of this version wrote to the same log as
a leftover run of the previous version and is not counted.

Release run of the revision B cluster
-------------------------------------

``signoff run signoff/corr_cluster_revb.toml --release -j 14`` on
revb-cluster-2 (cores 0 to 13): ``SIGNOFF PASS corr_cluster_revb: 30
passed``. A first attempt on one core was stopped after its frozen check.

revb-top-2, fourth run: the full round, finishing and sign-off
---------------------------------------------------------------

``make revb-top`` at commit ``99bc3b4`` (the round of ``4a52b3b``), in the
third pass's build with ``make -o`` on the revision B cluster's files, so
that the cluster's round did not run again, on cores 1 to 14 with the
router at 14 threads. For its first two hours the router shared cores 0,
12, 13 and 14 with the regular-Vt experiments (runs/vt-recover-1.rst,
runs/vt-rvt-1.rst). The round repeated the trial's figures before routing
(setup +1.1 ps at SS, hold +1.3 ps at FF, 23 swaps, 49 buffers removed)
and routed all 39,765 signal nets again on their kept global routes::

   [INFO DRT-0199]   Number of violations = 13097.
   [INFO DRT-0199]   Number of violations = 1571.
   [INFO DRT-0199]   Number of violations = 1296.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   round: 10274 s

Finishing, on the finishing stage's extraction at 888.9 ps with the
sign-off's reference registers::

   clock slew at TT: worst 48.4 ps, 0 clock pins over 58.0 ps
   final swaps, before slow: setup wns 4.1 tns 0.0, hold wns 8.3 tns 0.0 ps
   final swaps, before fast: setup wns 111.3 tns 0.0, hold wns 1.2 tns 0.0 ps
   final swaps: 0 cells, setup wns 4.1, hold wns 1.2 ps, 0 electrical violations, 170 s
   PASS eco count: 72 instances touched of 1655 allowed

Finishing, the GDS and the views took 645 s after the round. Routing
every net again moved setup at SS from +1.1 to +4.1 ps and hold at
FF from +1.3 to +1.2 ps. The count (``scripts/eco_count.tcl``): 23
swapped, 49 removed, none resized, added or moved; 72 of 41,377 instances
(0.17%). The views give a mean register clock arrival of 794.8, 627.8 and
530.2 ps at SS, TT and FF (revision A: 793.8, 626.9 and 529.5).

Sign-off (``signoff run signoff/spadefish_corr_revb.toml --record -j 14``,
cores 0 to 13; a first start, made by a watcher before make had copied the
synthesized netlist into the revision B folder, stopped with ``files.synth:
there is no file`` in its size and equivalence checks and was ended)::

   PASS  frozen       6 of 6 items passed, 444 s
   PASS  slack        30 of 30 items passed, 601 s
   PASS  drc          3 of 3 items passed, 5317 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6286.4 wire_length_um=3.743e+05 power_mw=249.57 period_ns=0.8889 setup_slack_ns=0.004076 hold_slack_ns=0.00116 timed_endpoints=46436 ...
   SIGNOFF PASS spadefish_corr_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

It took 5,317 s to its last check (DRC of 426 windows), beside the flat
timing run on core 14. Its 15 figures replace the second pass's rows of
``spadefish_corr_revb`` in ``runs/signoff.csv``.

The worst setup path at SS is ``nav_rx_data[3]`` into
``u_east.u_rx.flit_data[3]_reg``, +4.1 ps; the worst hold at FF is
``nav_rx_data[55]`` into ``u_east.u_rx.flit_data[55]_reg``, +1.2 ps, in
both modes. The flow's finishing session and sign-off agree to the tenth
of a picosecond at both corners, now that the flow takes the sign-off's
reference register for each corner.

Flat timing of revision B on these layouts (the flat-timing target with
revision B's netlists and SPEF, ``FLAT_SERIAL=1`` on core 14, 3,601 s
beside the sign-off run) meets all four sessions::

   flat func slow: setup wns 0.7 tns 0.0 violations 0, crossing setup wns 45.3 tns 0.0 violations 0, hold wns 8.3 tns 0.0 violations 0, crossing hold wns 32.7 tns 0.0 violations 0 (ps): met
   flat func fast: setup wns 109.4 tns 0.0 violations 0, crossing setup wns 351.2 tns 0.0 violations 0, hold wns 2.0 tns 0.0 violations 0, crossing hold wns 10.7 tns 0.0 violations 0 (ps): met
   flat shift slow: setup wns 599.8 tns 0.0 violations 0, crossing setup wns 4195.9 tns 0.0 violations 0, hold wns 8.3 tns 0.0 violations 0, crossing hold wns 32.7 tns 0.0 violations 0 (ps): met
   flat shift fast: setup wns 696.7 tns 0.0 violations 0, crossing setup wns 4801.9 tns 0.0 violations 0, hold wns 2.0 tns 0.0 violations 0, crossing hold wns 10.7 tns 0.0 violations 0 (ps): met

``make check-slvt`` on both revision B layouts (the ``revb-slvt`` check):
``PASS check-slvt: worst SLVT share 2.53%`` (the bank, 1,047 of 41,320
cells; the cluster 0.89%).


Release run of the revision B bank
----------------------------------

``signoff run signoff/spadefish_corr_revb.toml --release -j 14`` on
revb-top-2's fourth run, in the third pass's build at commit ``506419a``
(cores 0 to 13, beside a routing experiment on cores 11 to 14 for most
of its run)::

   PASS  frozen       6 of 6 items passed, 306 s
   PASS  slack        30 of 30 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 1577 s
   PASS  drc          3 of 3 items passed, 3958 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=249.57 period_ns=0.8889 setup_slack_ns=0.004076 hold_slack_ns=0.00116 ...
   SIGNOFF PASS spadefish_corr_revb: 31 passed; not applicable: antenna, rebuilt, faults

It took 3,967 s. Its figures equal the sign-off run's above, and its
record check compared all 17 of them with ``runs/signoff.csv``. With it,
``--release`` passes at both levels of both revisions on the third pass's
layouts.
