Timing ECO of the bank
======================

Run eco-top-1 is the ECO stage (``flow/eco.tcl``) on the bank of
route-top-2, with the final views of the cluster of eco-cluster-3 and the
routing stage's extracted parasitics, on 8 threads.

Navigation receive paths
------------------------

route-top-2 missed setup at SS by up to 56.9 ps on the 68 navigation
receive endpoints (``nav_rx_data`` and the other link inputs into
``u_east.u_rx``), each behind eight RVT hold buffers, while hold at FF had
9 to 23 ps to spare. The window is narrow because the budget's reference
register gets no reconvergence credit (runs/route-top-2.rst). Moving the
port registers' clock does not open it much: the clock tree's delay scales
by about 1.5 from FF to SS and the buffers' by about 1.9, so a port clock
20 ps earlier is worth about 10 ps.

Flavours differ more in their delay than in their spread across corners.
From the Liberty tables at a small load, a BUFx2 takes 31.6 ps at SS and
16.7 ps at FF in RVT, 24.8 and 14.1 in LVT, and 20.8 and 12.5 in SLVT. The
SDFHx1 register's setup time at SS is 25.1 ps in LVT and 20.9 ps in SLVT,
and its hold time at FF differs by 0.6 ps. A new step (``flow/trade.tcl``)
swaps the capture register and then the path's cells, from the endpoint
back, to SLVT (or LVT, where SLVT costs too much hold), one at a time, and
keeps a swap only while every endpoint that the cell reaches still meets
hold at FF by 1 ps. It pays about 2.5 ps of setup for each ps of hold.
Swaps keep the footprint and need no new wires.

Development runs on the routed bank, stopped before routing, with the
routing stage's parasitics:

.. list-table::
   :header-rows: 1

   * - Variant
     - Swaps
     - Setup SS (ps)
     - Hold FF (ps)
   * - no trade: ``repair_timing`` alone (427 resized, 281 of them by flavour)
     - 
     - +5.1 after setup repair
     - -2.8 after hold repair
   * - trade to 2.5 ps setup, 1 ps hold, registers kept
     - 284
     - +1.1
     - -2.6 (9 endpoints)
   * - trade with registers, SLVT or LVT
     - 331
     - +2.6
     - +1.0

A register that changes flavour moves the clock arrivals a little, and with
them the register at the mean arrival that the port budgets count from.
OpenSTA cannot move a budget's reference pin, so after such a trade the
stage does not read the shift constraints in the same session and leaves
shift hold to the sign-off's shift mode. The trade kept hold at FF on every
scan path from a swapped register, with the test controls released.

The run
-------
Three router runs were started on the routed bank with the trade above and
the ECO's hold repair (26 buffers) and slew repair (1 buffer):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed again
     - Router
   * - 1, on the cluster's views from before its ECO, stopped by hand when
       the final views came
     - 507, plus every net of a swapped cell, which the incremental global
       route took the wires off
     - ``DRT-1231`` on ``u_column3.u_merge.u_upper.entry[3][29]_reg/SE`` in
       the first pass; the stage took that net's wires off and started
       again
   * - 2, on the final cluster views, with that pin listed
     - 508, plus the swapped cells' nets
     - 2,085 markers after the first pass (34 min), 1,284 after the second
       (29 min), then ``DRT-1231`` on a third scan enable pin,
       ``u_column2.u_merge.g_upstream.u_up.entry[3][34]_reg/SE``; stopped
       by hand once the stage had begun its second router run
   * - 3, with the trade before the incremental global route and every
       scan enable net routed again
     - 1,005
     - 5,486 markers after the first pass (31 min), 1,633 after the second
       (29 min), then ``DRT-1231`` on ``u_east.u_rx.entry[0][29]_reg/D``, a
       data pin whose net (``u_east.u_rx.flit_data[29]``) the ECO had not
       touched; the stage began its second router run and was stopped, as
       it could not end within the session

The router stopped three times on a scan enable pin of an untouched net,
each time in a pass that rips up a wider area. The third run therefore
routed all 512 nets into scan enable pins again, and kept the swapped
cells' wires by swapping before the incremental global route. It then
stopped on a plain data pin instead. The flavours' layouts differ only in
their implant layers (the LEF pins of SDFHx1, BUFx2 and the others are the
same in RVT, LVT and SLVT), so the swaps are not the cause. In the bank,
any untouched net that a later pass rips up can lack an access point, and
naming nets in advance does not close that. Each router run of the bank's
ECO takes over an hour before it reaches the pass where this shows.

What this leaves: the bank has no layout after its ECO stage, so no
sign-off run of this session covers it, and its revision B round, which
starts from that layout, was not run. The next step is to route the ECO
with every signal wire taken off and the global routes kept, which is one
full detailed route of the bank (6,087 s in route-top-2) in which every
pin gets its access point, or to take the wires off every net within a
wider reach of the changed cells.
