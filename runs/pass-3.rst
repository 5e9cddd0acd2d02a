Third pass: a shorter build and the cluster's outline
=====================================================

This record covers the work on the run time of a clean ``make signoff``
and on the cluster's utilization (53.28% against 52% +- 1 in signoff-3),
from commit ``d2f615f`` on. Every trial below names the databases it ran on.

Flavour swaps before buffers in the ECO stage
---------------------------------------------

The ECO stages of the second pass mended hold with buffers and then ran the
detailed router over the changed nets (the cluster, 2,584 s in
eco-cluster-3) or over every net (the bank, 5,079 s in eco-top-2). Flavours
of one ASAP7 cell share their layout, so a swap needs no new wire. With
``ECO_SWAP_FIRST=1`` the stage now mends hold by swapping the cells of each
failing path, from the endpoint back and then the launching register, to a
slower flavour while every endpoint that the cell reaches keeps 2.5 ps of
setup at SS (``hold_trade_vt`` in ``flow/trade.tcl``), and slew by swapping
the driver of each net over its limit to a faster flavour while hold holds
(``slew_trade_vt``). When setup and hold then have 1 ps at both corners and
no pin is over its slew or capacitance limit, the stage writes the database
with every wire kept and ends; otherwise it goes on with the buffers and the
router as before.

Trial on the second pass's routed databases, with the routing stage's
extraction (``ECO_STOP_AFTER=repair``, folders ``build/scratch/swap-*``):

::

   corr_cluster, route-cluster-2:
   before eco fast: setup wns 176.3 tns 0.0, hold wns -15.7 tns -44.3 ps
   hold trade: 13 cells to a slower flavour on 5 endpoints under 2.0 ps, 0 still under it
   slew trade: 1 drivers to a faster flavour for 1 pins over their limits, 0 still over
   swaps: 0 for setup, 14 for hold and slew; setup wns 25.5, hold wns 2.6 ps, 0 electrical violations
   eco: flavour swaps only, no wire changed, 88 s

   spadefish_corr, route-top-2, on the final cluster views:
   before eco slow: setup wns -56.9 tns -2817.3, hold wns 25.1 tns 0.0 ps
   before eco fast: setup wns 115.4 tns 0.0, hold wns -10.0 tns -29.6 ps
   setup trade: 331 cells to a faster flavour on 68 endpoints under 2.5 ps
   hold trade unmet: u_column1.u_merge.out_data[63]_reg/SI -10.0 ps, from u_column1.u_merge.out_valid_reg, cells: BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
   hold trade unmet: u_column1.u_merge.u_lower.entry[3][57]_reg/SI -3.5 ps, ...
   hold trade unmet: u_column2.sb_data_east[44]_reg/SI -7.4 ps, ...
   hold trade: 13 cells to a slower flavour on 13 endpoints under 2.0 ps, 4 still under it

The cluster closes by swaps alone, in 88 s against 2,584 s. The bank does
not: its three worst hold misses are scan-in paths whose cells are all RVT
already, with no slower flavour to take.

The first try counted fanout violations too; OpenSTA's fanout count stopped
with signal 11 (``sta::CheckFanouts::check``). No library or constraint of
the project sets a fanout limit, so the stage counts slew and capacitance.

Why the bank's hold moves after routing
---------------------------------------

Hold at FF of every endpoint under 80 ps, timed on route-top-2's global
routes and again on its detailed routes (``build/scratch/holddiag``, 15,875
and 16,084 endpoints): the median endpoint loses 0.8 ps from global to
detailed routes, 1% lose more than 21.9 ps, and the worst lose 49.6 ps, all
in ``u_column1.u_merge``. On the worst scan-in path the launching register
sits on column 2's spine branch and the capturing one on column 1's gated
branch: on the detailed routes the launch clock arrives 13.1 ps earlier,
the capture clock 5.7 ps later and the data 11.0 ps sooner (its input slew
falls from 35.6 to 21.3 ps) than the global routes' estimate said. The
global-route repair holds 15 ps of hold margin, which such a path overruns.
A larger margin is no remedy: 4,451 endpoints had less than 20 ps at global
route and 12,419 less than 40 ps.

So the bank needs its timing on detailed routes before its hold repair, and
then a full route. It now gets them from a draft route.

Draft route of the bank
-----------------------

``ROUTE_DRAFT=1`` stops the detailed router after its first pass
(``-droute_end_iter 0``; ``1`` runs two passes). Trial on route-top-2's
global routes (``build/scratch/draft``, 8 threads, moved to 3 cores after
20 minutes when the cluster's route of this pass started beside it, so its
wall time of 3,195 s says nothing)::

   [INFO DRT-0199]   Number of violations = 10974.
   after detailed route slow: setup wns -57.4 tns -2804.0, hold wns 22.2 tns 0.0 ps
   after detailed route fast: setup wns 114.4 tns 0.0, hold wns -12.9 tns -38.1 ps

against route-top-2's full route (five passes, 6,087 s on 8 threads)::

   after detailed route slow: setup wns -56.9 tns -2817.1, hold wns 25.1 tns 0.0 ps
   after detailed route fast: setup wns 115.4 tns 0.0, hold wns -10.0 tns -29.6 ps

Per endpoint, hold at FF on the full route less hold on the draft: median
-0.09 ps, 1st percentile -4.11 ps, 99th 2.16 ps, worst -10.80 ps and +5.14
ps over 16,020 endpoints under 80 ps. The draft names the same five failing
scan-in endpoints as the full route, each 0.5 to 3.5 ps worse. So the
bank's routing stage is now a draft, and its ECO stage (``ECO_DRAFT=1``)
repairs on the draft's extraction and then routes every net to the end:
the bank is routed in full once instead of twice. In eco-top-2 the router's
first pass took 20 min 34 s on 12 threads.

Content stamps instead of file dates
------------------------------------

``make`` reran a stage when a source was newer than its checkpoint, so a
fresh checkout beside a kept ``build/`` reran everything. Each source
prerequisite now goes through a stamp under ``build/stamps/`` holding its
SHA-256, rewritten only when the sum changes. Tried on a fresh clone of
``7a0b291``: ``make synth-cluster`` ran yosys once; after ``touch`` of
``flow/synth.tcl`` and every RTL file it reran only the sums; after one
changed RTL line ``make -n`` listed yosys again.

The early abstract
------------------

The bank's floorplan and placement now run on the cluster's views written
from its clock tree stage, beside the cluster's global and detailed route.
The abstract written from route-cluster-2's clock tree database is the same
file as the final one::

   $ scripts/same_abstract.sh build/scratch/early-cts/corr_cluster_final.lef build/corr_cluster/corr_cluster_final.lef
   PASS same-abstract: 226 pins, SIZE 177.552 BY 110.97 ;, the same in ...

and the check fails on the first pass's placed abstract::

   $ scripts/same_abstract.sh build/corr_cluster/corr_cluster.lef build/corr_cluster/corr_cluster_final.lef
   FAIL same-abstract: ... differ; the bank must be floorplanned again on the final abstract:
   11c11
   <   SIZE 185.76 BY 116.1 ;
   ---
   >   SIZE 177.552 BY 110.97 ;

The early slow Liberty is not the final one: its mean register clock
arrival is 343.7 ps at SS against 318.8 ps routed (222.1 against 196.6 ps at
FF), and written from the global routes 332.1 ps. The bank's tree balances
its spine against that figure, so the tree and every later stage of the
bank take the final views, and only placement takes the early ones.

The third pass, run so far
--------------------------

The third pass builds both levels from a clean checkout in the worktree
``/work/pass3`` (its own ``build/``), with the flow as it stood at each
step: started at commit ``a37cea5`` (16:37), moved to ``c159815`` and then
``cdab255`` before the bank's tree, to ``4b5dd40`` and ``d03f927`` for the
cluster's ECO reruns, and to ``686839f`` for the final swaps, the cluster's
sign-off and the bank's ECO stage. The stages before each move were made
by the scripts of the later commit, except that the cluster's ECO stage
first ran with incremental routing (below); the stamps of the later commits
were written from the sources then checked out. Times are from the run's
start.

Cluster, with the outline sized for a growth of 1.20::

   floorplan: 29809 cells 4723.9 um2, 2411 taps 70.3 um2, 11 macros 4654.8 um2, core 19991.6 um2, utilization 47.26%
   after placement: 29590 cells 4761.7 um2, ..., utilization 47.45%

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Ended at
   * - synthesis, both levels side by side
     - 51 s
     - 51 s
   * - floorplan, power grid, placement
     - 374 s
     - 427 s
   * - clock tree
     - 456 s
     - 883 s
   * - global route and repair
     - 1,619 s
     - 2,501 s
   * - detailed route, 12 threads
     - 2,529 s (10,964 markers after the first pass, 0 at the end)
     - 4,976 s
   * - ECO stage, incremental routing, stopped
     - about 3,100 s (two router runs, each stopped with DRT-1231)
     - 8,130 s
   * - ECO stage, every net routed again, 12 threads
     - 2,209 s
     - 10,548 s
   * - finishing, clock slew step, GDS
     - 77 s
     - 10,625 s

After the detailed route the cluster missed setup by 24.5 ps at SS on one
endpoint, hold by 7.8 ps at FF, and had 10 pins over their slew limits.
The swaps took setup to -2.7 ps and hold to +2.0 ps and left 6 pins over
their limits, so the stage went on with repair (84 hold buffers, 2 cells
resized) and routing::

   swaps: 5 for setup, 12 for hold and slew; setup wns -2.7, hold wns 2.0 ps, 6 electrical violations
   after functional repair slow: setup wns 5.6 tns 0.0, hold wns 31.8 tns 0.0 ps
   after functional repair fast: setup wns 155.6 tns 0.0, hold wns 10.0 tns 0.0 ps

The incremental router stopped twice with DRT-1231 on pins of nets that the
ECO had not touched (``u_store.gen_part[0].u_sram.rdata[52]_reg/D``, then
``u_swap.gen_lane[1].gen_part[4].value[16]_reg/D``), as in eco-cluster-2
and eco-top-1. The stage was stopped during its third router run and run
again routing every net (``ECO_REROUTE_ALL``), now the flow's setting for
both levels: 10,014 markers after the first pass, 0 after the seventh.
Clock slew at TT after finishing: 43.2 ps worst, no change needed.

``make check-floorplan-final`` on the final cluster: every item passes,
**utilization 51.99%** (cells 5,668.8, taps 70.3, macros 4,654.8 um2 over a
core of 19,991.6 um2), aspect 1.600; die 179.712 x 112.32 um (20,185.3 um2,
within the goal of 20,400 um2). Flavours: RVT 20.08%, LVT 79.06%, SLVT
0.86% of 38,564 cells.

Bank: the floorplan and placement ran first on the abstract of the
cluster's tree stage as ``write_abstract_lef`` wrote it, beside the
cluster's global route. At the bank's tree stage ``scripts/same_abstract.sh``
failed: the obstructions of the routed cluster's abstract reach y = 112.253
um against 112.073 um in the early one. The abstract's obstructions now
cover the outline (``flow/views.tcl``); the cluster's abstracts of the tree
stage, the routing stage and the final layout are then one file, and the
bank's floorplan and placement were made again on it.

The cluster's sign-off on the first ECO layout
----------------------------------------------

``signoff run signoff/corr_cluster.toml`` on that layout (from the worktree's
make, pinned to cores 0 to 5 and 12 to 14, ``-j 9``) failed two checks::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 6 pins over; worst scan_en_tree_0_120/A 0.4252 ns (at most 0.32), ...
   FAIL  clocks       8 of 10 items passed
         fail port_skew/func/SS/clk: 0.057062 ns (at most 0.046295), u_store.gen_part[2].u_sram.rdata[11]_reg/CLK at 0.3742, mean 0.3171; 1 of 219 port registers over

- **Slew.** The six pins are the inputs of second-level scan-enable tree
  buffers on one net, ``scan_en_tree_1_5_net`` (24 loads), driven by a
  BUFx6f. The ECO stage's swaps had counted them and made the driver SLVT;
  ``repair_design`` then ran after ``global_route -start_incremental`` with
  no parasitics of its own (``EST-0027 no estimated parasitics. Using wire
  load models``) and repaired nothing. A first fix stepped the driver up its
  sizes: even BUFx24 left all six over, since the wire is most of the slew.
  The stage now gives the over-limit loads of such a net a buffer of their
  own at their centre (``slew_split`` in ``flow/trade.tcl``).
- **Port skew.** The register is the last of scan chain 2 and feeds
  ``scan_out[2]``; its clock runs through the SRAM read gate and a
  balancing delay buffer (``clk_delay_488_0``). The stage now swaps the
  clock cells of any port register later than 85% of the window after the
  port registers' mean to SLVT, from its leaf up, while setup and hold hold
  (``port_skew_trade``); the port registers are found with the test
  controls at 0, as the sign-off finds them (with them released, scan_en
  reached every scan register and the first try swapped the clocks of
  hundreds). On this layout::

     port skew: u_store.gen_part[2].u_sram.rdata[11]_reg 53.4 ps from the mean, now 27.6 ps
     port skew: 4 clock cells to SLVT, 219 port registers, mean 346.1 ps, window 46.3 ps
     slew split: a buffer for 6 loads of scan_en_tree_1_5_net
     slew split: 1 buffers for 6 pins over their limits, 0 still over

The ECO stage again, and the bank's tree and global route
----------------------------------------------------------

The cluster's ECO stage ran again from route-cluster-3 with both fixes
(eco-cluster-6), routing every net again: 9,858 markers after the first
pass, 0 at the end, 2,167 s. Clock slew at TT 43.2 ps, no change needed.
``make check-floorplan-final``: 11 of 11 items pass, utilization 51.99%
(cells 5,668.9 um2).

The bank's tree (936 s) and global route with its repair (2,016 s, beside
the cluster's ECO stage on shared cores) ran on the routed cluster's views,
after ``same-abstract`` passed on the abstracts of the cluster's tree and
routing stages::

   after tree: 38729 cells 6088.1 um2, 1926 taps 56.2 um2, 8 macros 161482.0 um2, core 190901.3 um2, utilization 87.81%
   after global route slow: setup wns -73.8 tns -4400.7, hold wns 10.1 tns 0.0 ps
   after global route fast: setup wns 112.1 tns 0.0, hold wns -3.2 tns -7.1 ps

Projected wall time of a clean ``make signoff``
-----------------------------------------------

From the stages measured above and, where this pass has not reached them,
from the second pass (eco-top-2, signoff-4). The critical path runs through
the cluster's routing stage, the bank's back end and the bank's two
sign-off runs:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Source
   * - synthesis; cluster floorplan to placement
     - 51 + 374
     - this pass
   * - cluster tree, global route, detailed route
     - 456 + 1,619 + 2,529
     - this pass
   * - routed cluster views
     - about 150
     - this pass
   * - bank tree, global route
     - 936 + 1,606
     - this pass; the second pass's global route (alone)
   * - bank draft route
     - about 1,250
     - eco-top-2's first router pass on 12 threads, with extraction
   * - bank ECO stage with one full route
     - about 5,300
     - eco-top-2 (5,079 s)
   * - bank finishing, GDS, views, revision B round
     - about 1,100
     - second pass
   * - both bank sign-off runs side by side
     - about 6,650
     - signoff-4: DRC of 426 windows a run, 5,832 s on 8 cores
   * - total
     - about 22,000 (6.1 to 6.2 hours)
     -

The cluster's ECO stage (2,209 s when it routes), its sign-off runs and its
revision B round run beside the bank's stages and are off this path. The
projection is over the 6 hours that the specification allows for
revision A and under the 6.5 hours for both revisions, and it is not a
measurement: no clean run has gone through the bank yet.

The cluster's sign-off on eco-cluster-6, and the final swaps
------------------------------------------------------------

``signoff run`` on eco-cluster-6's layout (cores 12 to 14, ``-j 3``, beside
the bank's draft route) passed the electrical check (the split buffer took
the six pins under their limit) and failed slack, after which the run was
stopped::

   PASS  electrical   ...
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.002804 ns (at least 0), u_write.store_data[40]_reg/QN to u_store.gen_part[6].u_sram.u_macro/wd_in[40]; 1 of 13286 endpoints miss

The ECO stage's last timing had hold at +10.0 ps at FF, on the routing
stage's extraction; routing every net again moved this SRAM data input by
12.8 ps. ``flow/final_swaps.tcl`` now runs after the clock slew step on the
finishing stage's extraction, at SS and FF, and mends by flavour swaps
only, so the wires and the extraction stay valid; it fails when a miss
remains. On this layout::

   final swaps, before fast: setup wns 177.8 tns 0.0, hold wns -2.8 tns -2.8 ps
   hold trade: 1 cells to a slower flavour on 1 endpoints under 1.0 ps, 0 still under it
   final swaps, after fast: setup wns 177.8 tns 0.0, hold wns 3.7 tns 0.0 ps
   final swaps: 1 cells, setup wns 8.2, hold wns 3.7 ps, 0 electrical violations, 100 s

The bank's draft route on the routed cluster's views (12 threads, beside
that sign-off run): 1,393 s with its extraction::

   after detailed route slow: setup wns -40.0 tns -1359.3, hold wns 20.8 tns 0.0 ps
   after detailed route fast: setup wns 126.8 tns 0.0, hold wns -1.4 tns -3.6 ps

The cluster of the third pass signs off
---------------------------------------

``signoff run signoff/corr_cluster.toml`` on the layout after the final
swaps (eco-cluster-6 and one swap; cores 0 to 11, ``-j 12``, 1,083 s;
worktree's folder ``build/signoff/corr_cluster``, figures not written to
this repository's ``runs/signoff.csv``, which keeps the second pass's
signed-off figures)::

   PASS  electrical   ...
   PASS  slack        ...
   PASS  clocks       ...
   figures: bench_cycles=25284 synth_cells=29809 die_area_um2=20185 core_area_um2=19992 cell_area_um2=5668.9 wire_length_um=3.2362e+05 power_mw=29.586 period_ns=0.9259 setup_slack_ns=0.008235 hold_slack_ns=0.003677 timed_endpoints=32989 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS corr_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

So the cluster of the third pass signs off at **51.99% utilization**, setup
+8.2 ps at SS, hold +3.7 ps at FF, 29.6 mW. The bank's ECO stage then
started on its final views (it swapped 52 clock cells to SLVT for port
skew on 161 port registers at its start, and then stopped, as told below);
the cluster's mean register clock arrival at
SS is 306.1 ps in the routed views that the bank's tree took and 306.4 ps
in the final views::

   PASS same-abstract: 226 pins, SIZE 179.712 BY 112.32 ;, the same in build/corr_cluster/early/corr_cluster_final.lef and build/corr_cluster/corr_cluster_final.lef
   cluster mean register clock arrival at SS: 306.1 ps routed, 306.4 ps final

The bank of the third pass
--------------------------

The bank's ECO stage on the draft route (commit ``289aef1``, started in the
previous session) stopped with signal 11 in ``sta::Path::vertex`` right
after its setup trade::

   setup trade: 224 cells to a faster flavour on 67 endpoints under 2.5 ps
   Signal 11 received
    2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin

``hold_trade_vt`` read a path again after its swaps, to name the launching
register of an endpoint that stayed under the margin; each
``find_timing_paths`` in between (``endpoint_slack``) frees the paths of the
one before. The trade now reads the launching register before its swaps
(commit ``159edec``). On the cluster every endpoint met the margin ("0 still
under it" in both of its ECO runs), so that branch never ran there.

First ECO run (commit ``159edec``, 5,794 s, 464 s of it repair, the rest
the full route on 12 threads, 0 markers)::

   before eco slow: setup wns -40.0 tns -1359.5, hold wns 20.8 tns 0.0 ps
   before eco fast: setup wns 126.8 tns 0.0, hold wns -1.4 tns -3.6 ps
   port skew: 52 clock cells to SLVT, 161 port registers, mean 758.0 ps, window 46.3 ps
   setup trade: 224 cells to a faster flavour on 67 endpoints under 2.5 ps
   hold trade: 13 cells to a slower flavour on 22 endpoints under 2.0 ps, 9 still under it
   hold mend round 0: 64 endpoints under 5 ps, 0 buffers
   after functional repair slow: setup wns 1.1 tns 0.0, hold wns 23.5 tns 0.0 ps
   after functional repair fast: setup wns 138.5 tns 0.0, hold wns -1.6 tns -4.0 ps

Its finishing stage then failed twice over:

- **Clock slew.** ``clock slew at TT: worst 103.3 ps, 2 clock pins over
  58.0 ps``, and 101.8 ps after both leaf drivers went to SLVT. The two pins
  (``u_column0.u_merge.out_valid_reg/CLK`` and
  ``u_column3.sb_band_east[0]_reg/CLK``) hang on leaves whose drivers stand
  100 and 131 um away, where the other sinks of those leaves lie within
  20 um: the bank's tree stage placed them so (their leaf nets are the same
  in ``4_cts.odb``), and the wire is most of the slew, so no driver helps.
- **Hold at FF on the navigation inputs.** The final swaps left
  ``hold wns -2.6 ps`` at FF with setup at SS at +1.1 ps: the 56 registers
  of ``u_east.u_rx`` behind ``nav_rx_data`` have a window of about a
  picosecond. At ``nav_rx_data[11]`` on the draft route: setup +1.21 ps at
  SS against the 601.9 ps budget, hold -1.39 ps at FF against its minimum
  of 0, behind the port buffer and five RVT hold buffers (``BUFx2``, 28 to
  30 ps each at SS, 11.5 to 11.8 ps at FF). The capture clock reaches the
  register 91 ps before the budget's reference register at SS (early
  against late) and 65 ps after it at FF (late against early), so the
  chain must give about 78 ps at FF within about 185 ps at SS, and an RVT
  buffer gives 1 ps at FF for about 2.5 ps at SS. ``mend_hold`` skips these
  pins (it wants 60 ps of setup), and ``repair_timing -hold`` stops at them
  (RSZ-0064). A window trade in the final swaps (commit ``17766b7``: a
  faster capture clock cell paired with a faster data cell) took
  ``nav_rx_data[11]`` from -2.4 to -0.5 ps of hold with setup from +1.1 to
  -0.5 ps, and left three endpoints under 1 ps: there is no room for swaps
  alone.

Both need new cells, so both go into the ECO stage ahead of its full route
(commit ``69723ca``, ``flow/eco_clock_window.tcl``, set for the bank only):

- **Far clock sinks** (``ECO_FAR_CLOCK_UM=60``): a register clock pin more
  than 60 um from its leaf driver moves to the nearest leaf of the same
  tree at the same depth within 30 um, or, where there is none, gets a
  clock buffer of its driver's kind halfway along the long wire.
- **Window mend** (``ECO_WINDOW_MEND=1``): each hold miss under 4 ps whose
  setup at SS is under 60 ps gets its dedicated chain swapped to SLVT and
  then SLVT buffers (``BUFx2_ASAP7_75t_SL``) in front of the pin until hold
  meets 4 ps, each kept only while setup at SS keeps 2 ps. An SLVT chain
  gives more hold at FF for the same setup at SS.

Second ECO run (commit ``69723ca``; 714 s of repair)::

   far clock sink: u_column0.u_merge.out_valid_reg/CLK, 105.1 um from clkbuf_2_1__f_clk_spine1_regs, no leaf of port clk near it: a BUFx12_ASAP7_75t_L halfway
   far clock sink: u_column1.u_merge.owner\[1\]_reg/CLK, 92.5 um from clkbuf_3_0__f_clk_spine2_regs, no leaf of port clk near it: a BUFx12_ASAP7_75t_L halfway
   far clock sink: u_column1.u_merge.out_valid_reg/CLK, 93.3 um from clkbuf_3_0__f_clk_spine2_regs, no leaf of port clk near it: a BUFx12_ASAP7_75t_L halfway
   far clock sink: u_column3.sb_band_east\[0\]_reg/CLK, 133.1 um from clkbuf_3_4__f__25919_, no leaf of _45498_ near it: a BUFx12_ASAP7_75t_L halfway
   far clock sinks over 60 um: 4, 0 moved to a nearer leaf, 4 split
   window mend: u_east.u_rx.flit_data[11]_reg/D hold 7.2 ps at FF, setup 14.0 ps at SS
   window mend: 223 cells to SLVT, 125 SLVT buffers, 0 endpoints still under 4.0 ps of hold
   after functional repair slow: setup wns 3.2 tns 0.0, hold wns 23.5 tns 0.0 ps
   after functional repair fast: setup wns 130.4 tns 0.0, hold wns 4.2 tns 0.0 ps

The 56 mended endpoints are the navigation link's inputs in ``u_east``
(``u_rx.flit_data``, ``u_rx.flit_last``, ``u_tx.credit_in``,
``u_link.peer_up``), from 4.2 to 12.2 ps of hold at FF with 9.2 ps of setup
or more at SS, against -1.6 ps of hold and +1.1 ps of setup in the first
run. The tree stage's far sinks are a weakness of the tree itself: the
fix stands in the ECO stage here, and the tree stage is not changed.

After the second ECO run (7,076 s: 714 s of repair, the rest the full
route on 12 threads, 0 markers), the finishing stage passed: clock slew at
TT 48.3 ps at worst with no swap (103.3 ps before), and the final swaps
found setup +9.3 ps at SS and hold +2.3 ps at FF with nothing to swap.

First sign-off of the bank (cores 0 to 11, stopped after 1,109 s once its
slack group had failed, so that the layout could be mended; electrical,
clocks, power, routing, gatesim, sdc and 15 other groups had passed)::

   FAIL  slack        29 of 30 items passed, 408 s
           fail setup/func/SS: -0.006733 ns (at least 0), nav_rx_data[13] to u_east.u_rx.flit_data[13]_reg/D; 21 of 18705 endpoints miss, by 0.06322 ns in all
   PASS  clocks       16 of 16 items passed, 897 s

The sign-off counts the navigation budgets from
``u_east.u_rx.entry[7][34]_reg/CLK`` at SS and from
``u_column3.u_merge.u_lower.entry[2][56]_reg/CLK`` at FF (its
``effective.sdc`` of each corner): the register nearest the mean at that
corner, one corner a session. The flow's sessions load both corners, and
``at_mean_arrival`` then takes the register whose worse distance over the
two is least (``u_column0.u_merge.u_lower.entry[1][25]_reg``), whose clock
arrives 12.5 ps earlier at SS than the sign-off's. With a window of a few
picoseconds that decides the verdict. The bank's final swaps now set every
port delay of the constraints once more from the sign-off's register of
each corner (``flow/signoff_references.tcl``, commit ``ec3e314``); they
name the same registers as the sign-off::

   signoff reference: clk at slow: u_east.u_rx.entry[7][34]_reg/CLK, 0.00 ps from the mean
   signoff reference: clk at fast: u_column3.u_merge.u_lower.entry[2][56]_reg/CLK, 0.00 ps from the mean
   final swaps, before slow: setup wns -5.3 tns -36.5, hold wns 22.7 tns 0.0 ps
   final swaps, before fast: setup wns 114.9 tns 0.0, hold wns 7.3 tns 0.0 ps
   setup trade: 12 cells to a faster flavour on 20 endpoints under 1.0 ps
   final swaps, after slow: setup wns -1.8 tns -4.0, hold wns 22.7 tns 0.0 ps

Four endpoints stayed under (a session outside the build on the same layout and extraction: ``flit_data[45]`` -1.80, ``flit_data[60]``
-1.02, ``u_tx.credit_in`` -0.64, ``u_link.peer_up`` -0.42 ps): their
chains are SLVT already after the window mend, with no faster flavour. The
window trade now takes setup misses too (commit ``5cc1b40``), where a
slower flavour of a capture clock cell moves the capture later.

The finishing stage then (commit ``5cc1b40``)::

   clock slew at TT: worst 48.3 ps, 0 clock pins over 58.0 ps
   signoff references: 14 port delays set again from the corners' registers
   final swaps, before slow: setup wns -5.3 tns -36.5, hold wns 22.7 tns 0.0 ps
   final swaps, before fast: setup wns 114.9 tns 0.0, hold wns 7.3 tns 0.0 ps
   setup trade: 12 cells to a faster flavour on 20 endpoints under 1.0 ps
   window trade: u_east.u_rx.flit_data[45]_reg/D hold 15.4 ps at FF, setup 9.4 ps at SS
   window trade: u_east.u_rx.flit_data[60]_reg/D hold 14.4 ps at FF, setup 10.6 ps at SS
   window trade: u_east.u_tx.credit_in_reg/D hold 17.9 ps at FF, setup 10.1 ps at SS
   window trade: u_east.u_link.peer_up_reg/D hold 17.0 ps at FF, setup 12.9 ps at SS
   window trade: 4 swaps on 8 endpoints under 1.0 ps of hold or 1.0 ps of setup, 0 still under
   final swaps, after slow: setup wns 2.6 tns 0.0, hold wns 8.0 tns 0.0 ps
   final swaps, after fast: setup wns 118.7 tns 0.0, hold wns 2.9 tns 0.0 ps
   final swaps: 16 cells, setup wns 2.6, hold wns 2.9 ps, 0 electrical violations, 499 s

The window trade's swaps move a capture clock cell, so they move port
registers against the 5% window of the clocks check. A session at SS on
the finished layout (outside the build) put the 147 port registers of
``clk`` within +33.7 and -48.9 ps of their mean (the latter the reset
synchronizer's first stage behind ``rst_n``, which the first sign-off's
clocks check passed at the same arrival); the sign-off's own clocks check
is the judge.

Second sign-off of the bank, on that layout (cores 0 to 13, ``-j 14``,
worktree folder ``build/signoff/spadefish_corr``): lock, size, design,
structure, equiv, crossings, bench, placement, coverage, grid, parasitics,
electrical, slack (30 of 30), corners, rtl, macros, exceptions, gatesim,
clocks (16 of 16), sdc, constrained, power, routing, ir (1,636 s), lvs
(7 of 7, 1,700 s), mutants (1,779 s), drc, levels and goals passed, as
below.

The project's scripts on the third pass's finished layouts (revision A):

- ``make check-floorplan-final``: 0 failures at both levels (cluster
  51.99%; bank channels 8.208 um at most, 38 of 38 chains complete).
- ``make scan-sim-final``: cluster 4 of 4 chains, bank 38 of 38 chains shift
  with their reported lengths and polarities.
- ``make check-slvt``: cluster 0.87%, bank 2.60% (limit 28%).
- ``make flat-timing`` (four sessions side by side on cores 12 to 14)::

   flat func slow: setup wns 0.8 tns 0.0 violations 0, crossing setup wns 75.2 tns 0.0 violations 0, hold wns 8.0 tns 0.0 violations 0, crossing hold wns 33.2 tns 0.0 violations 0 (ps): met
   flat func fast: setup wns 120.1 tns 0.0 violations 0, crossing setup wns 386.1 tns 0.0 violations 0, hold wns 2.6 tns 0.0 violations 0, crossing hold wns 11.1 tns 0.0 violations 0 (ps): met
   flat shift slow: setup wns 598.0 tns 0.0 violations 0, crossing setup wns 4193.9 tns 0.0 violations 0, hold wns 8.0 tns 0.0 violations 0, crossing hold wns 33.2 tns 0.0 violations 0 (ps): met
   flat shift fast: setup wns 695.8 tns 0.0 violations 0, crossing setup wns 4798.5 tns 0.0 violations 0, hold wns 2.6 tns 0.0 violations 0, crossing hold wns 11.1 tns 0.0 violations 0 (ps): met

- ``make clock-report``: cluster register skew 89.9 ps at SS (311.7 to
  401.6 ps), worst register clock pin 43.2 ps at TT; bank register skew
  244.3 ps at SS (737.0 to 981.3 ps), worst register clock pin 48.3 ps at
  TT, and 129.0 ps at TT at the clock pin of the clock gate ``_45498_``,
  the gate behind ``u_column3.sb_band_east[0]_reg``'s split leaf (a gate's
  clock pin, not a register's; the sign-off's clocks check passed).

The picture of the third pass's bank is ``runs/spadefish_corr_pass3_final.png``.

Revision B on the third pass: the cluster's round (``eco/corr_cluster_round1.tcl``
on the signed-off cluster, 3 threads on cores 12 to 14 beside the bank's
runs) touched 17 instances (flavour swaps, sizing and hold buffers; setup
+10.1 ps at SS and hold +7.4 ps at FF at 888.9 ps before routing) and
routed the 23 changed nets. The incremental router stopped with DRT-1231
twice, on pins of nets the round had not touched
(``u_store.gen_part[0].u_sram.rdata[52]_reg/D``, then
``u_swap.gen_lane[1].gen_part[4].value[16]_reg/D`` and ``...value[35]_reg/SE``),
each attempt 40 to 60 minutes on 3 threads; the round was stopped in its
third attempt so that the bank's runs could have the memory. Revision B was
therefore not rebuilt on the third pass.

The DRC then passed, and the bank signs off (4,981 s on 14 cores, DRC to
4,965 s; its figures are now in ``runs/signoff.csv``)::

   PASS  drc          3 of 3 items passed, 4965 s
   figures: bench_slot_rate_msps=65.17 bench_cycles=62863 synth_cells=28274 die_area_um2=2.0743e+05 core_area_um2=1.909e+05 cell_area_um2=6290 wire_length_um=3.7495e+05 power_mw=243.99 period_ns=0.9259 setup_slack_ns=0.001118 hold_slack_ns=0.003256 timed_endpoints=46436 exceptions=9 excepted_endpoints=271 max_delays_ns=0.8
   SIGNOFF PASS spadefish_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

So revision A signs off at both levels of the third pass: the bank with
setup +1.1 ps at SS and hold +3.3 ps at FF, 244.0 mW, 6,290 um2 of cells,
on the cluster at 51.99% utilization. Revision B is not rebuilt on it.
