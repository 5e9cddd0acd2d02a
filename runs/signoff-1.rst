First full sign-off of both levels
==================================

Each level had one whole ``signoff run`` in both modes, with ``--record``
and a folder of its own (``build/signoff/corr_cluster`` and
``build/signoff/spadefish_corr``), on the layouts of runs route-cluster-1
and route-top-1. The project's own checks ran on the same final databases
and netlists. Neither level is signed off.

corr_cluster
------------

``SIGNOFF OPEN corr_cluster (not signed off): 23 passed; open: routing,
slack, clocks, electrical`` (2,315 s). A first run of the same layout, before
the cluster cases waited for the band select, also failed gatesim in two
runs; see runs/route-cluster-1.rst and the bench README.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack
     - +7.4 ps
   * - Hold slack
     - -30.3 ps (shift, SS); -29.2 ps at FF in func
   * - Utilization
     - 48.24%
   * - Power
     - 28.24 mW, of which 16.0 mW in the SRAMs
   * - Static drop
     - 0.33% (2.3 mV), budget 1.0%
   * - Clock latency, skew, slew
     - 306 ps, 163 ps, 118 ps
   * - Gate-level runs
     - 24 of 24 (12 runs, synthesized and final netlists)
   * - Coverage, mutants
     - pass, pass

Open: hold (17 endpoints at FF, 37 in shift), slew after routing (57 pins at
SS), clock slew on one gated leaf and one port register's skew, and 8 M4
markers where stacked SRAMs abut. Each is in ``signoff/pending`` with its
cause.

spadefish_corr
--------------

``SIGNOFF FAIL spadefish_corr (not signed off): 23 passed; failed: mutants;
open: macros, slack, clocks, electrical, levels`` (4,096 s). A first run was
stopped by the machine's memory limit while flat timing ran beside it; this
second run followed with the ``smp_rst_n`` crossing of shift mode listed.

Passed: lock, size, structure, design, crossings, grid, equivalence,
placement, coverage, parasitics, corners, bench (``FIGURE slot_rate_msps``
65.17, goal 62.5), exceptions, constraints, SDC, RTL proof, power, gatesim
(16 of 16), routing (no opens, shorts or markers), the drop (1.57%, 11.0 mV,
against 2.0%, fed at the chip's feed points), LVS and DRC (459 of 2,291
windows drawn).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack
     - -597.7 ps (shift, from ``scan_en``); func setup met
   * - Hold slack
     - -19.0 ps at SS, -14.1 ps at FF
   * - Power
     - 232.8 mW, the clusters' own runs included
   * - Clock latency, skew, slew
     - 748 ps, 115 ps, 53 ps
   * - Cell area
     - 6,004.2 um2 (spine only)

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - mutants
     - 25 of 30 caught over all modules, against 26; survivors in
       ``corr_lane_carrier.v``, ``corr_swap_unit.v``, ``corr_loop_filter.v``
       and ``corr_dump_unit.v`` need better top-bench tests
   * - electrical
     - 8 pins over the slew limit at SS (391 ps); 35 ports meet logic with no
       buffer between
   * - slack
     - shift setup -597.7 ps at SS from ``scan_en``, which reaches its SE
       pins through a chain of about 100 buffers; hold -19.0 ps at SS, -14.1
       ps at FF
   * - clocks
     - 8 of 146 port registers more than 46.3 ps from the mean
   * - macros
     - the bank was built on the placed cluster's abstract, which differs
       from the final LEF on 12 layers
   * - levels
     - the cluster's run says OPEN

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-slvt``
     - pass: 0.84% cluster, 1.16% bank
   * - ``make check-floorplan-final``
     - cluster fails utilization (48.24% against 52% +- 1), passes aspect
       (1.600), pins, macros, halos, channels and scan; bank passes all
       (channels 8.208 um, rows, pin sides, 38 chains)
   * - ``make scan-sim-final``
     - pass: 4 cluster chains, 38 bank chains on the final netlists
   * - ``make flat-timing``
     - missed, see below

``make clock-report`` times each level's tree on its final SPEF at every
corner (func shown; shift gives the same)::

   corr_cluster  clk  slow  registers 6220: min 281.1, mean 327.7, max 459.3, skew 178.2 ps
                      fast  registers 6220: min 163.0, mean 192.3, max 300.4, skew 137.4 ps
                      worst slew 318.1 ps at an SRAM clock gate's CLK, 121.8 ps at a sink
   spadefish_corr clk slow  registers 8303: min 721.6, mean 795.6, max 846.1, skew 124.5 ps
                      fast  registers 8303: min 479.5, mean 525.1, max 560.1, skew 80.6 ps
                  smp_clk slow registers 392: mean 208.6, skew 36.6 ps
                      worst slew 108.7 ps at the trunk's second buffer, 58.0 ps at a sink

The cluster's worst clock slew sits on the wires that hang the SRAM clock
gates on the register tree (up to 40 um); the SDC sets no clock slew limit,
so only the 60 ps limit at the sinks at TT is judged.

Flat timing read both final netlists, the bank's SPEF and the cluster's SPEF
on each of the eight copies (about 25 minutes a session)::

   flat func slow: setup wns 9.6 tns 0.0 violations 0, crossing setup wns 105.7 tns 0.0
     violations 0, hold wns -26.2 tns -6345.8 violations 859, crossing hold wns -26.2
     tns -6016.2 violations 822 (ps): missed
   flat func fast: setup wns 156.3 tns 0.0 violations 0, crossing setup wns 412.5 tns 0.0
     violations 0, hold wns -29.2 tns -3983.1 violations 709, crossing hold wns -12.1
     tns -1697.2 violations 505 (ps): missed
   flat shift slow: setup wns -559.6 tns -173572.0 violations 904, crossing setup wns
     -237.0 tns -13548.4 violations 178, hold wns -44.7 tns -6509.4 violations 864,
     crossing hold wns -26.2 tns -6016.2 violations 822 (ps): missed
   flat shift fast: setup wns 704.1 tns 0.0 violations 0, crossing setup wns 2031.2 tns
     0.0 violations 0, hold wns -29.2 tns -4084.6 violations 709, crossing hold wns
     -12.1 tns -1716.9 violations 512 (ps): missed

The boundary hold misses agree with the bank's own run on the cluster's
views (-19.0 ps at SS there, from the same dump outputs), and the flat run
adds 7 ps, close to the 4 to 6 ps that flat timing is known to add inside a
block. Setup across the boundaries holds with 105.7 ps at SS.

Next
----

- Run the ECO stage to the end on both levels, on 8 threads, with the
  routing stage's SPEF: hold at FF and in shift, and slew.
- Rebuild the bank on the cluster's final views, with a fanout tree for
  ``scan_en`` and buffers on every port.
- Shrink the cluster's outline to the measured growth (22.9% from
  synthesis), leave a row between stacked SRAMs, and fix the gated leaf
  buffer's placement at the clock tree stage.
