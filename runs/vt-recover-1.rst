Regular-Vt recovery on the third pass's revision A (experiment)
==============================================================

Run vt-recover-1 is ``make vt-recover`` (``scripts/vt_recover.tcl``, commit
``6076ea9``) on the third pass's signed-off revision A layouts, the cluster
of eco-cluster-6 and the bank of eco-top-4, each on its own final SPEF at SS
and FF and revision A's functional constraints. It is a first attempt at
the closure issue's RVT-first item: it measures how much of each level
could be regular-Vt without losing timing. It writes swapped copies under
``build/vt_recover/`` and leaves the flow's layouts as they are; nothing
here was signed off.

The method
----------

Synthesis maps to LVT (the first flavour named gives the flops and clock
buffers), and the flow's repairs add SLVT only where a path needs it. The
script swaps LVT logic cells to their RVT twins of the same footprint, so
no wire changes:

- Registers, clock gates and latches (``DFF``, ``SDF``, ``DHL``, ``DLL``,
  ``ICG`` masters), every cell that drives a clock net, SLVT cells and
  macros keep their masters.
- Batches, from the most slack down: every candidate whose worst setup path
  at SS (through its output) has at least 200 ps, then 120, 80 and 50 ps,
  is swapped; then every cell of the batch whose worst path fell under
  50 ps is given back, until none is. 50 ps at 925.9 ps leaves about 13 ps
  at revision B's 888.9 ps on every path that holds a recovered cell.
- At the end, any path under the start's setup slack gives back its
  swapped cells, and so does any net newly over a slew or capacitance limit.
- It fails if setup at SS ends under the start's (or the margin), if hold
  at FF ends under the start's, or on a new slew or capacitance miss.
- At the bank it times the port budgets from the sign-off's reference
  registers too, as the final swaps do.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - RVT / LVT / SLVT before
     - RVT / LVT / SLVT after
     - Swapped
     - Setup SS before, after (ps)
     - Hold FF before, after (ps)
     - Leakage at SS (mW)
   * - corr_cluster
     - 20.09% / 79.05% / 0.87%
     - 75.96% / 23.17% / 0.87%
     - 21,548 of 22,877 candidates
     - +8.2, +10.9
     - +3.7, +8.0
     - 1.870 to 1.720 (-8.0%)
   * - spadefish_corr
     - 26.53% / 70.87% / 2.60%
     - 67.69% / 29.71% / 2.60%
     - 17,030 of 19,466 candidates
     - +8.9, +8.9
     - +3.3, +3.3
     - 0.546 to 0.444 (-18.7%)

Both runs ended with no slew or capacitance miss. The remaining LVT cells
are mostly registers and clock buffers (7,608 of the cluster's 8,937), which
the script leaves alone. Run times: 518 s (cluster) and 701 s (bank) on one
thread. The cluster's setup and hold both gained; the cause was not
traced (the RVT inputs may load the critical drivers less, and the slower
cells add delay on short paths). The bank's session reads +8.9 ps of setup where its sign-off read
+1.1 ps; only its changes are compared here.

What failed on the way
----------------------

- A first version swapped one cell at a time and re-timed after each; after
  about 20 minutes it had not finished the cluster and was stopped.
- The first batch version named registers by their STA names, which did not
  match the database's escaped names, so registers were swapped too: the
  scan connections from a register's QN then broke the 320 ps slew limit
  at 48 pins. The same run read setup -1,144 ps from ``sta::worst_slack``
  after the swaps, where a path search in the same session and a fresh
  session on the written database both read +11.4 ps; the script failed its
  own check. Registers are now found by their masters, and the worst slack
  comes from a path search over all groups.
- The script fails on a missing input: run once on a copy of the cluster's
  database without its SPEF, it printed ``FAIL vt recover: missing
  .../6_final.spef`` and stopped.

What is not done
----------------

The recovered bank was not finished, viewed or signed off; the recovered
cluster signs off (next section) but is not a delivered layout, and the
bank was not timed on its views. The flow does not run this step: it would change revision A's signed-off
layouts, and revision B's rounds start from them. Putting it into the flow
means a recovery step after the final swaps at both levels, new views of
the cluster for the bank, new sign-off runs of revision A, and revision B's
rounds again on top. Registers stay LVT here; an RVT register changes its
clock pin's load and clock-to-output, which the frozen tree of revision B
and the port windows would feel.

Sign-off of the recovered cluster (vt-recover-signoff-1)
--------------------------------------------------------

``make vt-recover-signoff`` (commit ``436a8f1``) finished the recovered
cluster of this run (DEF, netlist and extraction, 43 s; the fill was
already in the copy), streamed it (148 cells) and ran ``signoff run
signoff/corr_cluster_vtr.toml`` on it, revision A's configuration on these
files, on cores 0, 13 and 14 with ``-j 3`` beside revision B's bank round,
without ``--record``. It took 6,590 s to its last check::

   PASS  slack        36 of 36 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 6316 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for corr_cluster_vtr: run once with --record, and commit it
   figures: ... cell_area_um2=5668.9 ... power_mw=29.29 period_ns=0.9259 setup_slack_ns=0.010854 hold_slack_ns=0.008017 ...
   SIGNOFF FAIL corr_cluster_vtr (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the record check passed, the frozen-RTL equivalence, DRC,
LVS, IR drop and the gate-level benches included. The record check fails
because the configuration is new and has no row in ``runs/signoff.csv``
yet. A second run with ``--record`` (cores 0 to 10, ``-j 11``, beside a
local CI run) wrote that row and passed, in 1,348 s::

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS corr_cluster_vtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures. Against the revision A cluster's
recorded figures: setup at SS +8.2 to +10.9 ps, hold at FF +3.7 to
+8.0 ps, power at sign-off's corner 29.59 to 29.29 mW, with the same cell
area, wire length and endpoints.
