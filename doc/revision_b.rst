Spadefish-CORR revision B
=========================

Revision B runs the bank at 1.125 GHz (888.9 ps). It has the RTL, floorplan,
pins, macros and clock tree of revision A, and is made by timing ECO rounds
on revision A's routed layouts. A round may swap a cell's threshold flavour,
resize it, add buffers and move placed cells, and it removes no cell. It
touches at most 4% of its level's instances and adds no flip-flop. Hold is
met at FF, and SLVT cells stay at most 28% of each level's cells, after the
rounds as before them.

The cluster goes first, and its one round serves all eight instances. The
bank's round then runs on the revision B cluster's final views.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A (ps)
     - Revision B (ps)
   * - ``clk`` period in func
     - 925.9
     - 888.9
   * - Setup uncertainty
     - 27.8
     - 27.8
   * - Hold uncertainty
     - 8
     - 8
   * - Cluster ports, delay outside (60%)
     - 555.6
     - 533.4
   * - Navigation link, delay outside (65%)
     - 601.9
     - 577.8
   * - Scan ports of the bank in func (10%)
     - 92.6
     - 88.9

The setup uncertainty stays at 27.8 ps, the specification's least value,
although 3% of the new period would be 26.7 ps. The shift mode (100 MHz) is
the same in both revisions.

``flow/corr_cluster_revb.func.sdc`` and ``flow/spadefish_corr_revb.func.sdc``
read the revision A constraints of their level and then define ``clk`` again
with the new period and set the budgets above again. Every other constraint
(case analysis, derates, the sample clock and its crossing bounds) is
revision A's. Revision B's sign-off configurations,
``signoff/corr_cluster_revb.toml`` and ``signoff/spadefish_corr_revb.toml``,
include the same locked limits as revision A. Their design files
(``designs/*_revb.json``) set the target to 0.8889 ns, and their ``[frozen]``
tables keep the ports, the logic, the clock tree, the pins, the pin order and
the outline of revision A's ``6_final.odb``. Placement is not kept, since a
round moves and resizes cells, and the 4% count below bounds those changes.

Building
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make revb-timing``
     - times revision A's routed levels at 888.9 ps, both corners and modes,
       and writes ``build/revb/timing/``
   * - ``make revb-cluster``
     - copies revision A's ``6_final.odb``, its SPEF and synthesized netlist
       into ``build/revb/corr_cluster``, runs ``eco/corr_cluster_round1.tcl``,
       which applies the committed change list
       ``eco/corr_cluster_round1.changes`` and routes, then fills, repairs
       clock slew, and writes the final database, DEF, netlist, SPEF, GDS,
       views and the count of touched instances
   * - ``make signoff-revb-cluster``
     - the cluster's sign-off in ``build/signoff/corr_cluster_revb``, where
       the bank's ``[[macro]]`` looks for it
   * - ``make revb-top``, ``make signoff-revb-top``
     - the same for the bank, with ``eco/spadefish_corr_round1.tcl`` and the
       revision B cluster's views and GDS
   * - ``make flat-timing-revb``, ``make revb-slvt``
     - flat timing with the revision B constraints, and the SLVT share of
       both revision B levels
   * - ``make revb-lists``
     - runs each round's edit steps (``eco/corr_cluster_round1_edit.tcl``,
       then ``eco/spadefish_corr_round1_edit.tcl`` on the revision B
       cluster's views) on the copies of revision A's layouts, and writes
       the change lists ``eco/corr_cluster_round1.changes`` and
       ``eco/spadefish_corr_round1.changes`` again
       (``make revb-list-cluster`` and ``make revb-list-top`` write one)
   * - ``tests/revb/eco_count_test.sh``
     - shows the count and the list writer failing on doctored layouts, and
       passing on one with a change of each allowed kind

``make signoff`` runs all of these after revision A: the cluster's round
beside the bank's build, the sign-off runs beside revision A's project
checks, and the flat timing last. The copies follow revision A's files by
date, so rebuilding revision A reruns the rounds, and no revision B target
ever remakes revision A.

Revision A at 888.9 ps
----------------------

The cluster of eco-cluster-3 at 888.9 ps, on its own extracted SPEF, as the
round read it: setup -6.6 ps at SS (-58.8 ps in all, 27 endpoints within
10 ps of a miss), hold +9.5 ps at FF.

Rounds
------

A round is kept as a change list, one for each level, which
``make revb-cluster`` and ``make revb-top`` apply to revision A's final
layout before they route it. The list is made only when you ask for it:
``make revb-lists`` runs the round's edit steps,
``eco/corr_cluster_round1_edit.tcl`` and
``eco/spadefish_corr_round1_edit.tcl`` with the shared steps in
``eco/eco_common.tcl``, on a copy of revision A's final database, and
``eco/write_change_list.tcl`` compares the edited layout with that base and
writes ``eco/LEVEL_round1.changes``. You commit the list with the round.
Whenever revision A changes, run ``make revb-lists`` and commit the new
lists, since a round stops on a base its list was not made on.

The edit steps open their copy of revision A's final database, read
revision A's extracted SPEF at each corner, and never extract in the
session, because extraction drops the router's patches from the database.
They then take these steps:

1. Trade hold for setup (``flow/trade.tcl``, also used by revision A's ECO
   stage): on every endpoint within 10 ps of a setup miss at SS, swap the
   data path's cells, from its start on, to SLVT or LVT one at a time, and
   keep a swap only while every endpoint the cell reaches meets hold at FF
   by 5 ps in the cluster and by 3 ps in the bank, as in revision A's ECO
   stage. Registers and clock network cells keep their flavour.
2. In the cluster only, swap RVT cells on the paths that still fail to
   LVT, and then LVT cells to SLVT, while the SLVT share stays at most 28%.
   These swaps do not look at hold. In the bank's first run of its round
   they took setup at SS from -9.9 to +10.7 ps but hold at FF from +4.2 to
   -3.5 ps on the navigation receive paths, which hold repair could not
   mend within the setup left, so the bank's round leaves them out.
3. Remove the fillers and start an incremental global route. The swaps come
   first because that route takes the wires off every net of a cell whose
   master changes.
4. Repair slew and capacitance (``repair_design``).
5. Size up, then buffer, the cells that still fail: in the cluster to the
   10 ps margin, in the bank only where setup misses. Sized to the margin,
   the bank's receive paths lost hold at FF from +1.0 to -2.2 ps in the
   second run of its round.
6. Repair hold at both corners with a 5 ps margin in func. Hold buffers
   are limited to 3% of the instances.
7. Repair hold in shift only on the paths that func does not time.
8. Lock every cell but the new and resized ones, legalize those with a free
   site at each side, unlock, and write the edited database.
9. In the round, once it has applied the list: take the wires off every net of a new, moved or resized cell, and route
   them with the ECO stage's router recovery (``flow/eco_route.tcl``). A
   cell that only changed flavour keeps its wires, and a round that leaves
   every net routed skips the router. The cluster's round routes only
   these nets (``REVB_CLUSTER_ROUTE=incremental``), in a session that
   holds the layout alone (``flow/eco_route_step.tcl``), with the clock
   nets' non-default rules off during the route. Read back from the
   database, the clock wires that the router tapered beside their pins
   are held to the rule's spacing again, and the router tears up clock
   nets to clear 358 such markers (runs/revb-incr-2.rst). The bank's round
   does the same by default (``REVB_TOP_ROUTE=incremental``): in run mend-2
   it routed its 538 changed nets to 0 markers in 2,235 s on 3 threads
   (runs/mend-2.rst). ``REVB_TOP_ROUTE=full`` routes every signal net
   again on its kept global routes, as revision A's ECO stages do.

In the bank only, between steps 3 and 4, the round sizes the buffers of
the inputs that keep less than 10 ps of setup at SS. On the third pass
these are navigation receive paths with SLVT data cells, chains of hold
and window-mend buffers, and a capture clock that revision B may not touch
(runs/revb-2.rst). Each buffer of such a path, from the endpoint back,
tries the drive strengths from BUFx2 to BUFx6f in its own flavour and keeps
the one that gives the most setup at SS while hold at FF keeps 3 ps. The
hold trade (``flow/trade.tcl``) then swaps cells to a slower flavour where
hold at FF fell under 1 ps, and step 6 adds hold buffers where that is not
enough. A BUFx3 in place of an SLVT BUFx2 with a light load gains about
1.3 ps at SS, where taking a whole buffer out gave about 17 ps, so the
sizing may not close the window that the removals closed. In run mend-2
the edit steps resized 429 buffers and read setup +8.6 ps at SS and hold
+3.0 ps at FF on revision A's extraction; after the round's route the
final swaps read setup -1.3 ps at SS at ``u_east.u_rx.flit_data[55]`` and
hold +2.6 ps at FF, a miss that stands in ``signoff/pending``
(runs/mend-2.rst).

Change lists
~~~~~~~~~~~~

A list gives the result of the edit steps as changes to their base, one
record a line. It says what changed, not which step changed it: a cell that
the trade swapped and sizing then resized has one ``size`` record.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``swap``, ``size``
     - instance, old and new master, place and orientation (a ``swap``
       keeps the footprint and changes only the flavour)
   * - ``move``
     - instance, old and new place and orientation
   * - ``add``
     - instance, master, place, orientation, the net on each pin,
       placement status and source (``TIMING`` for the resizer's buffers);
       ``net add`` before it makes its output net, and the
       ``connect`` records after it move the loads it drives
   * - ``connect``
     - instance, pin, old and new net
   * - ``net``
     - ``add``, name and signal type

Places are in database units (nm). The header names the level, the round,
the generator and the run the list came from, and gives the SHA-256 sum of
the canonical dump of the base (every instance with its master, place,
orientation, status and source, every pin connection, port and net,
sorted) and of the edited layout without its fillers. Wires, guides and
fillers are not part of a list, so the edited layout can be the round's
routed or filled database.

Each list holds only the changes that a round may make. A ``swap`` keeps
the cell's name without its flavour, and a ``size`` keeps its function (the
name without flavour and drive strength, where every buffer and delay cell
is one function). An ``add`` is a buffer or delay cell, and each
``connect`` moves a load onto the output of an added buffer that carries
the load's old net, directly or through other added buffers. A ``move``
must be of a placed cell, which the round checks against the base.
``eco/write_change_list.tcl`` writes no list when the edited layout lacks a
cell or net of the base or makes any other change, and the round stops on
such a list before it changes anything.

The round (``eco/corr_cluster_round1.tcl``, ``eco/spadefish_corr_round1.tcl``)
reads its inputs and then checks every record against the base: an
instance that is missing, or has another master, place, orientation or pin
net than the record gives as old, is printed with its line and the round
stops before it changes anything. It then compares the base's sum with the
list's, and stops if they differ. The flavour swaps are applied before the
incremental global route starts and the rest after the fillers are taken
out, in the order new nets, added cells, connections, sizes and places.
The round then compares the sum of its layout with
the list's result sum and checks the placement before routing. If the
result sum differs, ``eco/write_change_list.tcl`` run on the edited
database and the round's names the differences.

The lists of the third pass's rounds were written from their routed
databases, and applied to their bases they give the rounds' layouts before
routing exactly (runs/revb-lists-1.rst).

The finishing of both levels ends, as revision A's does, with the final
swaps at 888.9 ps on the new extraction (``flow/final_swaps.tcl`` with the
revision B constraints), which mend a miss by flavour swaps only and fail
if one remains; at the bank they time the port budgets from the
sign-off's reference register of each corner as well. The bank's round
does so from its start (``add_signoff_references``).

``make`` then fills the layout and writes the final files with revision A's
``flow/finish.tcl``, ``flow/clock_slew.tcl``, ``flow/gds.py`` and
``flow/views.tcl``.

Budget
------

An instance counts once if it was resized, swapped, added or moved, against
revision A's final layout. Fillers and taps are not counted. The round
checks its count after every step and stops above 4%, and on a removed
cell, an added cell that is not a buffer or delay cell, or a cell of
another function. ``scripts/eco_count.tcl`` counts again from the final
database and fails above 4%, on a removed cell, an added flip-flop or
logic cell, a change of function, a moved cell that was not placed, a
changed tap, or a pin whose driver differs from revision A's other than
through added buffers. A later round on the same level is counted against
revision A too, so that all rounds of a level share one 4%.

Results
-------

Third pass
~~~~~~~~~~

On the third pass's revision A layouts (runs/revb-2.rst):

``corr_cluster``, round 1 on the cluster of eco-cluster-6: setup at SS went
from -28.8 to +10.1 ps in the round (4 cells by the trade, 8 by the LVT to
SLVT swaps, 7 resized, 2 hold buffers), and every signal net was routed
again on its kept global routes (7,350 s for the round on 7 threads). 17 of
38,576 instances were touched (0.04%, against 1,543 allowed). After
finishing, the final swaps at 888.9 ps read setup +12.2 ps at SS and hold
+7.2 ps at FF and swapped nothing. ``SIGNOFF PASS corr_cluster_revb: 29
passed``, with the frozen check, at 51.99% utilization; SLVT share 0.89%.

``spadefish_corr``, round 1 on the bank of eco-top-4 with that cluster's
views: with the sign-off's reference registers, setup -11.8 ps at SS
before the round (TNS -360.2 ps) on 59 navigation receive registers and
one other input, whose data paths are SLVT already and whose capture clock
the frozen tree fixes. The round swaps 23 cells to a faster flavour, then
trims one hold or window-mend buffer from each such path where the setup
gained can also pay for the hold it costs (49 buffers removed), which
reads +1.1 ps at SS and +1.3 ps at FF before routing; it then routes every
signal net of the bank again on its kept global routes (10,274 s for the
round on 14 threads, no marker left). 72 of 41,377 instances were touched
(0.17%, against 1,655 allowed). After finishing, the final swaps at
888.9 ps read setup +4.1 ps at SS and hold +1.2 ps at FF and swapped
nothing, and sign-off reads the same: ``SIGNOFF PASS spadefish_corr_revb:
30 passed``, with the frozen check. Flat timing of revision B
meets setup and hold in both modes (func setup +0.7 ps at SS, hold +2.0 ps at FF, crossing hold +10.7 ps at FF; shift setup +599.8 ps, hold +2.0 ps). This is the delivered
revision B bank (revb-top-2's fourth run, runs/revb-2.rst). Its first runs
were timed from the wrong reference register and read -3.9 ps. Its 49
removed buffers are a change that the specification's late change does
not allow, so this bank does not meet it. The round now sizes buffers in
their place (see Rounds).

Second pass
~~~~~~~~~~~

``corr_cluster``, round 1: 27 cells swapped to a faster flavour (0.07% of
38,619 instances, against 1,544 allowed), none moved, resized or added, and
no net routed again. Setup at SS went from -6.6 to +12.8 ps, hold at FF
stayed at +9.5 ps, and the SLVT share went from 326 to 353 of 38,608 cells
(0.91%). Its sign-off run passed with 29 checks, the frozen check among
them (runs/signoff-3.rst).

``spadefish_corr``, round 1, on the bank of eco-top-2 timed with the
revision B cluster's views: before it, setup -9.9 ps at SS (-290.9 ps in
all) and hold +4.2 ps at FF. The trade swapped 119 cells to a faster
flavour (0.30% of 40,263 instances, against 1,610 allowed); no cell was
sized, added or moved, so no net was routed again. The flow's own timing
then gave setup +3.5 ps at SS and hold +1.0 ps at FF, and the SLVT share
went from 823 to 931 of 40,255 cells (2.31%). Sign-off at 888.9 ps gave
setup +3.7 ps at SS and hold +0.4 ps at FF, in both modes, and its
``[frozen]`` check passed: ``SIGNOFF PASS spadefish_corr_revb`` with 30
checks (runs/signoff-4.rst). Flat timing of revision B
(``make flat-timing-revb``) meets setup and hold in both modes and at both
corners, with hold +0.3 ps at FF.

Two earlier runs of the bank's round were stopped before routing and
changed the round (steps 1, 2 and 5 above):

.. list-table::
   :header-rows: 1

   * - Run
     - Steps
     - Setup SS (ps)
     - Hold FF (ps)
   * - 1
     - trade at 5 ps of hold, then plain swaps (53 + 137 cells)
     - +10.7
     - -3.5, not mended by hold repair
   * - 2
     - trade at 1 ps of hold (119 cells), then sizing to 10 ps (8 cells)
     - +10.1
     - -2.2, not mended by hold repair
   * - 3, kept
     - trade at 1 ps of hold (119 cells), sizing only on a miss (none)
     - +3.5
     - +1.0

Open items
----------

- Release 1.0 is declared on the third pass's layouts, and ``signoff run
  --release`` passes at both levels of both revisions (runs/revb-2.rst).
  The design is not signed off by one clean ``make signoff``: its run
  time and the RVT-first closure of revision A stay open
  (``signoff/pending``).
- The bank's round routes every signal net of the bank again, which takes
  2.8 hours on 14 threads and is the largest part of revision B's run
  time. The cluster's round routes only its 23 changed nets, in about
  35 minutes on 3 threads against 2.0 hours on 7 for a full route
  (runs/revb-incr-2.rst).
- Both windows are a few picoseconds wide: the third pass's revision B
  bank has setup +4.1 ps at SS and hold +1.2 ps at FF in sign-off (the
  second pass's had +3.7 and +0.4 ps). On the third pass
  the navigation inputs' capture clock, fixed by revision A's tree and ECO
  stage, leaves revision B no flavour to trade; revision A's ECO stage
  should close these inputs against revision B's budget as well. Without
  the removals that release 1.0's round made, whether sizing and hold
  buffers meet the window is known only once the round has run.
