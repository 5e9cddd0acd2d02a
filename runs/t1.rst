Run t1: the bank's revision A on the fixed tree stage, and its change lists
==========================================================================

Run t1 makes the revision A bank that release 1.0.1's clean run is to
rebuild, so that the revision B change lists can be written on it before
that run. It is a copy of run clean-2's checkout and build folder
(runs/clean-2.rst) moved to commit ``43d23c8``, in which the bank's clock
tree stage sorts the navigation port registers by name. Only that stage
and the stages after it ran again: every input of the cluster and of the
bank's floorplan and placement is unchanged in content, so make kept
clean-2's databases, which are also pre1's byte for byte.

Repeatability of the fixed tree stage
-------------------------------------

Two runs of the tree stage on clean-2's placement, side by side on 4
threads each (cores 8 to 11 for the run's own, 0 to 3 for the second),
wrote byte-identical databases (``4_cts.odb``, MD5 ``f30f5bd5...``), and
their logs are the same but for run times. Before the fix, clean-2's and
pre1's stage on one placement differed (runs/clean-2.rst).

A second global route stage on the second tree database, on cores 0 to 3
beside the run's own, wrote the same log but for run times, with a
database 112 bytes longer. The first difference lies in lists of small
ids whose groups come in another order (8 then 6 entries against 6 then
8), in the kind of record that pin access writes. The cluster's
global-route databases of pre1 and clean-2 differ in bytes too, and so do
its later databases; but its SPEF files (date line aside), its stage logs
and its sign-off figures are the same in both, and the revision B list
written on pre1's cluster fitted clean-2's. For the bank, whether its
later stages repeat is seen when the clean run rebuilds them.

Stages
------

The bank's stages from the tree on, with ``make signoff-top-build`` on an
otherwise quiet machine (the second tree and global route runs and the
revision B cluster's sign-off beside them):

.. list-table::
   :header-rows: 1

   * - Stage
     - t1
     - clean-2
   * - clock tree
     - 667 s
     - 1,032 s
   * - global route and repair
     - 1,309 s
     - 2,045 s
   * - detailed route (draft)
     - 1,331 s
     - 1,445 s
   * - ECO stage (every net routed again, 0 markers)
     - 4,781 s
     - 5,164 s
   * - finishing and final swaps
     - 877 s
     - 926 s
   * - GDS and views
     - 217 s
     - 186 s

The final swaps read setup +9.4 ps at SS (``u_east.u_tx.credit_in_reg/D``,
a navigation input) and hold +1.4 ps at FF (inside the spine, not on the
link), and note that the navigation margins are not met: setup -2.6 ps
against the 12 ps margin, hold +1.2 ps against the 3 ps margin. The window
trade found no flavour swap for ``credit_in_reg``, whose hold keeps 18.8 ps.
On clean-2's tree the same stage read +10.8 / +4.2 ps, on pre1's +14.4 /
+4.1 ps: the navigation setup moves by some 5 ps with the tree. This run's
revision A was not signed off on its own; the clean run rebuilds it and
signs it off.

The revision B cluster's sign-off on clean-2's round, now reached through
the fixed rules (``make signoff-revb-cluster``, with ``--record`` into this
copy's ``runs/signoff.csv`` only): ``SIGNOFF PASS corr_cluster_revb: 28
passed``, setup +10.0 ps at SS, hold +7.5 ps at FF, 30.255 mW.

Change lists
------------

``make revb-lists`` on this run's revision A, on cores 12 to 14:

- cluster: the list written again equals the committed one but for its
  ``run`` line (same base sum, same 18 changes), so the committed list
  stays;
- bank: 2 swaps, 13 hold-chain buffers removed and 2 added (17
  instances); the edit steps read setup +5.1 ps at SS and hold +3.2 ps at
  FF after the round. Committed at ``b492f79``.

Revision B rounds in this copy, at nice 19 beside the clean run
(``make revb-top``, 7 threads on cores 7 to 13):

- The cluster's round ran again, because the list's stamp had changed
  while the list was written and put back. Its final DEF equals clean-2's
  round's byte for byte (MD5 ``49103bd8...``).
- The bank's round: ``change list: 47 records fit the base``, ``the layout
  equals the round's``; after the edits setup +5.1 ps at SS and hold +3.2 ps
  at FF; 17 nets routed to 0 markers (3 after the first pass) in 3,041 s,
  sharing its cores with the clean run. Its finishing, views and sign-off
  had not run when this was written.

Clean run clean-3 (a fresh clone of ``b492f79``, empty build) wrote a bank
placement and a bank tree database byte-identical to this run's
(``3_place.odb`` MD5 ``f46e0029...``, ``4_cts.odb`` ``f30f5bd5...``).
