Top bench on the restart marker at the end of the sample reset
==============================================================

Commit ``65ebf6e`` sends the restart marker when the synchronized sample reset
rises, gives each record the restart count of the epoch in which its last
visit started, and returns bits [63:60] of part 8 as zero in dump word 7. Its
parent ``6dcc487`` holds the RTL before these changes. On ``65ebf6e`` nine of
the ten runs of ``spadefish_corr_tb`` failed, with lines such as::

   ERROR at 555744.9 ns (cycle 600156): no calibration record
   ERROR at 3009.0 ns (cycle 3249): a reset came before the calibration record

Cause
-----

The bench went on with its script as soon as it had released the resets.
The marker now reaches the clusters about 35 ``clk`` cycles after
``smp_rst_n`` rises, so the start command of each calibration slot reached
its cluster first, and the marker stopped the slot. The bench also computed the restart count after
both resets from the fall of the sample reset, took the count at power-up
as unknown, and accepted the old or the new count for a record dumped before
a marker and sent after it.

Fix
---

After each sample reset the bench waits 16 ``clk`` cycles from the second
rising ``smp_clk`` edge after ``smp_rst_n`` rises, where the synchronized
reset rises, before the script goes on. A copy of the bench that printed the
clusters' registered marker saw it in ``u_cluster0`` 6 cycles and in
``u_cluster7`` 9 cycles after that edge, in every reset of the ``resets``,
``reset`` (seed 1), ``corners`` and ``crossing`` runs. The count after both
resets now comes from the two releases: 1 when the synchronized sample
reset rises after the core reset has ended at the crossing. Every record must
carry the count of its own epoch. The existing cases are unchanged, byte for
byte.

Two runs were added. ``resets`` applies these resets and checks restart
count 1 in a record of every cluster after each:

- at power-up, ``rst_n`` released after 16 cycles and ``smp_rst_n`` 200
  cycles later,
- both asserted at one ``clk`` edge in mid-traffic, ``rst_n`` released after
  16 to 19 cycles and ``smp_rst_n`` 54 to 900 cycles later, at four phases
  of ``smp_clk``, while records are on the link and receive packets in
  flight,
- both released in the same ``clk`` cycle after 16 ``clk`` and 4 ``smp_clk``
  cycles.

After the power-up case a sample reset alone of 40 ``smp_clk`` cycles comes
while all 16 lanes run visits of 256 samples at L = 1,024. At least 60 of
the 256 slots must send their record, with the old count, and none may send
one more than 600 cycles after the marker. ``reserved`` writes part 8 with
bits [63:60] set, ``0xB0400D57DD92D2BE`` in cluster 0, and requires
``0x00400D57DD92D2BE`` in word 7.

Results
-------

The faulty RTL was taken with ``git show 6dcc487:rtl/FILE`` into
``build/faulty-rtl/``. Two more copies of ``65ebf6e`` each take one file from
``6dcc487``: ``corr_smp_crossing.v``, or ``corr_lane.v``.

.. code-block:: sh

   RTL_DIR=build/faulty-rtl BUILD_DIR=build/tb/faulty tb/run_bench.sh top "+test=resets"
   RTL_DIR=build/faulty-rtl BUILD_DIR=build/tb/faulty tb/run_bench.sh top "+test=reserved"

::

   test=resets                  BENCH FAIL     0.4 s
   ERROR at 997.8 ns (cycle 1077): cluster 0 slot 1: restart count 0, expected 1
   test=reserved                BENCH FAIL     0.1 s
     word 7  got b0400d57dd92d2be  expected 00400d57dd92d2be   <-- differs

On ``65ebf6e`` the long sample reset printed
``slots 40 to 71 of every cluster that ended with outcome 0: 94``. With
``corr_smp_crossing.v`` of ``6dcc487`` alone, ``resets`` failed and
``reserved`` passed. With ``corr_lane.v`` alone, ``reserved`` failed and
``resets`` passed.

Each case of ``resets``, from copies of the bench that stop at 100,000
errors instead of 16, which are not committed:

.. list-table::
   :header-rows: 1

   * - Case
     - ``6dcc487``
     - ``corr_smp_crossing.v`` of ``6dcc487``
     - ``65ebf6e``
   * - power-up, ``smp_rst_n`` 200 cycles after ``rst_n``
     - count 0
     - count 0
     - count 1
   * - sample reset alone of 40 ``smp_clk`` cycles, records (at least 60)
     - 24
     - 24
     - 94
   * - together, 16 and 54 cycles, asserted 15.3 ns after an ``smp_clk`` edge
     - count 0
     - count 0
     - count 1
   * - together, 17 and 150 cycles, 14.4 ns
     - count 0
     - count 0
     - count 1
   * - together, 18 and 420 cycles, 7.7 ns
     - count 1
     - count 1
     - count 1
   * - together, 19 and 900 cycles, 0.6 ns
     - count 1
     - count 1
     - count 1
   * - released in the same cycle at the minimum lengths
     - count 0
     - count 0
     - count 1

Run times from ``tb/run_bench.sh top`` on cores 12 to 14 (seconds):

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Old bench, ``6dcc487``
     - Old bench, ``65ebf6e``
     - New bench, ``65ebf6e``
   * - ``workload``
     - 62,863
     - 3.6 pass
     - 30.4 fail
     - 4.0 pass
   * - ``reset`` seeds 1 to 4
     - 18,634, 21,746, 21,746, 21,743
     - 1.0, 1.2, 1.3, 1.1 pass
     - 1.1, 1.2, 1.0, 1.0 fail
     - 1.1, 1.3, 1.2, 1.3 pass
   * - ``link``
     - 32,065
     - 1.9 pass
     - 28.5 fail
     - 1.9 pass
   * - ``race`` seeds 1 and 2
     - 29,619, 29,619
     - 1.8, 1.7 pass
     - 28.8, 25.2 fail
     - 1.8, 1.7 pass
   * - ``corners``
     - 26,469 (26,426 before)
     - 1.4 pass
     - 1.3 fail
     - 1.6 pass
   * - ``crossing +clk_ns=6``
     - 4,297
     - 0.3 pass
     - 0.2 pass
     - 0.3 pass
   * - ``resets``
     - 15,292
     -
     -
     - 1.0 pass
   * - ``reserved``
     - 1,141
     -
     -
     - 0.1 pass
   * - all
     - 285,224 (268,748 before)
     - 15.5
     - 118.9
     - 17.5

The twelve runs add 16,476 cycles (6.1%) and about 2 s. In
``signoff run signoff/spadefish_corr.toml --only design,bench`` every run
passed, with 15.4 s of simulation for the twelve, and coverage over them
is 1,173 of 1,177 lines and 583 of 589 branches. On ``6dcc487`` every run of
the new bench fails, because the count after the power-up resets is 0.

Not checked
-----------

- ``smp_rst_n`` released 10 to 53 cycles after ``rst_n``. With ``rst_n`` at
  16 to 19 cycles the sample reset would then be shorter than its minimum
  of 4 ``smp_clk`` cycles, and the bench refuses such a reset.
- Releases within a few cycles of the boundary where the count may be 0 or
  1. The bench would accept either there, and no run comes near it.
- The 16-cycle wait for the marker rests on the latency seen above. The
  interface specification does not say how soon after ``smp_rst_n`` rises a
  start command is safe from the marker.
- The mutant check of the top level and the gate-level runs were not run
  on the new bench, nor the top bench at other ``LANES``.
