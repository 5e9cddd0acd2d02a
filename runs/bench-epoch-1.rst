Restart count and reserved bits in the cluster bench
====================================================

The cluster bench has two new runs, ``epoch`` and ``reserved``, for two faults
of the RTL at commit 6dcc487 that commit 65ebf6e mends. In the first, a record
whose last visit ended before a restart marker, but which reached the dump
unit after it, carried the new restart count. The dump unit formed the header
at the handover from the cluster's current count. In the second, dump word 7
returned bits [63:60] of part 8 as written, because the lane loaded part 8
whole.

The bench missed both. Its restart count check accepted the count of the
epoch or the next one for any record of an ended epoch, and the model returned
part 8 whole in word 7. No run wrote the reserved bits. The check now requires
the count of the epoch whose samples the record holds, and the model clears
bits [63:60] of word 7. The old check still passes the new ``epoch`` run on the
faulty RTL, so the sweep alone would not have caught the fault::

   slots 61 to 110: the first record came from slot 77
   BENCH PASS

The sign-off allows 12 runs, and the cluster bench had 12. Seeds 1 and 2 of
``basic`` now run in turn in one run, and the drain sweep runs after the
handover sweeps in the ``handover`` run. Both sweeps place a write between a
visit's last four-sample cycle and the lane's handover of its result. Each
case set of a run starts from a reset with the bench cleared, so the cases
and checks are those of the separate runs. Run alone with ``+seed=N``, the
four case sets check 95, 67, 161 and 512 records, as they do in the merged
runs.

Runs
----

Each bench was built with ``tb/run_bench.sh``. The faulty RTL is
``git show 6dcc487:rtl/FILE`` for every file, in ``build/faulty-rtl``::

   RTL_DIR=build/faulty-rtl BUILD_DIR=build/tb/faulty tb/run_bench.sh cluster
   RTL_DIR=build/faulty-rtl BUILD_DIR=build/tb/faulty-lanes4 tb/run_bench.sh cluster-lanes4 +test=epoch +test=reserved

On the faulty RTL at ``LANES`` = 2, the ``epoch`` run fails on two of the
three records held behind the credits, and on the sweep from k = 77 to 82::

   ERROR at 2829.4 ns (cycle 3055): slot 113: restart count 1, expected 0
   ERROR at 2844.2 ns (cycle 3071): slot 114: restart count 1, expected 0
   ERROR at 34913.4 ns (cycle 37703): slot 77: restart count 15, expected 14
   ERROR at 37057.1 ns (cycle 40018): slot 82: restart count 4, expected 3
   slots 61 to 110: the first record came from slot 77
   BENCH FAIL

The ``reserved`` run fails on the first record of every slot::

   ERROR at 1841.4 ns (cycle 1988): record from slot 0 matches no expected record
     word 7  got b0400d57dd92d2be  expected 00400d57dd92d2be   <-- differs

On the mended RTL both pass, with the first record of the sweep again from
slot 77 and 31 records in the ``reserved`` run.

.. list-table::
   :header-rows: 1

   * - Run
     - ``LANES``
     - RTL of 6dcc487
     - RTL of 65ebf6e
   * - ``epoch``
     - 2
     - FAIL: 2 of 3 held records, k = 77 to 82
     - PASS, 0.4 s
   * - ``epoch``
     - 3
     - FAIL: 3 of 4 held records, k = 77 to 82
     - PASS, 0.5 s
   * - ``epoch``
     - 4
     - FAIL: 4 of 5 held records, k = 77 to 82
     - PASS, 0.4 s
   * - ``reserved``
     - 2, 3, 4
     - FAIL: word 7 of every record
     - PASS, 0.1 s
   * - other 10 runs
     - 2
     - PASS
     - PASS

All 12 runs on the mended RTL took 7.3 s at ``LANES`` = 2, 8.2 s at 3 and
7.1 s at 4, of which ``swap`` took 4.0 to 4.7 s. The sign-off, pinned to
three cores, gave::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 72 s
   figures: bench_cycles=48611

It counted 7.1 s of simulation for the 12 runs. ``bench_cycles`` comes from
the first run, which now holds both seeds of ``basic``, so it rose from
25,284. Over the 12 runs, coverage is 100% of 573 lines and of 258 branches,
and the mutant check caught 30 of 30 mutants and 20 of 20 in control logic.

The new checks were each run once on a bad case set made by a script outside
the project: the order check started at k = 77, one late trial with its
marker moved to 10 cycles, a timed marker queued behind 20 word sets, and 260
markers. Each run failed with its own error::

   ERROR at 49779.4 ns (cycle 53757): every slot from 77 to 110 sent a record, so the sweep did not reach a visit stopped early
   ERROR at 49705.4 ns (cycle 53677): slot 90 sent no record, though slot 77, stopped earlier in its visit, sent one
   ERROR at 6558.4 ns (cycle 7082): timed restart marker went out 37 cycles late
   ERROR at 732.0 ns (cycle 790): more restarts than the bench's table of epochs holds

Not checked
-----------

The top bench still accepts the old or the new count for a record of an
ended epoch, and its model of the restart marker is not changed here. The
bank case of the fault, with 16 slots per cluster and sample resets in
mid-traffic, was not run. The gate-level runs of the bench were not made.
The cluster bench cannot show when the restart marker is sent after a sample
reset, because the core's sample crossing sends it outside ``corr_cluster``.
