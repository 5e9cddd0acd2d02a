Run mend-1: both levels laid out again from the mended RTL
==========================================================

Run mend-1 lays out revision A of both levels, and then the cluster's
revision B, from the RTL of commit ``65ebf6e``. That commit mends three
faults of the RTL of ``25daf2d``, from which release 1.0's layouts were
made: a record handed over after a restart marker took the new restart
count, the restart marker followed the start of the sample reset instead
of its end, and dump word 7 returned the reserved bits of part 8
(runs/bench-epoch-1.rst, runs/bench-resets-1.rst). The same pass carries
the flow's two other mends: the bank's constraint check fails without the
cluster's timing view, and a revision B round may only resize, swap
flavour, add buffers and move placed cells (runs/eco-kinds-1.rst).

It is ``make -k -j4 signoff-build`` in a fresh clone of commit ``ad7ee26``
with an empty build folder, on this machine (15 cores, AMD EPYC, 47 GB),
started at 15:33 UTC on 29 December. The clone moved to ``6c33b16`` and
``984733c`` while the cluster routed; those commits add the retired ECO
files and the cluster's new change list, and change no input of a stage.
Its sign-off runs wrote their figures into the clone's own
``runs/signoff.csv``, not into the project's.

An earlier run of the same commit, cut off by a session's stop while the
bank was in its global route, read the same cluster figures after the
final swaps (setup +2.5 ps at SS, hold +0.3 ps at FF) and wrote the same
cluster change list, counts and result sum.

Result: not signed off
----------------------

Neither level of either revision signs off from this run. The cluster of
run mend-1b, made from the same placement with the tree stage's mend
below, signs off in revision A (``SIGNOFF PASS corr_cluster: 28
passed``).

- **Cluster, revision A:** ``SIGNOFF FAIL corr_cluster (not signed off):
  27 passed; failed: clocks``. Ten register clock pins read more than the
  specification's 60 ps of clock slew at TT, the worst 220.16 ps at
  ``u_write.store_data[58]_reg/CLK``. Every other check passes, with
  setup +2.5 ps at SS and hold +0.3 ps at FF, 30.255 mW.
- **Cluster, revision B:** the round from the new change list (42 flavour
  swaps, one hold buffer; 43 of 39,599 instances, 0.11%) routed its two
  changed nets in 116 s, and the final swaps read setup +13.9 ps at SS and
  hold +7.7 ps at FF with no swap. ``SIGNOFF FAIL corr_cluster_revb (not
  signed off): 28 passed; failed: clocks``, on the same ten pins, since
  revision B keeps revision A's clock tree. Setup +13.9 ps, hold +6.8 ps,
  30.948 mW.
- **Bank, revision A:** the ECO stage stopped after 4,280 s with ``the
  design has unrouted nets``. Its full detailed route of 39,985 nets went
  from 10,664 markers to 3 and stayed at 3 through its last passes: two
  shorts and one spacing marker on M1, at (747.5, 141.2) to (749.7,
  139.9) um, between nets of the cells that the stage had added
  (``net13881``, ``net13902``) and their neighbours (``net4500``,
  ``net4727``, ``net11446``). M1 carries no routed wire in the bank, so
  these are pin shapes of cells that overlap (see *The bank's ECO
  markers*). The bank's finishing, final swaps, views, sign-off and
  revision B round did not run.

Cause of the cluster's clock slew
---------------------------------

The ten pins hang on two leaf nets. Read from the final layout and its
extraction:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Pins over 60 ps at TT
     - Driver and sinks
   * - ``clk_delay_414_0_net``
     - ``u_write.store_data[58]_reg/CLK``, 220.2 ps
     - a delay run of the balancing step, at (56.8, 46.8) um, with
       ``store_data[58]`` at (28.4, 44.4) and seven registers near x = 94
   * - ``clknet_3_2__leaf_u_store.gen_part[7].u_sram.read_clk``
     - nine read registers ``rdata[45..57]``, 119.0 to 120.9 ps
     - a leaf buffer at (56.8, 53.3) um, with its registers near
       (31 to 34, 37 to 41), 42 um away across their SRAM

The router took both wires round the SRAM row: ``clk_delay_414_0_net``
runs down M3 and along M2 on the core's lower edge (one M2 segment from
x = 31.6 to 83.2 um at y = 3.2 um), and its extraction holds a 1,533 ohm
and a 992 ohm segment. The same detour is in the global route: timed on
the global route's parasitics at TT, the stage's database reads 275.1 ps
at ``store_data[58]`` and 38 register clock pins over 40 ps. The
finishing stage's clock slew step took both drivers to SLVT, which moved
the worst pin from 221.9 to 220.2 ps: the wire is the slew. The tree
builder formed these leaves without regard to the SRAMs; the third pass's
placement had none such, and its cluster read 43.2 ps.

Mend
----

The tree stage (``flow/cts.tcl``) now moves each register clock pin that
lies more than 25 um from its leaf buffer off that buffer, right after the
tree is built and before the balancing: a leaf whose registers are all far
gets its buffer moved to their middle, and a leaf that also has near loads
gives its far registers to a new buffer of the same master, fed from the
leaf buffer's own input net and placed at their middle.

On this run's placement (run mend-1b, the cluster from its tree stage on,
in a second clone and build folder, with the tree stage's 4 threads on
cores 4 to 7), the mend moved 2 leaf buffers and added 13, most of them on
the SRAM read clocks of ``gen_part[7]`` and ``gen_part[4]``. The tree
stage read as before: skew 42.3 ps over 6,814 clock pins (41.9 ps
without the mend), setup +11.4 ps at SS and hold +8.5 ps at FF after its
repair (+10.4 and +9.0 ps). At global route, on that stage's parasitics
at TT, the worst register clock pin reads 45.4 ps, with 11 pins over
40 ps, against 275.1 ps and 38 pins on this run's global route. Setup
after the global route's repair is +5.8 ps at SS (+7.4 ps in this run).

Run mend-1b went on through the rest of the cluster's flow on cores 0 to
11 and 4 to 7, at the flow's thread counts: detailed route 1,500 s to 0
markers (setup -3.1 ps at SS there, -18.4 ps in mend-1), the ECO stage
1,823 s (every net routed again, 0 markers), finishing 161 s. Its final
swaps read setup +1.1 ps at SS and hold +6.9 ps at FF (mend-1: +2.5 and
+0.3 ps), after 3 swaps, and its clock slew step reads 42.7 ps at TT at
worst (an SRAM's clock pin), with no register clock pin over 58 ps, against
221.9 ps and ten pins in mend-1. Its ECO stage ran before the ECO stage's
placement check (next section) was added; ``check_placement`` passes on
its database, so the check changes nothing there.

.. image:: corr_cluster_mend1b_final.png
   :alt: Run mend-1b's routed cluster: the SRAMs in columns at the left edge, near x = 40 um and at the right edge

The picture was written by ``make runs/corr_cluster_final.png``
(``flow/save_image.tcl``) from mend-1b's final database. The SRAM column
near x = 40 um is the one that mend-1's two leaves crossed.

Its sign-off, ``make signoff-cluster`` on cores 0 to 11 (``-j 12``, 620 s
to the last timed check): ``SIGNOFF PASS corr_cluster: 28 passed``, setup
+1.1 ps at SS, hold +6.9 ps at FF, 30.385 mW, cell area 5,796.1 um2. The
clocks check passes. Its figures went into the clone's own
``runs/signoff.csv``.

The cluster's revision B change list was then written again on mend-1b's
revision A (commit ``da332a1``: 39 flavour swaps, 3 resized cells, 2
moved; the edit steps read setup +11.0 ps at SS and hold +6.9 ps at FF,
from -35.9 and +6.9 ps). Its run line names ``984733c with local
changes``: the clone's tree stage was that of ``e86918f``, copied in. The
list's round did not run to its end: when the clone moved to ``da332a1``
to run it, the ECO stage's new placement check changed that script's
content, and make began the cluster's ECO stage again; that run was
stopped after a minute, and its log took the place of mend-1b's ECO
stage log (the figures above were read before). The round then ran with
``make -o build/corr_cluster/5_3_eco.odb``, which keeps the ECO stage's
database, since the check passes on it. Its route took the 6 changed nets from
65 markers after the router's first pass to 0. Finishing read setup +10.0 ps at SS and hold +6.9 ps at FF with no swap, and clock slew 42.7 ps at TT at worst; the count reads 42 of 39,938 instances touched (0.11%), none removed or added. Its sign-off (``make signoff-revb-cluster``, cores 0 to 11): ``SIGNOFF PASS corr_cluster_revb: 29 passed``, setup +10.0 ps at SS, hold +6.9 ps at FF, 31.084 mW.

The bank's ECO markers
----------------------

The stage was run again on the same draft route, on cores 12 to 14 with
the same 12 threads, to the end of its repair (``ECO_STOP_AFTER=repair``,
541 s against 550 s in the run, with the same 39,985 nets to route). On
that database ``check_placement`` fails (DPL-0033): 25 new or resized hold
buffers by the navigation ports overlap their neighbours, among them
``hold13945`` (BUFx12f) over the input buffer ``input4526`` and the row's
tap cell, 0.2 um past the row's end, and ``hold13966`` over ``hold14086``
and ``hold4791``. These are the cells of the three markers. The stage
legalizes its new and changed cells with every other cell locked, and the
legalizer reported 160 cells moved and no failure. One more
``detailed_placement`` with every cell free moved cells by 4.4 um at most
and passed the check.

The ECO stage now checks the placement after its locked legalization and,
where the check fails, legalizes every cell once more and checks again,
stopping before the route on a second failure (commit ``e1f69b6``). A
cell that moves changes its footprint, so its nets are routed again. The
bank's full route after that mend has not been run.

Stage times
-----------

Wall time of each stage as written to ``stage_times.txt``. The cluster's
stages ran with the bank's placement and tree beside them, and its
revision B round and both its sign-off runs beside the bank's draft route
and ECO stage; run mend-1b's stages shared the machine from 18:45 on.

.. list-table::
   :header-rows: 1

   * - Stage
     - corr_cluster
     - spadefish_corr
   * - synthesis
     - 34 s
     - 18 s
   * - floorplan and power grid
     - 12 s and 8 s
     - 8 s and 8 s
   * - global and detailed placement
     - 153 s and 26 s
     - 358 s and 24 s
   * - clock tree
     - 274 s
     - 848 s
   * - global route and repair
     - 1,211 s
     - 1,703 s
   * - detailed route
     - 1,795 s (0 markers)
     - 1,240 s (draft)
   * - ECO stage
     - 1,832 s (every net routed again, 0 markers)
     - stopped at 4,280 s with 3 markers
   * - finishing and final swaps
     - 178 s
     - not run
   * - GDS and views
     - 8 s, then 41, 43, 46 and 7 s
     - not run
   * - revision B round, finishing, GDS and views
     - 116 s, 259 s, 9 s, then 52, 56, 61 and 9 s
     - not run
   * - sign-off, revision A and revision B
     - 3,551 s and 2,839 s, partly side by side on cores 12 to 14
     - not run

Not run
-------

- The bank's finishing, final swaps, views and sign-off of revision A, its
  change list, its revision B round and sign-off, flat timing, the
  project's final-layout checks and scan shift on final netlists: all wait
  for a bank that the ECO stage finishes.
- The bank's buffer sizing in place of the hold-chain trim has still not
  run on a real bank, so whether revision B's navigation window is met
  without removed cells is not known.
- The bank on mend-1b's cluster, and mend-1b's revision B round to its
  end and its sign-off: they need the whole flow again from the cluster's
  tree on, about six hours on this machine.
