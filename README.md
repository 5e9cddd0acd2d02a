# Spadefish-CORR

Spadefish-CORR is the correlator and discriminator bank of a multi-band survey
GNSS receiver, in ASAP7. It carries 1,024 channel slots in eight identical
correlator clusters (`corr_cluster`, hardened once and placed eight times)
beside a flat spine in `spadefish_corr`. The spine takes three bands of 2-bit
I/Q samples across from the sample clock, routes configuration packets from
the navigation link, returns each slot's dump on that link, and runs the
update engine, whose code discriminator is the narrow early-minus-late pair
corrected by the difference between the narrow and wide pairs' slopes.
Revision A closes at 1.08 GHz; revision B is to reach 1.125 GHz by timing ECO
on the routed revision A database.

![The routed bank of run mend-2, revision A: eight clusters in two mirrored rows about the spine](runs/spadefish_corr_mend2_final.png)

**Status.** The RTL was mended at commit `65ebf6e`: a record handed over
after a restart marker now carries the restart count of its own samples'
epoch, the restart marker follows the end of the sample reset, and part 8's
reserved bits read back as zero in the dump. Release 1.0's layouts were made
from the RTL before those mends (`25daf2d`) and do not carry them. The
mended RTL's layouts are those of run mend-2 (runs/mend-2.rst), made by the
flow of commit `cec968b` on the cluster of run mend-1b (runs/mend-1.rst),
with the bank's revision B change list of commit `1e40dfa`; *Layouts of
the mended RTL* below gives their sign-off, and *Targets* their figures
where a row names mend-1b or mend-2. **Three of the four sign off: the cluster in both revisions and the bank
in revision A (SIGNOFF PASS spadefish_corr, 29 checks, setup +0.95 ps at
SS, hold +3.17 ps at FF). The bank's revision B does not:** its round, which
sizes the navigation inputs' buffers instead of removing hold-chain
buffers, routed to 0 markers, and its final swaps then left setup -1.3 ps
at SS at `u_east.u_rx.flit_data[55]_reg/D`, so its GDS and sign-off did
not run. The sign-off run
time and RVT-first closure stand in `signoff/pending`, and so does that miss of revision B's bank.

## Release

### Layouts of the mended RTL

Run mend-2 (runs/mend-2.rst) made these layouts of the RTL of `65ebf6e`.
Every stage of the cluster ran on inputs equal in content to those of
commit `331a8dd` (its tree and global route in run mend-1b; its ECO stage
and finishing again in mend-2, to the same DEF and netlist); the bank ran
from its placement on at `331a8dd`, its ECO stage at `cec968b`. The
sign-off runs are `make signoff-cluster`, `make signoff-revb-cluster`,
`make signoff-top` and `make signoff-revb-top` in that run's clone.

| Level and revision | Sign-off | Run | ECO rounds |
|---|---|---|---|
| corr_cluster, revision A | SIGNOFF PASS, 28 checks | mend-1b, signed off again in mend-2 | ECO stage and 3 final swaps |
| spadefish_corr, revision A | SIGNOFF PASS, 29 checks | mend-2 | ECO stage (window mend, full route) and 14 final swaps |
| corr_cluster, revision B | SIGNOFF PASS, 29 checks | mend-2 | round 1 from the list of `da332a1`: 39 flavour swaps, 3 resized, 2 moved (42 instances, 0.11%), its 6 changed nets routed |
| spadefish_corr, revision B | **not signed off**: finishing stopped on setup -1.3 ps at SS at `u_east.u_rx.flit_data[55]_reg/D` (hold +2.6 ps at FF) | mend-2 | round 1 from the list of `1e40dfa`: 23 flavour swaps, 429 buffers resized, 1 buffer added, 394 cells moved (453 instances, 1.1%), its 538 changed nets routed |

| Figure | Revision A | Revision B |
|---|---|---|
| Cluster setup at SS, hold at FF | +1.1 ps, +6.9 ps | +10.0 ps, +6.9 ps |
| Bank setup at SS, hold at FF | +0.95 ps, +3.17 ps | -1.3 ps, +2.6 ps (flow, final swaps; not signed off) |
| Cluster power (TT) | 30.385 mW | 31.084 mW |
| Bank power (TT) | 250.24 mW | not measured |
| Cluster cell area | 5,796.1 um2 | 5,796.3 um2 |

Release 1.0 is declared on the layouts of the third pass, with the figures
recorded at commit `9b33c47` and the release run of the revision B bank
recorded at this release's commit. Revision A's layouts were made by the
flow of commits `686839f` (the cluster) and `5cc1b40` (the bank, whose
floorplan to draft route ran at the commits named in runs/pass-3.rst and
whose ECO stage ran at `69723ca`). Revision B's rounds ran on copies of
them, the cluster's at `2b5e868` (finishing at `94d4968`) and the bank's at
`99bc3b4` (runs/revb-2.rst).

| Level and revision | Sign-off | `--release` | Run | ECO rounds |
|---|---|---|---|---|
| corr_cluster, revision A | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | third pass (runs/pass-3.rst, runs/revb-2.rst) | ECO stage eco-cluster-6 and one final swap |
| spadefish_corr, revision A | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | third pass (runs/pass-3.rst, runs/revb-2.rst) | ECO stage eco-top-4 and 16 final swaps |
| corr_cluster, revision B | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | third pass, revb-cluster-2 (runs/revb-2.rst) | round 1 (`eco/corr_cluster_round1.tcl`): 17 instances, every net routed again |
| spadefish_corr, revision B | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | third pass, revb-top-2's fourth run (runs/revb-2.rst) | round 1 (`eco/spadefish_corr_round1.tcl`): 23 flavour swaps and 49 trimmed hold buffers (72 instances), every net routed again |

| Figure | Revision A | Revision B |
|---|---|---|
| Cluster setup at SS, hold at FF | +8.2 ps, +3.7 ps | +12.2 ps, +7.2 ps |
| Bank setup at SS, hold at FF | +1.1 ps, +3.3 ps | +4.1 ps, +1.2 ps |
| Flat timing, func setup at SS, hold at FF | +0.8 ps, +2.6 ps | +0.7 ps, +2.0 ps |
| SLVT share, cluster and bank | 0.87%, 2.60% | 0.89%, 2.53% |
| Cluster utilization | 51.99% | 51.99% |

The project's own checks pass on these layouts. The final floorplan check
and scan shift through every chain (4 in the cluster, 38 in the bank) were
run on revision A's layouts, flat timing in both modes and the SLVT share
on both revisions', and the clock report is in runs/pass-3.rst. The update
latency, code NCO and four-state reset checks run on the frozen RTL and
pass. The hand-off views of both revisions are built by `make views` under
`build/handoff/` (doc/integration.rst).

### Since release 1.0

Release 1.0.1 was to rebuild both revisions by one `make signoff` from a
clean checkout. Its flow differs from release 1.0's in these ways:

- Every stage of the bank times the port budgets from the sign-off's
  reference register at each corner, taken again once its parasitics are
  in, and its repairs keep margins of 12 ps of setup at SS and 3 ps of hold
  at FF on them. The margins give way before hold does, and the final swaps
  judge the plain budgets (runs/nav-window-1.rst, runs/rebuild-2.rst).
- Each timing mode's constraints are read alone, and each stage's last
  summary lines are its database's timing as a fresh session reads it
  (runs/stage-reports-1.rst).
- Placement mirrors cells in a fixed order, so that the bank's placement
  repeats byte for byte (runs/placement-repeat-1.rst).
- Each stage writes its target under a temporary name, so a `make signoff`
  cut off by a stop and started again redoes only the cut stage, and
  `make stage-times` records every stage's wall time with the machine
  (runs/resume-1.rst).
- The revision B rounds apply committed change lists (runs/revb-lists-1.rst),
  and both rounds route only the nets they changed, with the clock nets'
  non-default rules off during the route (runs/revb-incr-2.rst,
  runs/revb-lists-2.rst). A round removes no cell, since the late change
  allows only resizes, flavour swaps, added buffers and moves of placed
  cells. Release 1.0's bank round removed 49 hold-chain buffers, and the
  committed bank list of run t1 removes 13, so the bank's round now stops
  on that list. Instead of trimming hold chains, the bank's round sizes the
  buffers of the navigation inputs that keep less than its setup margin.
  In run mend-2 that round routed to 0 markers and then missed setup at
  SS by 1.3 ps on one navigation input (runs/mend-2.rst). The rounds, the list writer and
  `scripts/eco_count.tcl` fail on any other kind of change
  (runs/eco-kinds-1.rst).

Run pre1, this flow from an empty build (not a clean run: it was restarted
twice while the flow changed, runs/pre-1.rst), gives SIGNOFF PASS at both
levels of revision A: the cluster with 27 checks (setup +7.9 ps at SS, hold
+3.0 ps at FF), the bank with 28 checks (setup +14.4 ps at SS, hold +4.1 ps
at FF, where release 1.0 had +1.1 and +3.3 ps). The flow's final swaps read
the bank's setup and hold as the sign-off does, to 0.1 ps. The change lists
of commit `2f15c32` were written on pre1's revision A, and both rounds made
from them route to 0 markers: the cluster's 13 nets in 853 s, the bank's 27
in 1,246 s, both on 7 threads, against 7,350 s and 10,274 s for full
routes (runs/revb-lists-2.rst). The revision B bank's navigation window
keeps +5.0 ps of setup at SS and +4.1 ps of hold at FF, under the margins.

Run clean-2, `make signoff SIGNOFF_RECORD=` in a fresh clone of commit
`2f15c32` with an empty build folder on this machine (15 cores, AMD EPYC,
47 GB), **failed** (runs/clean-2.rst). Revision A signed off at both
levels, record checks against release 1.0 included: SIGNOFF PASS
corr_cluster (28 checks; setup +7.9 ps at SS, hold +3.0 ps at FF) and
SIGNOFF PASS spadefish_corr (29 checks; +10.8 / +4.2 ps), 19,718 s after
the start. Revision B was not signed off:

- The bank's round stopped on its change list, written on pre1's bank,
  whose clock tree differs: the tree stage ordered the navigation port
  leaves by the memory addresses of database handles. It now orders them
  by name, and two runs of the stage on one placement give the same
  database (runs/t1.rst).
- Make had no rule for either revision B sign-off: the rules named
  `SIGNOFF_DIR` before it was defined. They moved, and
  `scripts/check_make_targets.sh` (in CI) stops on such a target.
- `make signoff` now keeps going past a failure in each step, and runs the
  revision B bank's round and sign-off beside revision A's bank sign-off;
  from clean-2's stage times it takes about 5.9 hours for both revisions.

Run t1 rebuilt the bank from its tree on with the fixed stage, and the
bank's change list was written again on it (commit `b492f79`); the
cluster's list, written again, is unchanged. On t1's bank the final swaps
read setup +9.4 ps at SS on the navigation input `credit_in` and hold
+1.4 ps at FF: the 12 ps setup margin is not met (runs/t1.rst).

Run clean-3, `make signoff SIGNOFF_RECORD=--release` in a fresh clone of
`b492f79` with an empty build folder, started at 18:37 UTC on 28 December,
was ended by the session's stop with the bank in its global route and was
not started again: the RTL of `b492f79` is the one with the three faults
that `65ebf6e` mends, so release 1.0.1 as planned would have rebuilt the
faulty design. Its bank's placement and tree databases had equalled t1's
byte for byte.

Run mend-1 (runs/mend-1.rst) is the flow of this section on the mended RTL,
from an empty build folder. Cluster, revision A: SIGNOFF FAIL on clocks
alone (27 passed; setup +2.5 ps at SS, hold +0.3 ps at FF), ten register
clock pins at up to 220.16 ps of clock slew at TT. Cluster, revision B:
the round from a new change list (42 flavour swaps and one hold buffer)
routes its 2 changed nets in 116 s; SIGNOFF FAIL on the same pins (28
passed; +13.9 ps, +6.8 ps). Bank: the ECO stage's full route stopped at
3 M1 markers after 4,280 s, so its finishing, views, sign-off and
revision B round did not run.

These items are open (`signoff/pending`):

- **Sign-off of the mended RTL, revision B's bank.** Run mend-2 signs off
  the cluster in both revisions and the bank in revision A (*Layouts of the
  mended RTL*). The bank's revision B round sizes buffers and removes none;
  after its route the final swaps read setup -1.3 ps at SS on one
  navigation input with no faster flavour left, and the stage stops. A
  second round sizing one more buffer of that path was not run.
- **Sign-off run time.** No `make signoff` from a clean checkout has been
  run to its end, so no verdict above comes from one such run. The third
  pass's measured stages add to about 6.2 hours on the critical path for
  revision A (limit 6) and about 10 hours with revision B (limit 6.5).
  The bank's full detailed routes (1.5 to 2.8 hours) and its sign-off's
  DRC (about 1.4 hours) come once for each revision. The cluster's
  revision B round now routes only its 23 changed nets, with the clock
  nets' non-default rules off during the route, and signs off on that
  route (SIGNOFF PASS corr_cluster_revb, 29 checks, runs/revb-incr-2.rst);
  the bank's round does so too since commit `2f15c32` (27 nets, 1,246 s,
  runs/revb-lists-2.rst), so the bank's full route now comes once, in
  revision A's ECO stage. The row has five recorded attempts; run clean-2
  is the sixth.
- **RVT-first closure of revision A.** Synthesis maps the logic to LVT.
  Recovery after routing gives 76% RVT in the cluster and 68% in the bank
  with no slack lost, and the recovered cluster signs off on its own
  (SIGNOFF PASS corr_cluster_vtr, 28 checks, runs/vt-recover-1.rst). RVT
  synthesis of the cluster meets setup (+4.9 ps at SS) and hold (+1.8 ps at
  FF) at global route with 74% RVT (runs/vt-rvt-1.rst). Neither is in the
  delivered flow.

The second pass's revision B (signoff-3, signoff-4, doc/revision_b.rst) is
superseded.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, revision A | 1.08 GHz (925.9 ps) at SS, 5% OCV, setup uncertainty 27.8 ps | met at both levels in sign-off of the third pass: cluster +8.2 ps, bank +1.1 ps at SS (-40.0 ps on the bank's draft route before its ECO stage); second pass cluster +29.1 ps, bank +3.2 ps. Run mend-1 (mended RTL, not signed off): cluster +2.5 ps at SS in sign-off; the bank was not finished. Run mend-1b: cluster +1.1 ps at SS, SIGNOFF PASS. **Run mend-2 (mended RTL): cluster +1.1 ps, bank +0.95 ps at SS, both SIGNOFF PASS** | runs/pass-3.rst, runs/mend-2.rst, signoff-3, signoff-4 |
| Hold | 8 ps uncertainty, SS and FF | met at both levels in sign-off, both modes: third pass cluster +3.7 ps at FF, bank +3.3 ps at FF (-1.4 ps on the draft route); second pass cluster +9.5 ps, bank +3.6 ps. Run mend-1: cluster +0.3 ps at FF in sign-off; run mend-1b: +6.9 ps. **Run mend-2: cluster +6.9 ps, bank +3.17 ps at FF in sign-off** | runs/pass-3.rst, signoff-3, signoff-4 |
| Core clock, revision B | 1.125 GHz (888.9 ps) by ECO rounds within 4% of the instances | delivered (third pass): met at both levels in sign-off, cluster +12.2 ps at SS, hold +7.2 ps at FF after touching 17 instances (0.04%); bank +4.1 ps at SS, hold +1.2 ps at FF after touching 72 instances (0.17%: 23 flavour swaps and 49 trimmed hold buffers), from -11.8 ps at SS before its round on 59 navigation inputs and one other input; each round routes every net of its level again. Second pass (superseded): cluster +12.8 ps at SS after 27 flavour swaps, bank +3.7 ps at SS and +0.4 ps at FF after 119 flavour swaps, no net routed again. Run mend-1: cluster +13.9 ps at SS and +6.8 ps at FF in sign-off after touching 43 instances (0.11%: 42 flavour swaps, 1 hold buffer), not signed off for its clock slew; no bank round. **Run mend-2: cluster +10.0 ps at SS, +6.9 ps at FF, SIGNOFF PASS after touching 42 instances (0.11%); bank not met: after its round (453 instances, 1.1%: 23 flavour swaps, 429 buffers resized, 1 added, 394 moved; no cell removed) and its route, the final swaps read -1.3 ps at SS at `u_east.u_rx.flit_data[55]_reg/D`, hold +2.6 ps at FF (signoff/pending)** | signoff-3, signoff-4, runs/revb-2.rst, doc/revision_b.rst |
| Sample clock | 62.5 MHz asynchronous, 7.2 ns input delay | in both SDCs; crossings into the core bounded at 800 ps | sign-off crossings |
| Navigation link | 65% of the period outside each way, against the mean register clock | met in sign-off in both revisions. Third pass, revision A: the ECO stage's SLVT hold chains on the 56 link inputs (window mend) and the final swaps timed from the sign-off's reference register of each corner; a first sign-off, timed in the flow from a register that is the two corners' compromise, missed setup at SS by 6.7 ps on 21 inputs. Third pass, revision B: setup +4.1 ps at SS and hold +1.2 ps at FF after the round's setup trade and hold-chain trim. Second pass: setup +3.2 ps at SS and hold +3.6 ps at FF in revision A, +3.7 ps and +0.4 ps in revision B; the window is narrow because the budget's reference register gets no reconvergence credit (runs/route-top-2.rst). **Run mend-2: revision A met in sign-off (bank setup +0.95 ps, hold +3.17 ps; the flow's 12 ps and 3 ps margins not met, -11.0 and +1.5 ps with them); revision B missed by 1.3 ps of setup at SS at `flit_data[55]` after the round's buffer sizing, hold +2.6 ps at FF (runs/mend-2.rst)** | runs/pass-3.rst, signoff-4, doc/integration.rst |
| Throughput | at least 62.5 MS/s per slot | 65.17 MS/s at LANES = 2 | bench `+test=workload` |
| Update latency | at most 48 cycles from the farthest cluster | 29 cycles (west-most cluster), 23 (east-most) | `make check-latency` |
| Code NCO | advances in one cycle | bound assertion passes over every issued cycle | `make check-code-nco` |
| Four-state reset | no control output unknown after reset | passes in Icarus | `make check-reset-x` |
| SLVT share | at most 28% of cells per level | third pass, revision A: cluster 0.87%, bank 2.60%; revision B cluster 0.89%, bank 2.53%; second pass: cluster 0.85% in revision A (RVT 20.1%, LVT 79.1%) and 0.91% in revision B; bank 2.04% in revision A (RVT 25.2%, LVT 72.7%) and 2.31% in revision B | `make check-slvt`, `make revb-slvt`, `make vt-share`, runs/pass-3.rst, signoff-4 |
| Cluster outline | 1.6:1 at 52% utilization, die at most 20,400 um2 | third pass, sized for a growth of 1.20: 179.7 x 112.3 um die (20,185 um2, goal met), core 1.600, **51.99% routed**, every item of the final floorplan check passes; SIGNOFF PASS with 28 checks, and the bank signs off on it in revision A; its revision B round signs off at 51.99% too, and the revision B bank on it (runs/revb-2.rst). The second pass's cluster, now superseded in both revisions, was 177.6 x 111.0 um (19,703 um2) at 53.28% routed, a miss by 0.28 points | `make check-floorplan-final-cluster`, runs/pass-3.rst, signoff-3 goals |
| Top floorplan | channels at most 12 um, two mirrored rows, pin sides | 8.208 um widest; rows as drawn above, MX below; pins as specified | `make check-floorplan-final-top` on eco-top-4 (third pass) |
| Static IR drop | 1.0% cluster, 2.0% bank | cluster 0.50% (3.5 mV) over its M6 pins (second pass); the bank's ir check passes in the third pass's sign-off and in signoff-4 | signoff-3, runs/pass-3.rst, signoff-4 |
| Clock tree | clock slew 60 ps at TT; port registers within 5% of the mean | sign-off's clocks check passes at both levels of the third pass: cluster clock slew 43.2 ps at TT; bank worst register clock pin 48.3 ps at TT after the ECO stage split the clock wires of four registers 92 to 133 um from their leaf drivers (103.3 ps before, eco-top-3). The project's clock report reads register skew 89.9 ps at SS in the cluster and 244.3 ps in the bank, and 129.0 ps of slew at TT at the clock pin of the bank's clock gate `_45498_` (not a register). Run mend-1: the cluster **fails** the clocks check in both revisions, ten register clock pins over 60 ps at TT, worst 220.16 ps at `u_write.store_data[58]_reg/CLK`; mended in the tree stage at `e86918f`: run mend-1b's cluster reads 42.7 ps at worst and passes the clocks check (SIGNOFF PASS corr_cluster, 28 checks, setup +1.1 ps, hold +6.9 ps; runs/mend-1.rst). Run mend-2: the bank's clocks check passes in revision A, clock slew 52.4 ps at TT at worst in the flow | runs/pass-3.rst, `make clock-report` |
| Coverage | 90% of lines and branches | cluster 100% / 100%, bank 99.66% / 98.98% | CI, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | cluster 30 of 30 and 20 of 20; bank 28 of 30 and 16 of 20 (two survivors cannot change the bank's outputs, see tb/README.rst) | signoff-2, `signoff run --only mutants` |
| Scan shift | every chain of the final netlists | third pass: cluster 4 of 4 chains, bank 38 of 38 on the final netlists | `make scan-sim-final`, runs/pass-3.rst |
| Flat timing | both levels' final netlists and SPEF, SS and FF, both modes | third pass, revision A: met in all four sessions, func setup +0.8 ps at SS, hold +2.6 ps at FF, crossing hold +11.1 ps at FF; shift setup +598.0 ps, hold +2.6 ps. Third pass, revision B: func setup +0.7 ps at SS, hold +2.0 ps at FF, crossing hold +10.7 ps at FF; shift setup +599.8 ps, hold +2.0 ps (runs/revb-2.rst). Second pass: met in all four sessions of both revisions (revision A func setup +1.2 ps, hold +3.5 ps; revision B +1.6 ps and +0.3 ps) | `make flat-timing`, `make flat-timing-revb`, runs/pass-3.rst, signoff-4 |
| Sign-off run time | `make signoff` from a clean checkout within 6 hours (6.5 with revision B) | **not measured**: no clean run was made to its end. The third pass measured each stage of revision A once: the cluster through detailed route 5,029 s; beside its ECO stage, the bank's tree 936 s, global route 2,016 s and draft route 1,397 s; the bank's ECO stage 7,076 s (every net routed on 12 threads, beside other runs); finishing, final swaps, GDS and views 726 s; the bank's sign-off 4,981 s on 14 cores (DRC to 4,965 s). That is about 6.2 hours on the critical path with no stage repeated, before revision B. On the third pass revision B's cluster round took 7,350 s on 7 threads, beside the bank's build, and its sign-off 2,474 s on 7 cores; the bank's round now routes every net of the bank again, after revision A's bank is final, 10,274 s on 14 threads (sharing cores for its first two hours), then finishing 645 s and its sign-off 5,317 s on 14 cores, so the bank's full route and its sign-off's DRC come twice on the path: about 10 hours for both revisions (runs/revb-2.rst). Routing only a round's changed nets did not converge at either level with the clock nets' rules on (runs/revb-incr-1.rst); with them off during the route the cluster's round routes its 23 nets to 0 markers and signs off (runs/revb-incr-2.rst), and on run pre1's revision A the bank's round routes its 27 changed nets to 0 markers in 1,246 s on 7 threads (runs/revb-lists-2.rst). On an idle machine a clean checkout of `5b95408` rebuilt the cluster to detailed route in 4,031 s, with logs equal to the third pass's (runs/rebuild-1.rst) | runs/pass-3.rst, runs/revb-incr-1.rst, `build/*/stage_times.txt` |
| Cluster size | estimate 25,000 cells | 29,809 at LANES = 2 | runs/lanes-selection.rst |
| Spine size | estimate 15,000 cells | 28,274 | runs/lanes-selection.rst |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file; SRAMs, clock gates and synchronizers behind `corr_sram_*`, `corr_clock_gate` and `corr_sync2` |
| `sim/` | simulation models of the two SRAMs and of the clock-gate cell |
| `tb/` | the top bench and the cluster bench, self-checking against the reference model |
| `model/` | the Python reference model and the case generator that writes `tests/cases/` |
| `models/` | the two Murphi models of the link and of the slot pipeline (`make model`) |
| `flow/` | synthesis, constraints by mode, floorplan, power grid, placement, scan and the later stages, one script per stage |
| `signoff/` | sign-off configurations of both levels, with the specification's limits |
| `scripts/`, `tests/` | the project's own checks and unit benches |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/retired/` | ECO files that the current revision A no longer uses, outside the build and CI: the bank's hold-chain trim edit steps and the change lists of runs t1 and pre1, which run at commit `b492f79` (`eco/retired/README.rst`) |

## Building

You need Yosys, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Python 3,
and the `signoff` command, which is the sign-off of this project. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command, which CI runs through `.ci/run`: design, bench and mutant checks of both levels, the cluster flow through placement with its checks, and the early sign-off of both levels; it ends with a line `ci: N passed, M failed` |
| `make place` | synthesis, floorplan, power grid and placement of both levels into `build/` |
| `make gds views` | clock trees, routing, ECO, fill, clock slew step, GDS and the views of both levels, and the hand-off folders of both revisions under `build/handoff/` (doc/integration.rst) |
| `make signoff` | rebuilds every level of both revisions from a clean checkout to GDS and runs `signoff` on each in its own folder, with the project's own checks and flat timing; the bank's floorplan and placement run beside the cluster's routing, the cluster's sign-off runs and its revision B round beside the bank's back end, and the bank's two sign-off runs side by side; it takes longer than one working session on this machine (about 10 hours projected), so plan on two. Stopped and started again on the same `build/`, it redoes only the stages that had not ended, and a sign-off run that ended is not run again until one of its inputs changes (remove `build/signoff/NAME.status` to force it; runs/resume-1.rst) |
| `make stage-times` | writes the last wall time of every stage of each folder under `build/`, with the machine's core count, CPU model and memory, to `build/stage_times_summary.txt`; `make signoff` runs it at its end |
| `make revb-cluster`, `make revb-top` | revision B's ECO rounds on copies of revision A's final layouts: each applies its committed change list (`eco/corr_cluster_round1.changes`, `eco/spadefish_corr_round1.changes`) and routes, see doc/revision_b.rst |
| `make revb-lists` | runs the rounds' edit steps on copies of revision A's final layouts and writes their change lists again, for you to commit whenever revision A changes |
| `make signoff-revb-cluster`, `make signoff-revb-top` | sign-off of the revision B levels |
| `make flat-timing-revb` | flat timing of revision B |
| `make flat-timing` | times the bank flat from both levels' final netlists and SPEF, per mode and corner |
| `make scan-sim-final` | shifts through every chain of the final netlists |
| `make check-floorplan-final` | holds the routed levels to the floorplan and scan targets |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make checks` | update latency, code NCO, SLVT share and the four-state reset run |
| `make vt-share` | the share of each threshold flavour in both final layouts |
| `make vt-rvt-trial` | an experiment: the cluster synthesized with RVT logic and run through the flow's stages to global route, under `build/vt_rvt/` (runs/vt-rvt-1.rst) |
| `make vt-recover-signoff` | an experiment: finishes, streams and runs sign-off on the recovered cluster of `make vt-recover` with `signoff/corr_cluster_vtr.toml` (runs/vt-recover-1.rst) |
| `make vt-recover` | an experiment: swapped copies of both final layouts with LVT logic cells to RVT where every path keeps 50 ps of setup at SS, under `build/vt_recover/` (runs/vt-recover-1.rst) |
| `make revb-timing` | times the routed revision A levels at 888.9 ps, see doc/revision_b.rst |
| `make model` | the Murphi models, outside CI |

Every run of a stage writes a checkpoint under `build/<level>/`, and `make`
reruns a stage when the content of one of its sources changes: each source
script, constraint file and RTL file is a prerequisite through a stamp under
`build/stamps/` that holds its SHA-256 and is rewritten only when the sum
changes, so a fresh checkout beside a kept `build/` reruns nothing.
Checkpoints of one stage feed the next by date, as before. Thread counts are
fixed, and each is pinned to its cores, so runs repeat: 8 for placement,
`BACK_THREADS` (4, cores 8 to 11) for the tree, global route and finishing
stages, `ROUTE_THREADS` (12, cores 0 to 11) for detailed routing and the
cluster's ECO stage, `TOP_ECO_THREADS` (12) for the bank's ECO stage and
`REVB_ROUND_THREADS` (7, cores 7 to 13) for the revision B rounds; each
sign-off run gets `-j` as many as the cores it is pinned to
(`flow/signoff.mk`).

Both levels' ECO stages mend hold and slew first by threshold-flavour swaps,
which keep every wire, and add buffers and run the router only when swaps
leave a miss. The bank's routing stage is a draft, the router's first pass
only: the ECO stage times its extraction and then routes every net to the
end, so the bank is routed in full once. Before that route, the bank's ECO stage also
splits the clock wire of each register clock pin over 60 um from its leaf
driver, and gives the navigation inputs, whose setup at SS and hold at FF
leave a window of a few picoseconds, SLVT hold chains, which buy more hold
at FF for the same setup at SS than RVT ones (`flow/eco_clock_window.tcl`).
After finishing, the final swaps step mends timing on the final extraction
by flavour swaps only, pairing a capture clock cell with a data cell where
one side has nothing to give, and fails on a miss that remains. In
revision B it leaves the clock cells alone, since the tree is frozen. At
the bank, and in the bank's revision B round, the port budgets are timed
from the sign-off's reference registers (`flow/signoff_references.tcl`):
each port delay is shifted by how much later the sign-off's register at SS
(late arrival) or at FF (early arrival) sees its clock than the session's
own register. A second delay with `-add_delay` and another reference pin
does not serve, since OpenSTA keeps one reference pin for a port's clock
edge (runs/revb-2.rst).

`signoff` is the sign-off of this project and is not part of the repository.
Where a target is not measured by it, the project's own scripts stand in, as
listed above. The chip-level notes (views, clock insertion, supplies, scan)
are in doc/integration.rst.

## RTL freeze

The RTL is frozen as it stands since commit `65ebf6e`, the last commit that
changed `rtl/`. It mends three faults against the interface specification
that the benches' `epoch`, `reserved` and `resets` runs show
(runs/bench-epoch-1.rst, runs/bench-resets-1.rst); the layouts of release
1.0 were built from the RTL before it, `25daf2d`, and run mend-1's from
it. From here on an RTL change needs a reason from a report, a review or a
failing test, and is recorded in runs/ with that reason.
