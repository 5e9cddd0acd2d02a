First clock tree of the bank
============================

Run cts-top-1 builds the top's clock tree on the placed bank of run place-3
with ``flow/cts_top.tcl`` (4 threads, 543 s). The cluster views are those of
the globally routed cluster (``5_1_grt.odb``, global-route parasitics),
because the cluster's detailed route was still running; the top is timed
again on the final views before it is finished. Clock wires are estimated on
M5. The script's own report lines::

   held 8 cluster clock pins
   spine roots: 1162 clock pins in 4 columns
   trees: 118 nets built, 113 behind clock gates
   column 0: 5 delay buffers, ungated spine registers -19.4 ps from the clusters'
   column 1: 5 delay buffers, ungated spine registers -20.4 ps from the clusters'
   column 2: 5 delay buffers, ungated spine registers 0.9 ps from the clusters'
   column 3: 3 delay buffers, ungated spine registers -14.6 ps from the clusters'
   slow: cluster clock pins 569.9 to 573.2 ps, cluster registers about 881.3 ps,
     spine registers 918.8 ps mean (767.9 to 977.9)
   fast: cluster clock pins 426.4 to 429.3 ps, cluster registers about 619.1 ps,
     spine registers 628.6 ps mean (536.2 to 664.8)
   after tree slow: setup wns 61.2 tns 0.0, hold wns -132.6 tns -15224.6 ps
   after tree fast: setup wns 149.0 tns 0.0, hold wns -88.6 tns -17091.9 ps
   after repair slow: setup wns 3.5 tns 0.0, hold wns -3.5 tns -3.5 ps
   after repair fast: setup wns 125.6 tns 0.0, hold wns -30.1 tns -1615.7 ps

Three trees were built before this one, each stopped after the tree and
timed with the test controls released.

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold WNS / TNS at SS before repair
     - Setup WNS at SS
   * - Stock tree for the spine from the pin, early branch for the port
       registers, one delay chain at the root
     - repair stopped at 9,797 hold buffers (RSZ-0060)
     - -568.6 ps after the tree
   * - Column roots at the taps, gates moved up the column tree (ICGx1)
     - -148.8 ps / -244.5 ns
     - +11.6 ps
   * - The same, gates moved at most six to a net (ICGx5)
     - -151.5 ps / -53.3 ns
     - -42.4 ps
   * - The same, gates left where the tree builder put them (ICGx5), this run
     - -128.7 ps / -17.1 ns
     - +55.2 ps

Diagnosis. The first tree put the cluster clock pins at 618 ps and the spine
at 903 ps at SS; with the stock tree diverging from the clusters' trunk at
the pin, every spine-to-cluster path carried the whole tree's derate. The
early branch for the navigation port registers put them near 60 ps against
about 900 ps for the spine, which leaves no room for the transfer between
them (see the specification, *Clocking*). The worst hold paths of the later
trees ran from a free register into a gated one on a scan input: the gate
_45461_ took 180 ps (ICGx1) to 202 ps (ICGx5, moved 122 um from its sinks'
tree) to drive its gated tree, against 26 ps for a gate left in place.
Moving gates up the column tree loaded the upper nets (38 loads and 438 ps
of slew on one of them), so the gates are now upsized and left in place, and
hold repair covers the remaining 100 ps or so between gated and free
branches.

The fast corner's spine registers end within 10 ps of the clusters' mean,
though the delay chains were set at SS. The chains' BUFx4 step is 25 to
30 ps, which leaves up to 20 ps between a column's spine registers and its
clusters.

Not run here: routing, extracted parasitics and the final cluster views.
