Timing ECO of the cluster, completed
====================================

Run eco-cluster-3 is the ECO stage (``flow/eco.tcl``) on the cluster of
route-cluster-2, on 8 threads, with the router's extracted parasitics. It
follows the three stopped attempts of eco-cluster-2.

Fourth attempt: the router stopped again
----------------------------------------

The fourth attempt kept each new cell one site away from its neighbours
before legalization, and repaired no shift hold (shift hold was met). It
took the same steps as the third: 1 slew buffer, 40 hold buffers on 28
endpoints, and the wires off 1,848 nets (the changed cells' and those of
every cell within 1 um). The router went from 3,041 markers to 432 and
stopped in its third pass on the same pin as before::

   [ERROR DRT-1231] Pin u_store.gen_part\[3\].u_sram.rdata\[24\]_reg/SE does not have access point

So neither the shift buffer nor the new cells' neighbourhood caused it. The
pin's net (``scan_en_tree_0_12``, 25 pins) was routed and untouched by the
ECO. The detailed router gives access points only to the pins of the nets
that it routes, and its later passes rip up a wider area, where this net's
wires stood in the way; it then had no access point for the pin. The stage
now takes the wires off the nets of the pins listed in
``ECO_REROUTE_PINS`` (this pin, for the cluster), and if the router stops on
another such pin it takes that net's wires off too and routes again, up to
three times (``flow/eco_route.tcl``).

Fifth attempt: routed
---------------------

::

   before eco fast: setup wns 176.3 tns 0.0, hold wns -15.7 tns -44.3 ps
   setup trade: 0 cells to a faster flavour on 0 endpoints under 2.5 ps
   after functional repair slow: setup wns 25.5 tns 0.0, hold wns 20.9 tns 0.0 ps
   after functional repair fast: setup wns 176.3 tns 0.0, hold wns 10.0 tns 0.0 ps
   shift hold met, no shift repair
   eco net of u_store.gen_part[3].u_sram.rdata[24]_reg/SE routed again: scan_en_tree_0_12
   eco nets to route again: 1848
   [INFO DRT-0199]   Number of violations = 3056.
   [INFO DRT-0199]   Number of violations = 435.
   [INFO DRT-0199]   Number of violations = 408.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 2584 s

The router ran to 0 markers in 2,584 s, while the bank's first ECO ran
beside it on the other cores.

Clock slew after the ECO
------------------------

The first sign-off run of this layout (stopped once it had reported) passed
slack and electrical, and failed the clocks check on slew at TT: 4 of 6,220
clock pins at 60.62 ps against 60, behind the SRAM read clock leaf
``clkbuf_3_0_0_u_store.gen_part[4].u_sram.read_clk``. Signoff-2, before the
ECO, had 59.9 ps. The leaf's net was among the neighbours' nets that the
ECO routed again, and its new route is slightly longer. A new session after
the finishing stage (``flow/clock_slew.tcl``) reads the final layout with
its extracted parasitics at TT and swaps the driver of every clock pin over
58 ps to SLVT, which needs no new wires::

   clock slew at TT: worst 60.6 ps, 7 clock pins over 58.0 ps
   clock driver clkbuf_3_0_0_u_store.gen_part[4].u_sram.read_clk to BUFx12_ASAP7_75t_SL
   clock slew at TT: worst 59.4 ps, 4 clock pins over 58.0 ps

The leaf's wire is most of its slew, so the swap took it only to 59.4 ps;
the 2 ps margin of the step is not met. The clock nets of neighbouring cells
should be left routed by the ECO stage, which has not been tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-cluster-2 (no ECO)
     - eco-cluster-3
   * - Setup at SS, flow extraction (ps)
     - +25.5
     - see signoff-3
   * - Hold at FF, flow extraction (ps)
     - -15.7 (5 endpoints)
     - +10.0 before routing
   * - Router markers
     - 0
     - 0
   * - Clock slew at TT (ps)
     - 59.9 (signoff-2)
     - 59.4
   * - Mean register clock arrival, SS / TT / FF (ps)
     - 318.5 / 240.6 / 196.2
     - 318.8 / 241.0 / 196.6
