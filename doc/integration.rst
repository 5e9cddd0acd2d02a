Spadefish-CORR integration
==========================

The bank is handed over as one hardened block, ``spadefish_corr``, with
eight copies of the hardened ``corr_cluster`` inside. It comes in two
revisions with the same floorplan, pins, clock tree and logic. Revision A
runs at 1.08 GHz (925.9 ps). Revision B runs at 1.125 GHz (888.9 ps) and is
revision A's routed layout after the timing ECO rounds of
*Spadefish-CORR revision B*, which only swap cell flavours, resize cells,
add buffers and move placed cells, and route their nets again. This page
gives what the chip needs beyond the ports in *Spadefish-CORR interface*.

Views
-----

``make views`` writes the hand-off views of both levels and both
revisions, each Liberty corner in a session of its own and from the
functional constraints without driving cells, and copies them into one
folder per level and revision.

.. list-table::
   :header-rows: 1

   * - Revision
     - Folder
   * - A, bank
     - ``build/handoff/reva/spadefish_corr/``
   * - A, cluster
     - ``build/handoff/reva/corr_cluster/``
   * - B, bank
     - ``build/handoff/revb/spadefish_corr/``
   * - B, cluster
     - ``build/handoff/revb/corr_cluster/``

Each folder holds the same set of files, named after the level, with their
SHA-256 sums in ``SHA256SUMS``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - layout, with the clusters' layouts merged into the bank's
   * - ``<level>.lef``
     - abstract: pins, supply pins and one obstruction for each layer used,
       covering the whole outline (from the flow of the third pass; the
       hand-off of the second pass's layouts obstructs the box of the
       level's shapes, a few tenths of a micron inside the outline)
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF
   * - ``<level>.v``
     - routed netlist, with fill and taps left out
   * - ``<level>.spef``
     - parasitics extracted by the flow
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of the functional and the scan shift mode of that revision

The SRAMs have no layout of their own and stay black boxes in both GDS
files. Their timing is the kit's single typical view at every corner.

To use the views, you place the bank's LEF as a hard macro in the chip
floorplan with its pins facing the spine's neighbours as the interface
describes, time the chip with the bank's Liberty of the matching corner,
and merge the bank's GDS at the end. The bank's netlist and SPEF are only
needed for flat timing or for a gate-level simulation of the chip.

Clock
-----

``clk`` enters on the east edge, within the spine's height. Inside the bank
there is no generated clock: in revision B the chip's clock plan drives
``clk`` with a divided output of the application processor's PLL, and the
bank sees it as a plain clock of 888.9 ps at the pin. The bank's registers
see it late: the trunk takes it to the column taps, and the clusters' own
trees and the spine's delay chains add the clusters' insertion delay behind
that.

.. list-table:: Mean register clock arrival behind the ``clk`` pin: bank of run eco-top-4, cluster of run eco-cluster-6 (third pass)
   :header-rows: 1

   * - Corner
     - Bank (ps)
     - Cluster alone (ps)
   * - SS
     - 793.8
     - 306.4
   * - TT
     - 626.9
     - 231.9
   * - FF
     - 529.5
     - 189.3

The ECO rounds of revision B change no clock cell. The revision B levels
of the third pass, whose rounds routed every net again, read 305.8, 231.4
and 188.8 ps (cluster) and 794.8, 627.8 and 530.2 ps (bank). Each timing view states its own beside itself
(``<level>_<corner>.latency``, in ps).

``smp_clk`` enters on the west edge and has its own tree. The two clocks are
asynchronous.

Port timing
-----------

Every port budget counts from the bank's mean register clock, not from the
``clk`` pin. The navigation link's budget is 65% of the period outside the
bank in each direction, which is 601.9 ps in revision A and 577.8 ps in
revision B. The chip's clock tree must therefore deliver the ``clk`` pin
early by the bank's insertion delay above, so that the link router's
registers and the bank's mean register clock line up. The bank's own
navigation port registers sit within 5% of the period of that mean.

The budget's reference is one register at the mean arrival, whose clock
shares no reconvergence credit with the port registers in the timing
views. With 5% derates on about 800 ps of insertion, this costs the link
about 80 ps of its window at SS and about 50 ps at FF. The bank's ECO
stage closes it by a threshold-voltage trade on the receive paths, SLVT
hold chains and flavour swaps on the receive registers' clock cells, which
leave a few picoseconds at each corner. In sign-off, the third pass's
revision A has setup +1.1 ps at SS and hold +3.3 ps at FF
(runs/pass-3.rst) and its revision B +4.1 ps and +1.2 ps
(runs/revb-2.rst), and the second pass's had +3.2 ps and +3.6 ps in
revision A and +3.7 ps and +0.4 ps in revision B (runs/signoff-4.rst). The
chip must therefore hold the link's own 65% and give the bank no less.

Flat timing of the whole bank (``make flat-timing``) reads the same
constraints with the same reference: the register outside the clusters
whose clock arrival lies nearest the mean of the bank's own registers, as
the bank's sign-off takes it with the clusters read as hardened blocks.
Left to the mean of every register of the flat netlist, the clusters' own
registers included, the reference moved to an earlier register inside a
cluster, and flat timing judged every port path against another budget
than the bank's sign-off did: on the bank of eco-top-2 it missed hold at FF
by 3.8 ps on 40 port paths, and met it by 3.5 ps with the bank's reference
(runs/signoff-4.rst).

The sample inputs (``smp_data``) have 7.2 ns of the 16 ns ``smp_clk``
period outside the bank. The reset inputs are asynchronous and each is
synchronized inside. The scan ports have 10% of the period outside in the
functional mode, where they are idle, and 40% in the shift mode.

Supplies
--------

VDD and VSS come in on the bank's M7 straps, 0.544 um wide at a 10.8 um
pitch, which run north to south over the whole die. The drop analysis takes
the chip's mesh as crossing them on rows 21.6 um apart, each net's rows half
a pitch from the other's, with a feed point at every crossing
(``signoff/spadefish_corr.power.toml``, written by
``scripts/power_sources.tcl``). The chip's own mesh must be at least that
dense. Both revisions have the same grid.

Scan and test
-------------

``scan_in`` and ``scan_out`` are 38 wide. Bits 4c to 4c+3 are the four
chains of cluster c, bits 32 to 36 the spine's ``clk`` chains and bit 37 the
spine's ``smp_clk`` chain. Every chain shifts on the rising edge with
``scan_en`` at 1, and ``test_mode`` at 1 bypasses the reset synchronizers.
The chains invert, because the kit's scan flip-flop has only QN. Revision B
keeps the chains and their order.
