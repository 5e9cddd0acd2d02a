Timing ECO of the bank, routed in full
======================================

Run eco-top-2 is the ECO stage (``flow/eco.tcl``) on the bank of
route-top-2, with the final views of the cluster of eco-cluster-3 and the
routing stage's extracted parasitics, on 12 pinned threads (cores 0 to 11).
It follows eco-top-1, whose router stopped with ``DRT-1231`` in each of
three runs.

What changed from eco-top-1
---------------------------

- **Every routed net is routed again on its kept global routes**
  (``ECO_REROUTE_ALL=1`` for the bank in ``flow/back.mk``). In eco-top-1
  the router stopped on a pin of an untouched net in each run: two scan
  enable pins, and then a plain data pin once all 512 scan-enable nets had
  been added. Taking the wires off every net makes the router give every
  pin its access points, at the price of one full detailed route.
- **Two delay buffers in front of the core reset synchronizer's first
  stage** (``ECO_SHIFT_HOLD_PINS``, ``u_east.u_core_reset.u_sync.stage1_reg/D``).
  Flat timing on the final cluster and route-top-2's bank missed shift hold
  there by 3.3 ps at SS and 7.5 ps at FF from ``rst_n``. Flat timing then
  took the port budgets' reference from the mean of every register of the
  chip, which lies earlier than the bank's own mean, so only flat timing saw
  this path short. Flat timing has since been given the bank's reference
  (runs/signoff-4.rst); whether this path would meet hold there without
  the buffers was not timed. They stay, as they cost little: the pin takes
  no functional hold check (``rst_n`` has a false hold path in func), and
  its functional bound had 637.3 ps to spare after the buffers.

The run
-------

::

   before eco slow: setup wns -56.9 tns -2817.3, hold wns 25.1 tns 0.0 ps
   before eco fast: setup wns 115.4 tns 0.0, hold wns -10.0 tns -29.6 ps
   setup trade: 331 cells to a faster flavour on 68 endpoints under 2.5 ps
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   after functional repair slow: setup wns 2.5 tns 0.0, hold wns 26.0 tns 0.0 ps
   after functional repair fast: setup wns 131.6 tns 0.0, hold wns 1.0 tns 0.0 ps
   eco shift hold: 2 buffers before u_east.u_core_reset.u_sync.stage1_reg/D, functional setup slack there 637.3 ps
   eco nets to route again: 40112
   eco repair: 147 s
   eco: 5073 s

The trade swapped 331 cells here against 337 in eco-top-1; the trade code
had changed since (its walk of register-launched paths, commit ``7183181``
and later).

.. list-table:: Detailed route, 12 threads
   :header-rows: 1

   * - Pass
     - Markers after it
     - Wall time
   * - 0
     - 10,875
     - 20 min 34 s
   * - 1
     - 1,051
     - 28 min 6 s
   * - 2
     - 543
     - 18 min 55 s
   * - 3
     - 4
     - 10 min 35 s
   * - 4 (guide tiles)
     - 0
     - 37 s

The router finished with no marker and no ``DRT-1231``, in 5,073 s for the
whole stage, against 6,087 s for route-top-2's detailed route on 8 threads.
Peak memory was 14.1 GB.

Finishing and clock slew
------------------------

The routes of the clock nets were redrawn too, and one clock pin then rose
over the clock slew step's aim at TT::

   finish: 48 s
   clock slew at TT: worst 61.5 ps, 1 clock pins over 58.0 ps
   clock driver clkbuf_3_6__f__25919_ to BUFx12_ASAP7_75t_SL
   clock slew at TT: worst 59.9 ps, 1 clock pins over 58.0 ps

The worst clock pin is 59.9 ps in the flow's own extraction, against the
specification's 60 ps: within it, short of the step's 2 ps aim, and the
step has no larger lever than the flavour swap without new wires. The
sign-off figures of this layout are in runs/signoff-4.rst.
