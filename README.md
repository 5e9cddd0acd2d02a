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

![The bank after placement: eight clusters in two mirrored rows about the spine](runs/spadefish_corr_place.png)

**Status.** Both levels are placed at full size with every macro (8 clusters,
88 SRAMs) and meet setup at SS with ideal clocks, and the cluster has a first
clock tree. Nothing is routed yet, so the design is not signed off: routing,
GDS, the full sign-off runs, revision B and the hand-off views are open, and
each open check is listed in `signoff/pending`. Figures below are from
commit `28ece8d` unless a row names another run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, revision A | 1.08 GHz (925.9 ps) at SS, 5% OCV, setup uncertainty 27.8 ps | cluster WNS +53.6 ps, bank WNS +114.5 ps, TNS 0 at both, ideal clocks after placement | run place-3 (runs/place-3.rst) |
| Core clock, revision B | 1.125 GHz by ECO | not started | |
| Hold | 8 ps uncertainty, SS and FF | cluster after its first clock tree: +21.5 ps SS, +8.0 ps FF, placement parasitics; bank not measured | run cts-1 (runs/cts-1.rst) |
| Sample clock | 62.5 MHz asynchronous, 7.2 ns input delay | in the functional SDC; crossing bounded at 800 ps | early sign-off in CI |
| Navigation link | 65% of the period outside each way | in the SDC (601.9 ps); outputs +132 ps, ideal clocks | run place-3 |
| Throughput | at least 62.5 MS/s per slot | 65.17 MS/s at LANES = 2 (97.7 at LANES = 3) | bench `+test=workload` |
| Update latency | at most 48 cycles from the farthest cluster | 29 cycles (west-most cluster), 23 (east-most) | `make check-latency` |
| Code NCO | advances in one cycle | bound assertion passes over every issued cycle | `make check-code-nco` |
| SLVT share | at most 28% of cells per level | 0% at placement (no SLVT used yet) | `make check-slvt` |
| Cluster outline | 1.6:1 at 52% utilization | 184.9 x 115.6 um (1.600); 44.45% placed, 47.31% after the clock tree; the routed block will land near 48%, so the outline must shrink | run cts-1 |
| Top channels | at most 12 um, two mirrored rows | 8.208 um widest; rows as drawn above, MX below | `make check-floorplan` |
| Static IR drop | 3% per rail (1.0% cluster, 2.0% top) | not measured | |
| Cluster size | estimate 25,000 cells | 29,809 at LANES = 2 (38,663 at 3, 46,846 at 4) | runs/lanes-selection.rst |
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
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

You need Yosys, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Python 3,
and the `signoff` command, which is the sign-off of this project. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command, which CI runs through `.ci/run`: design, bench and mutant checks of both levels, the cluster flow through placement with its checks, and the early sign-off of both levels; it ends with a line `ci: N passed, M failed` |
| `make place` | synthesis, floorplan, power grid and placement of both levels into `build/` |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make checks` | update latency, code NCO, SLVT share and the four-state reset run |
| `make model` | the Murphi models, outside CI |

Every run of a stage writes a checkpoint under `build/<level>/`, and a stage is
rerun when its inputs change. Thread counts are fixed at 4, so runs repeat.
