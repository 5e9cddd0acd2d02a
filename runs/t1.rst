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

To be filled in when the run ends.
