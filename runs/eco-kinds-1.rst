Run eco-kinds-1: the kinds of change of revision B's rounds, and the bank's constraint check
==========================================================================================

The late change allows a timing ECO round to resize cells, swap their
threshold flavour, add buffers and move placed cells. The bank's revision B
round also removed cells. Its edit steps took one hold or window-mend
buffer out of each navigation input that kept less than the setup margin
(``trim_hold_chains``), so the list written on run t1
(``eco/spadefish_corr_round1.changes``) removes 13 buffers and release 1.0's
bank removed 49. ``scripts/eco_count.tcl`` counted the removals and failed
only above 4% or on an added flip-flop. Separately, the bank's constraint
check (``make sdc-check-top``) skipped check_setup and passed when the
cluster's timing view was missing, which it always is from an empty build.

Everything below ran on cores 12 to 14 in an empty build folder at the
commits of branch flow-fix after ``65ebf6e``.

Fix
---

The kinds are named once, in ``eco/change_list.tcl``. A cell's function is
its name without flavour and drive strength, and every buffer and delay
cell is one function. Three places now hold a round to the four kinds:

- ``check_budget`` in the edit steps and rounds stops on a removed cell, an
  added cell that is not a buffer or delay cell, or a change of function.
- ``eco/write_change_list.tcl`` writes no list from an edited layout that
  lacks a cell or net of its base, and checks the list it wrote before
  keeping it. A round checks the same before it changes anything
  (``check_change_kinds``). A connect record must move a load behind an
  added buffer that carries the load's old net.
- ``scripts/eco_count.tcl`` fails on a removed cell, an added cell other
  than a buffer or delay cell, a change of function, a move of a cell that
  was not placed, a changed tap, and any pin whose driver differs from the
  start layout's other than through added buffers.

In the bank's edit steps, ``size_path_buffers`` replaces the trim. Each
buffer of a navigation path under the setup margin tries BUFx2 to BUFx6f in
its own flavour and keeps the size that gives the most setup at SS while
hold at FF keeps 3 ps. The hold trade and hold repair after it work as
before. OpenSTA on the SLVT Liberty, with BUFx2 stages and 0.3 fF on each
net, gives the scale of the lever:

.. list-table::
   :header-rows: 1

   * - Middle buffer
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - BUFx2
     - 919.3
     - 31.7
   * - BUFx3
     - 920.6
     - 31.1
   * - BUFx4f
     - 920.0
     - 31.4
   * - BUFx6f
     - 920.4
     - 31.3
   * - BUFx4
     - 913.9
     - 35.9

A removed SLVT BUFx2 gave about 17 ps at SS and cost about 9 ps at FF
(runs/revb-2.rst), so sizing buys an order of magnitude less.

``flow/check_constraints.tcl`` now fails at the bank when
``build/corr_cluster/corr_cluster.lib`` is missing. The abstract rule
writes the view as a grouped target beside the LEF, ``sdc-check-top``
depends on it, and in CI the top's check waits for the cluster's placement
result, so that one make builds the cluster's stages.

Results
-------

The constraint check, run as the Makefile runs it, on the bank's netlist
with the view moved away::

   old: note: build/corr_cluster/corr_cluster.lib does not exist, so check_setup was not run on spadefish_corr
   old: spadefish_corr func: constraints and placement checks passed        (exit 0)
   new: FAIL build/corr_cluster/corr_cluster.lib does not exist (make abstract writes it), so check_setup cannot run on spadefish_corr
   new: spadefish_corr func: 1 checks failed                                 (exit 1)

``taskset -c 12-14 make THREADS=3 NUM_THREADS=3 sdc-check-top`` from the
empty build ran synth-top (19 s), the cluster's synthesis (42 s),
floorplan, grid, placement (331 s and 23 s) and abstract (13 s), about
8 minutes in all, and then::

   check: setup checked (10 s)
   spadefish_corr func: constraints and placement checks passed
   spadefish_corr shift: constraints and placement checks passed

With the view missing again, ``make -n sdc-check-top`` runs
``flow/abstract.tcl`` before the check. ``scripts/check_make_targets.sh``
passes (376 targets).

``tests/revb/eco_count_test.sh build/corr_cluster/3_place.odb`` doctors
copies of that placed cluster (29,420 instances) and passed in 97 s. The
count before the fix is the script of ``65ebf6e`` on the same copies:

.. list-table::
   :header-rows: 1

   * - Copy
     - Count before the fix
     - Count after the fix
   * - one buffer removed, its loads joined to its input
     - PASS
     - FAIL, removes place2360 and 33 loads with another driver
   * - an INVx2 in front of a load
     - PASS
     - FAIL, adds a cell that is not a buffer
   * - a DFFHQNx1 in front of a load
     - FAIL
     - FAIL, adds a sequential cell
   * - inputs A and B of a NAND2 swapped
     - PASS
     - FAIL, two pins with another driver
   * - a NAND2x1 made a NOR2x1
     - PASS
     - FAIL, another function
   * - a tap moved by one site
     - PASS
     - FAIL, changes the tap
   * - an SRAM (LOCKED) moved by one site
     - PASS
     - FAIL, moves a cell that was not placed
   * - one swap, one resize, one move, one added BUFx2
     - PASS, 4 touched
     - PASS, 4 touched
   * - 5% and 10 flavour swaps at 4% and 0.01%
     - FAIL
     - FAIL

The same test has the list writer refuse the removal and the inverter
(``error: place2360 (BUFx2_ASAP7_75t_L) is not in the edited layout``) and
write the list of the allowed copy. Applied to the placed cluster in a
scratch session, that list fit the base (6 records), gave the allowed
copy's sum, and named two nets to route. With a removal appended, or one
old place changed, the session stopped before any change and the base's
sum was unchanged.

The kinds check on the committed lists, in ``tclsh``:

- ``eco/spadefish_corr_round1.changes`` fails with 39 faults: 13 removals,
  13 connects onto a net that no added buffer drives, and 13 removed nets.
  The bank's round stops on it until it is written again.
- ``eco/corr_cluster_round1.changes`` passes (12 swaps, 4 resizes, 2 moves,
  2 added buffers). A copy with an INVx2 and a DFFHQNx1 in place of its
  buffers and a NAND2 resized to a NOR2 fails with 5 faults.

``size_path_buffers`` and ``check_budget`` ran in a scratch session on the
placed cluster with the revision B constraints, ideal clocks and placement
parasitics. With endpoints under 150 ps it resized 7 buffers (for example
place1252 from BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L), placement
legalized them, and ``check_budget`` stopped on a buffer then removed by
odb.

Not run
-------

- The bank's and the cluster's edit steps, their lists and their rounds,
  since no revision A layout exists on this machine. Whether sizing and
  hold buffers meet the navigation window at 888.9 ps without the removals
  (``u_east.u_tx.credit_in_reg/D`` read +9.4 ps at SS on run t1's revision
  A, and a period of 888.9 ps takes about 12.9 ps of that) is unknown until
  ``make revb-lists`` runs on the new revision A.
- ``eco_count.tcl`` on routed and filled layouts, and on the bank. It ran
  on placed cluster copies only.
- ``scripts/ci_checks.sh`` as a whole. Only its syntax was checked, and
  the top's wait for the cluster's placement result has not run.
- ``eco/spadefish_corr_round1.changes`` is left as committed, with its
  removals, to be written again on the new revision A.
