Revision B lists on run pre1's revision A, and both rounds routed incrementally
===============================================================================

The change lists of both revision B rounds were written again on run
pre1's revision A layouts (runs/pre-1.rst), and each round was then run
from its list on those layouts, as ``make revb-cluster`` and
``make revb-top`` do. The runs used a worktree at commit ``386228c`` whose
build folder reads pre1's revision A folders, with the round scripts of
the later commits copied in as each was made; the lists and scripts that
came out are those of commit ``2f15c32``. The runs shared the machine with
pre1's revision A bank sign-off on cores 0 to 6.

Three faults were found on the way, each in a round that had not been run
on a new revision A before: the bank's round left a setup miss that no
final swap could mend, the bank's full route was not needed for its few
changes, and an incremental round did not route the nets that a removed
buffer joined.

The cluster's list and round
----------------------------

``make revb-list-cluster`` (edit steps 122 s on 8 threads):

::

   before round slow: setup wns -29.1 tns -46.8, hold wns 32.3 tns 0.0 ps
   before round fast: setup wns 138.9 tns 0.0, hold wns 3.0 tns 0.0 ps
   after round slow: setup wns 10.7 tns 0.0, hold wns 32.3 tns 0.0 ps
   after round fast: setup wns 138.9 tns 0.0, hold wns 7.4 tns 0.0 ps
   differences: 12 swapped, 4 resized, 2 moved, 0 removed, 2 added, 2 nets added, 0 nets removed, 2 pins connected again

These are the flow's figures at 888.9 ps. The round (``make revb-cluster``,
its default thread counts) applied the list, checked the layout against
the edited one by its sum, and routed its 13 changed nets with the clock
nets' non-default rules off: 139, 2 and 0 markers after its three passes,
853 s on 7 threads. Its final swaps changed no cell: setup +10.0 ps at SS,
hold +7.5 ps at FF. Run again with the change to the net selection below,
it routed the same 13 nets to the same markers (871 s) and gave the same
figures.

The bank's list, first edit steps
---------------------------------

With the edit steps of release 1.0 the bank's list held 6 flavour swaps
(three logic cells and three hold buffers of the navigation inputs to
SLVT) and one hold buffer:

::

   before round slow: setup wns -0.7 tns -0.7, hold wns 21.5 tns 0.0 ps
   before round fast: setup wns 113.4 tns 0.0, hold wns 4.1 tns 0.0 ps
   after round slow: setup wns 1.5 tns 0.0, hold wns 21.5 tns 0.0 ps
   after round fast: setup wns 113.4 tns 0.0, hold wns 2.7 tns 0.0 ps

Its round routed the 2 changed nets only (``REVB_TOP_ROUTE=incremental``,
clock rules off): 0 markers after the first pass, 727 s on 7 threads, peak
10.0 GB, against 10,274 s on 14 threads for every net of the third pass's
round. Its final swaps on the new extraction then read setup -0.4 ps at
SS (tns -0.9 ps) and found no cell to swap on the plain budgets, and the
stage stopped (``final swaps left a miss``).

The cause is the round's own target. At 888.9 ps the navigation inputs'
budget outside is 577.8 ps against 601.9 ps in revision A, so each input
loses 12.9 ps of setup at SS and no hold. Revision A's bank left the worst
input +14.4 ps (sign-off, runs/pre-1.rst), so the round starts at -0.7 ps
there, and its edit steps closed setup only to +1.5 ps. They trimmed hold
chains only on inputs that missed setup, and their flavour trade let hold
at FF fall to 1 ps. Yet the inputs with the least setup have hold to
spare: on pre1's revision A each input's setup and hold add to at least
27.3 ps, and the worst setup input is not the worst hold input.

The bank's list, second edit steps
----------------------------------

The bank's edit steps (``eco/spadefish_corr_round1_edit.tcl``) now keep
the bank's hold margin of 3 ps at FF in the flavour trade, and trim a hold
chain buffer on every input with less than the setup margin (10 ps) of
setup whose hold at FF keeps 3 ps without a trade; an input that misses
setup is trimmed as before. The edit steps (160 s):

::

   after vt swap slow: setup wns 1.5 tns 0.0, hold wns 21.5 tns 0.0 ps
   after vt swap fast: setup wns 113.4 tns 0.0, hold wns 3.1 tns 0.0 ps
   hold trim: 25 buffers removed
   after round slow: setup wns 6.9 tns 0.0, hold wns 19.8 tns 0.0 ps
   after round fast: setup wns 115.4 tns 0.0, hold wns 3.1 tns 0.0 ps
   differences: 6 swapped, 0 resized, 0 moved, 25 removed, 1 added, 1 nets added, 25 nets removed, 26 pins connected again

The trim took one window-mend buffer from each of 25 navigation inputs whose
setup lay between +1.5 and +10.0 ps and whose hold at FF lay between
12.1 and 16.0 ps, and kept five whose hold was under 12 ps.

Nets that a removed buffer joined
---------------------------------

The first round on the second list printed ``nets to route again: 2``. An
incremental round took the wires off the nets of new, moved and resized
cells only. A removed buffer's loads move to its input net, whose wires
still end at the buffer's old pin, so those 25 nets would have kept a wire
to nowhere and had none to their new loads. A full route had hidden this,
since it routes every net. The run was stopped before its route ended.
``change_list_nets`` (``eco/change_list.tcl``) now gives the round the old
and new net of each connect record and the nets of each removed cell, and
``unroute_changed`` takes their wires off too.

The round then routed 27 nets: 6 and 0 markers after its two passes,
1,246 s on 7 threads (peak 10.1 GB). Its final swaps changed two cells:

::

   final swaps, before slow: setup wns -7.0 tns -58.3, hold wns 17.9 tns 0.0 ps
   final swaps, before fast: setup wns 101.6 tns 0.0, hold wns 0.8 tns 0.0 ps
   final swaps, after slow: setup wns 5.0 tns 0.0, hold wns 20.9 tns 0.0 ps
   final swaps, after fast: setup wns 113.6 tns 0.0, hold wns 4.1 tns 0.0 ps
   note: the port budget margins of 12.0 and 3.0 ps are not met: setup wns -7.0, hold wns 1.1 ps with them
   final swaps: 2 cells, setup wns 5.0, hold wns 4.1 ps (5.0, 4.1 with the test controls released), 0 electrical violations, 492 s

The "before" lines carry the margins (12 ps setup, 3 ps hold on the port
budgets); the "after" lines are the plain budgets. The round touched 33
instances of the 1,654 allowed (7 swapped, 1 added, 25 removed). Stage
times: round 147 s, route 1,246 s, finishing and final swaps 566 s, GDS
22 s, views 53 to 60 s a corner.

Trial sign-off
--------------

The sign-off of both revision B levels of this trial ran at nice 19
beside the clean run, cluster first, without ``--record`` (so the record
check compared them with release 1.0's figures):

::

   SIGNOFF PASS corr_cluster_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS spadefish_corr_revb: 30 passed; not applicable: lock, antenna, rebuilt, faults

The cluster's run gives setup +10.0 ps at SS and hold +7.5 ps at FF.

Open
----

- The bank's revision B navigation window keeps neither margin: +5.0 ps
  of setup at SS and +4.1 ps of hold at FF on the plain budgets, on a
  layout whose revision A had +14.4 and +4.1 ps. Revision A would need
  about 25 ps of setup at those inputs for revision B to keep 12 ps.
- The route step of a round writes its time to its log (``eco route:``)
  and not to the folder's ``stage_times.txt``.
