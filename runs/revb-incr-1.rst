Revision B rounds routed incrementally
======================================

Each revision B round routes every signal net of its level again
(``ECO_REROUTE_ALL``), which took 10,274 s for the bank and 7,350 s for the
cluster on the third pass (runs/revb-2.rst). That is the largest part of
the time that revision B adds to ``make signoff``. Run revb-incr-1 tried
both rounds again on the same inputs, routing only the nets that the round
changed and those around them, to see whether a round can finish in a
fraction of that time. It did not converge at either level, and the
delivered flow is unchanged.

The runs used copies of ``eco/eco_common.tcl`` and the two round scripts
in a separate worktree of commit ``506419a``, on the third pass's revision
B inputs (``build/revb/*/base.odb``). The round's timing steps are
unchanged, so each repeated its figures before routing: the bank setup
+1.1 ps at SS and hold +1.3 ps at FF with 72 instances touched, the
cluster setup +10.1 ps and hold +7.4 ps with 17. The copies differed from
the flow in three ways:

- A buffer that the bank's hold-chain trim removes joins its two nets. The
  joined net is routed again with every other signal net of each cell on
  it. The flow's round has no such list, because it routes every net.
- Every signal net of a cell within 1 um of a new, moved or resized cell
  is routed again, as revision A's ECO stage does (``flow/eco.tcl``).
- When the router stops with ``DRT-1231``, every signal net of the cell
  named in the message is taken up, and the router runs again, up to six
  times.

Bank
----

185 nets were routed, on 4 threads (cores 11 to 14), beside the revision B
bank's release run for the first hour::

   [ERROR DRT-1231] Pin u_east.u_rx.entry\[5\]\[64\]_reg/SE does not have access point
   round: router attempt 1 stopped on u_east.u_rx.entry\[5\]\[64\]_reg/SE, 4 nets of u_east.u_rx.entry\[5\]\[64\]_reg are routed again
   [INFO DRT-0199]   Number of violations = 1321.
   [INFO DRT-0267] cpu time = 03:01:48, elapsed time = 00:47:25, ...
   [INFO DRT-0199]   Number of violations = 1144.
   Viol/Layer          M1     M2     M3
   Metal Spacing      427    708      0
   [INFO DRT-0267] cpu time = 02:51:22, elapsed time = 00:44:34, ...

The first attempt stopped 9 minutes into the router's first pass. The
second attempt's passes each walked the whole bank for about 45 minutes.
The second pass took the shorts from 57 to 3 and cleared most of the
cut and end-of-line markers, but left the 427 M1 and 708 M2 spacing
markers as they were. The run was stopped in the
third pass.

Two earlier starts are not counted. The first routed no net at all,
because the joined nets were not yet listed. That start showed that the
flow's round takes the removed-buffer count as a list, so its test
``[llength $removed] > 0`` is always true. It is now ``$removed > 0``.
The second start ran ``pin_access`` ahead of ``detailed_route
-no_pin_access``. It was stopped once the first attempt's log showed that
the incremental router already computes access points for all 137,056
standard-cell pins, with none left without one.

Cluster
-------

360 nets were routed, on 7 threads (cores 0 to 6):

.. list-table::
   :header-rows: 1

   * - Attempt
     - First pass
     - Second pass
     - Third pass
   * - 1
     - 1,566 markers, 14 min
     - 397
     - stopped by ``DRT-1231`` on ``u_store.gen_part[0].u_sram.rdata[52]_reg/D``
   * - 2
     - 1,989
     - 797
     - stopped by ``DRT-1231`` on ``u_swap.gen_lane[1].gen_part[4].value[16]_reg/D`` and ``value[35]_reg/SE``
   * - 3
     - 2,417
     - stopped after 13 min
     -

The three pins are the ones that stopped the third pass's first trial of
this round (runs/pass-3.rst), so taking up their cells' nets did not move
the router past them. Each attempt began again with more markers than the
one before it.

Cause
-----

The detailed router's own checker (``drt::check_drc -box``) finds
markers in routing that is read back from a database. In one window of
30 by 30 um of the cluster (70 to 100 um in x, 40 to 70 um in y) it found
18 markers on the signed-off revision A cluster (10 end-of-line keep-out,
4 corner spacing, 2 end-of-line spacing and 2 metal spacing markers). It
found 36 on the revision B round's output in that window, although the
router had ended that round with 0 markers. A check of the whole cluster
was stopped by the kernel's memory limit at 36 GB. An incremental route
therefore starts with markers all over the block, between nets that it
has not taken up. It can clear them only by ripping up those nets, whose
pins then lack access points (``DRT-1231``). Once every wire is taken off,
as the flow does, the router ends at 0 markers. This is why the bank's
markers did not fall after the first pass. It is also why the cluster's
attempts stopped on pins of untouched nets, as the three earlier trials
did (eco-cluster-2, eco-top-1, runs/pass-3.rst).

Not run: a round whose incremental route ends at 0 markers, the finishing
stage or a sign-off on such a route, and a check of the whole bank with
``drt::check_drc``. The figures above are from the router's logs and the
two window checks only.
