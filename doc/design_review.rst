Spadefish-CORR design review
============================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each row below
is a fault shown by a failing case, with its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
Rows R1 to R14 come from the review of the first plan. Rows S1 to S5 come from
the review of the later changes to the architecture.

Bench runs are named by their ``+test=`` argument, in the top bench
(``tb/spadefish_corr_tb.sv``) or the cluster bench (``tb/corr_cluster_tb.sv``).
Checks that have not run yet say so. The
Murphi models run by ``make model``, and each name in brackets is the design
rule whose counterexample ``make -C models faults`` shows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The update flag was set when the dump left the cluster. A dump still
       in the dump queue (behind other lanes, or held by withheld credits)
       missed a configuration write to its slot, and its old update then
       overwrote the new rates.
     - high
     - Each slot has a two-bit update state (idle, pending, discard), set
       when the lane hands over the record. A configuration write in the
       same cycle is taken after it. The slot is not scheduled until its
       update returns.
     - Slot pipeline model, order check (DISCARD_WRITTEN_DUMP). Top bench
       ``race`` (writes while the dump waits, is on the chain and is in the
       engine). Cluster bench ``races`` and ``handover``. State: passes;
       top bench ``race`` seeds 1 and 2 and cluster bench ``races`` and
       ``handover`` run on 2026-12-26 (Verilator), and ``make -C models``
       the same day, with a counterexample in 9 steps from ``make -C models
       faults``.
   * - R2
     - An update took effect at a sample that depended on whether a lane was
       idle, so the reference model could not predict the next integration.
     - medium
     - A slot is never scheduled while its update is in flight, so updates
       land in the store and take effect at the sample of their dump. Every
       other race is listed in the interface with its outcome, or as free.
     - Every run of both benches compares each dump with the reference
       model, at ``LANES`` = 2. The cluster runs also pass at 3 and 4 in
       copies of the bench outside the sign-off. State: passes; all 10 top
       runs and all 12 cluster runs at ``LANES`` = 2, and the 12 cluster
       runs of ``tb/run_bench.sh cluster-lanes3`` and ``cluster-lanes4``,
       run on 2026-12-26 (Verilator).
   * - R3
     - Nine 64-bit parts could not hold the context if every writer writes
       whole parts. The 21-bit accumulators need 1 ms of range, and the
       spacings could not share a part with the lane or the engine.
     - medium
     - Field map: parts 0 to 5 written by the lane, 6 the rates, 7 the loop
       state, 8 configuration only. A swap-out writes parts 0 to 5.
     - The interface's context map, used by the reference model and the
       RTL. Cluster bench ``overflow``: an integration of 65,532 samples at
       the largest products, with no overflow. State: passes; ``overflow``
       run on 2026-12-26 (Verilator).
   * - R4
     - The dump record had no slot or cluster number and no spacings, so
       neither the engine nor the host could place it.
     - medium
     - A header word comes first (slot, sample index, flags, and the cluster
       number written by the column's merge node), then the accumulators,
       then the rates, loop state and configuration that the engine needs.
     - Top bench ``workload``: the slot and cluster of every dump, with all
       eight clusters dumping together. State: passes; ``workload`` run on
       2026-12-26 (Verilator), 2,063 records checked.
   * - R5
     - A configuration write to a slot in a lane's shadow, or waiting for
       write-back, went to the store and was then overwritten by the
       swap-out.
     - high
     - The write unit compares each write with every lane's slot, shadow and
       write-back register, writes the store and the copy, and the swap-out
       skips the parts written.
     - Slot pipeline model, data checks (BYPASS_START_HIT, BYPASS_ACK_HIT,
       BYPASS_READ). Cluster bench ``start``, ``handover`` and ``swap``,
       which sweep writes over every cycle of a swap-in and a swap-out.
       State: passes; ``start``, ``handover`` and ``swap`` run on
       2026-12-26 (Verilator), and ``make -C models`` the same day, with a
       counterexample from ``make -C models faults`` for each of the three
       rules.
   * - R6
     - Withheld transmit credits stopped the dump chain, opened every
       tracking loop and, after 131 us, overran all eight sample buffers.
     - high
     - The engine takes every dump. The transmit path has its own buffer of
       whole records, drops a record when full and reports the count in the
       next record. A slot whose samples were overwritten is flagged in its
       dump.
     - Link model, update path liveness with credits withheld
       (DROP_WHEN_FULL). Top bench ``link`` and ``workload``, with
       ``nav_tx_credit`` withheld for longer than the transmit buffer
       holds. The overrun flag: cluster bench ``credits``. State: passes;
       top bench ``link`` and ``workload`` (255 dropped records reported,
       the count saturated once) and cluster bench ``credits`` run on
       2026-12-26 (Verilator), and the link model the same day, with a
       counterexample in 41 steps without the rule.
   * - R7
     - Reset cleared only flip-flops, so after power-up all 1,024 slots ran
       on whatever the SRAMs held and dumped garbage.
     - high
     - Each slot has an active flag in flip-flops, cleared by reset and by a
       stop, set by a start. Only active slots are visited.
     - ``make check-reset-x`` (four-state Icarus run). Sign-off gate
       simulation from random starts and from all ones. State: passes; the
       commands of ``make check-reset-x`` run on 2026-12-26 (Icarus) found
       no unknown control output in 11,969 ``clk`` edges, and sign-off
       gatesim passed 24 of 24 at the cluster and 20 of 20 at the bank in
       signoff-2.
   * - R8
     - A sample reset alone made a false word and slipped the sample index,
       and a core reset alone could tear a word.
     - medium
     - During a core reset the core's edge detector follows the synchronized
       toggle. The sample reset level is synchronized into the core, which
       takes no word during it (see S5 for the sample index).
     - Top bench ``reset`` seeds 1 to 4: each reset alone and both
       together at their minimum lengths, in all 16 word phases and in the
       cycles of the word crossing. State: passes; seeds 1 to 4 run on
       2026-12-26 (Verilator).
   * - R9
     - The throughput goal read the workload's delivered rate, which the
       16 ns sample clock caps below 62.5 MS/s, so even an ideal design
       failed it.
     - high
     - ``FIGURE slot_rate_msps`` is the sustained rate with every slot
       started behind the buffer's write point, measured from the dumps'
       sample indices.
     - Top bench ``workload``: 65.17 MS/s at ``LANES`` = 2, against
       67.5 before the switch cost. State: passes; ``workload`` gave 65.17
       again on 2026-12-26 (Verilator), against the goal of 62.5, and the
       bank's sign-off bench check passed with the same figure in
       signoff-1.
   * - R10
     - The SRAM Liberty charges 1.345 pJ a clock edge, which sign-off adds to
       the stated macro power. Free-running SRAM clocks gave about 56 mW per
       cluster, and the grids would miss their IR budgets.
     - high
     - Each SRAM clock is gated on access in its wrapper. The budget is about
       27 mW per cluster and 220 mW for the bank.
     - Sign-off power and ir at both levels. State: passes; both checks
       passed at both levels on the routed layouts in signoff-2. The
       cluster draws 30.2 mW at TT, above the estimate of 27 mW, with a
       static drop of 0.50% against 1.0%. The bank's figures are from
       signoff-1: 232.8 mW and a drop of 1.57% against 2.0%.
   * - R11
     - A 15% growth allowance put the final utilization at 53 to 59%, above
       52%.
     - medium
     - Sized with 30% growth and the SRAM hold buffers, about 174 by 109 um
       per cluster and 736 by 266 um at the top. The outline is set from the
       growth measured at placement.
     - ``make check-floorplan``: 52.1% projected at placement (run
       place-3), 52.14% on the second floorplan (run cts-2). ``make
       check-floorplan-final`` on the routed layouts. State: closed on the
       third pass (below). On the second pass the
       final check passes the bank (eco-top-2) and fails the signed-off
       cluster's utilization, 53.28% after its ECO stage against 52 ± 1%
       (signoff-3), because the 2,274 hold buffers of the global-route
       repair were not in the growth that sized the outline
       (route-cluster-2). The third pass sizes the outline for the growth
       of 1.20 that the second pass measured, and its routed cluster is at
       51.99% with every item of the final check passing and signs off
       with 28 checks (runs/pass-3.rst). Closed: the bank signs off on it
       in revision A (29 checks, runs/pass-3.rst) and in revision B
       (30 checks, runs/revb-2.rst), and the revision B cluster
       signs off at 51.99% (29 checks).
   * - R12
     - The locked cell limits are twice the estimates.
     - none
     - No change. The limit bounds synthesis, whose settings alone move the
       count by half. The size is held by ``LANES`` at the first synthesis
       and by the die-area goal added at RTL freeze.
     - Sign-off size. Die-area goal (added at RTL freeze). State: passes;
       size is among the passed checks of both levels in signoff-1 and of
       the cluster in signoff-2, where the die of 19,703 um2 meets the goal
       of at most 20,400 um2.
   * - R13
     - ``scan_en`` was held constant in both modes, which sign-off rejects,
       and its tree to the SE pins was never timed.
     - high
     - In shift only ``test_mode`` is held. ``scan_en`` is a timed input
       under the shift budget.
     - Sign-off sdc and constrained in shift (early run in CI).
       ``scripts/scan_shift_sim.sh`` through every chain of both levels,
       on placed and final netlists. State: passes; the SDC and constraints
       checks passed in signoff-1, shift timing is met at both levels in
       signoff-2 (the bank's ``scan_en`` is a tree of 546 buffers since
       route-top-2), and the scan shift runs pass 4 of 4 cluster chains
       (eco-cluster-3) and 38 of 38 bank chains (eco-top-2) on the final
       netlists.
   * - R14
     - A fakeram turned by 90 degrees has its M4 pins on a horizontal edge
       and its M4 supply stripes parallel to M5, so neither pins nor grid
       connect.
     - medium
     - Macros keep orientation N, FN, S or FS. The floorplan uses facing
       columns.
     - ``make check-floorplan`` (orientations). Sign-off macros and grid.
       State: passes; sign-off grid passed at both levels in signoff-1, and
       sign-off macros at the cluster in both runs and at the bank in
       signoff-2, after its signoff-1 run had read the placed cluster's
       abstract. The final floorplan check passes its macro rules at both
       levels.
   * - S1
     - A configuration write to a lane-written part (0 to 5) of a running
       slot was skipped by the swap-out, so the lane's later progress on that
       part was lost.
     - high
     - A configuration write stops the lane's visit at the end of the current
       cycle. The write lands between two visits at the stop sample, and the
       swap-out skips only what was written.
     - Slot pipeline model, data and order checks. Cluster bench ``start``
       and ``handover``; top bench ``race``, whose writes to running slots
       are checked against the model. State: passes; ``start``,
       ``handover`` and ``race`` seeds 1 and 2 run on 2026-12-26
       (Verilator), and ``make -C models`` the same day.
   * - S2
     - A core reset alone left the link's credits wrong in both directions.
       The router kept counting credits that the bank no longer owed, and
       the bank lost the transmit credits that it held.
     - high
     - ``nav_link_up`` and ``nav_peer_up``: both credit counts are zero while
       either is low, and the bank grants its receive credits only when both
       are high.
     - Link model, credit checks (MIN_LOW_TIME, GRANT_FREE_ENTRIES). Top
       bench ``reset`` (core reset with flits and credits in flight) and
       ``link`` (``nav_peer_up`` dropped for exactly 8 cycles, in
       mid-packet and mid-record). State: passes; ``reset`` seeds 1 to 4
       and ``link`` run on 2026-12-26 (Verilator), and the link model the
       same day, with counterexamples in 10 and 12 steps without the two
       rules.
   * - S3
     - Balancing the navigation port registers with the clusters used up the
       link's output budget: 296 ps after the ``clk`` pin in revision A,
       against about 360 ps estimated with a balanced tree.
     - high
     - Still open. The early branch was built: the trunk takes about 570 ps
       at SS to the column taps, so the port registers would lead the
       spine's by about 850 ps and leave the transmit path under 80 ps. The
       port registers stay on the balanced tree, the link's budget holds
       against the bank's mean register clock as the specification's limit
       states, and the integration notes give the chip's tree the bank's
       insertion delay to feed ``clk`` early by.
     - Top clock tree, run cts-top-1; sign-off timing of the top; flat
       timing. State: passes in sign-off timing; the bank of route-top-2
       missed setup by 55.9 ps at SS on 68 navigation receive endpoints
       (signoff-2), because the input budget counts from a reference
       register that gets no reconvergence credit against the port
       registers' clock, although both share the trunk (route-top-2). The
       ECO stage's threshold-voltage trade (eco-top-2) gives setup +3.2 ps
       at SS and hold +3.6 ps at FF in the sign-off timing of signoff-4,
       and +3.7 ps and +0.4 ps in revision B; flat timing with the bank's
       reference meets both (signoff-4). The window is a few picoseconds
       wide at each corner. Third pass: revision A meets it in sign-off
       with SLVT hold chains and capture-clock flavour swaps (eco-top-4,
       runs/pass-3.rst); in revision B, with the clock tree frozen and
       the sign-off's reference registers, these inputs read -11.8 ps at
       SS; the round's setup trade and hold-chain trim meet them, and after
       routing every net again sign-off reads +4.1 ps at SS and +1.2 ps
       at FF (revb-top-2, runs/revb-2.rst). That trim removed 49 buffers,
       which the late change does not allow, so the round now sizes the
       chains' buffers instead. State: passes in sign-off in both
       revisions of release 1.0. The round without removals has not been
       run, and the window stays a few picoseconds wide.
   * - S4
     - A slot started at a future sample held its lane waiting for samples,
       and the other slots starved.
     - high
     - The swap unit schedules a slot only when all samples of its next visit
       are in the buffer.
     - Cluster bench ``ahead``: slots started far ahead of the write point
       beside slots behind it, whose records and rate are checked. State:
       passes; ``ahead`` run on 2026-12-26 (Verilator), with the first
       record of a slot ahead after 7 records of each slot behind.
   * - S5
     - The core could not count the samples lost in a sample reset, so the
       sample index after it was wrong.
     - medium
     - A sample reset stops every slot and restarts the sample index at zero,
       signalled by the restart marker on the sample broadcast, and every
       dump header carries a restart count.
     - Slot pipeline model, restart marker. Top bench ``reset`` seeds 1 to
       4: the sample reset in all 16 word phases, with the restart count and
       sample index 0 checked. Cluster bench ``restart``. State: passes;
       ``reset`` seeds 1 to 4 and ``restart`` run on 2026-12-26
       (Verilator), and ``make -C models`` the same day.

Smaller points from the first review are in the specification. The update
latency budget counts the dump record's own words, so the header and the
accumulators are sent first. Each merge input holds at least four words.
Integrations are at least 1,024 samples, below which 1,024 slots would
saturate the dump chain. The router starts from zero credits after a core
reset. The SDC values are rounded from the locked limits toward the safe side.

The Murphi models found further rules that the interface left open. They are
listed under *Model checking* in the specification.
