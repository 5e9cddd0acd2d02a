Spadefish-CORR specification
============================

Spadefish-CORR is the correlator and discriminator bank of a multi-band
survey GNSS receiver. It tracks 1,024 channel slots. For every slot it wipes
the carrier off one band of 2-bit I/Q samples, correlates the result with a
prompt replica and with a narrow and a wide early-late pair, dumps the five
complex sums every integration, and closes the carrier and code loops in
hardware. The host configures slots over the navigation link and receives
every dump on the same link.

The bank is built in ASAP7. Revision A closes at 1.08 GHz. Revision B reaches
1.125 GHz by timing ECO rounds on the routed revision A database, with RTL,
floorplan, pins, macros and clock tree frozen.

Ports, word formats, the context map, the lane and engine arithmetic and the
ordering rules are given in *Spadefish-CORR interface*. This specification
does not repeat them. Where that document is the authority, the section title
is given in italics.

Levels and modules
------------------

The bank has two levels. The cluster is hardened once and placed eight
times. The spine is flat logic in the top level.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - Macros
   * - ``corr_cluster``
     - ``u_cluster0`` to ``u_cluster7``
     - 25,000 each
     - 2 ``fakeram_256x64``, 9 ``fakeram7_128x64``
   * - ``spadefish_corr``
     - one, holding the spine and the eight clusters
     - 15,000 of its own
     - none of its own

.. list-table:: Main units
   :header-rows: 1

   * - Unit
     - Where
     - Module
   * - Sample buffer, context store, swap unit, write unit, dump unit
     - each cluster
     - inside ``corr_cluster``
   * - Lane (``LANES`` copies)
     - each cluster
     - ``corr_lane`` and its own ``corr_lane_*`` sub-modules
   * - Sample capture, packers and crossing
     - west end of the spine
     - inside ``spadefish_corr``
   * - Column stages of the sample broadcast, slot write bus and dump chain
     - each column of the spine
     - inside ``spadefish_corr``
   * - Navigation link, parser, write arbiter, transmit path
     - east end of the spine
     - inside ``spadefish_corr``
   * - Update engine
     - east end of the spine
     - ``corr_update_engine`` with its divider

SRAMs, clock gates and synchronizers are used only through wrappers.

Each level has its own sign-off configuration (``signoff/corr_cluster.toml``
and ``signoff/spadefish_corr.toml``) that includes the locked limits file of
the same name. Revision B adds one configuration per level beside them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Use
   * - ``clk``
     - 925.9 ps (888.9 ps in revision B)
     - 10 ns
     - every register of the clusters and of the spine, except the sample
       capture
   * - ``smp_clk``
     - 16 ns, asynchronous to ``clk``
     - 10 ns
     - sample capture and packers

Two modes are signed off. In func, ``scan_en`` and ``test_mode`` are held at 0.
In shift, ``test_mode`` is held at 1, ``scan_en`` is a timed input under the
shift budget, and both clocks run at 100 MHz. Setup and hold are timed at SS
(0.63 V, 100 C) with 5% OCV, hold again at FF. Setup uncertainty is 3% of the
period, 27.8 ps in revision A. Revision B keeps 27.8 ps, above 3% of its
period (26.7 ps), because its sign-off holds the same limits as revision A.
Hold uncertainty is 8 ps. Power and static IR drop are taken at TT.

Data flow
---------

Samples enter at the west edge. Each band's packer collects 16 samples into
a 64-bit word, and all three bands complete a word on the same sample, every
256 ns. One toggle tells the core domain that a word set is ready. The core
sends the three words east on the sample broadcast, and each cluster keeps
the words of its own band in its sample buffer.

Configuration enters at the east edge on the navigation receive link. The
parser turns each packet into slot writes, which the write arbiter merges
with the update engine's records into one slot write bus running west. The
bank therefore has a single write order.

A lane dumps a slot at the end of its integration. The record leaves its
cluster on the dump chain, which runs east and merges the clusters column by
column. At the east end every record goes to the update engine and to the
transmit path. The engine computes new rates and loop state and sends them
back as an update record. The transmit path sends the record to the host, or
drops it and counts it when its buffer is full, so that withheld transmit
credits never stop the tracking loops.

Cluster
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Sample buffer
     - 2 ``fakeram_256x64``, even and odd words, 512 words of one band
   * - Context store
     - 9 ``fakeram7_128x64``, one 576-bit context per slot, each macro
       written on its own
   * - Swap unit
     - a shadow register (576 bits) per lane, one write-back register (parts
       0 to 5 and a skip mask) and the scheduler
   * - Lanes
     - ``LANES`` copies, each advancing one slot by four samples a cycle
   * - Write unit
     - configuration writes, commands, band select, update records, and per
       slot the active flag and the update state in flip-flops
   * - Dump unit
     - one ten-word record, sent under the spine's credits

Every cluster input is registered near its pin, and every output comes from
a register. ``corr_cluster`` has no identity pins, so the spine writes the
cluster number into each dump header.

Sample buffer
~~~~~~~~~~~~~

The buffer holds 512 words, or 8,192 samples of one band, which is 131 us at
62.5 MS/s. Word *n* after a restart is written at address *n* mod 512, even
words in one macro and odd words in the other. A write comes every 256 ns
(276.5 ``clk`` cycles at 1.08 GHz), and each lane reads one word every four
cycles while it runs. Each lane has its own read port into the buffer's
arbiter, and read data come two cycles after the grant. A lane requests each
word at least four cycles before it needs it, so a lost arbitration costs no
issue cycle.

The cluster counts the words of its band since the last restart. That count
times 16 is the write point W, the index of the first sample not yet in the
buffer.

Context store
~~~~~~~~~~~~~

Each slot's context is 576 bits in nine 64-bit parts at the slot's address,
with the field map in *Context of a slot*. The macros have no bit mask, so
every writer writes whole parts. A swap read reads all nine macros at one
address. The writers are listed below.

.. list-table::
   :header-rows: 1

   * - Writer
     - Parts
     - Macros used in one cycle
   * - Configuration write (slot write bus)
     - any one of 0 to 8
     - one
   * - Update record (slot write bus)
     - 6, then 7 in the next cycle
     - one in each cycle
   * - Write-back of a visit
     - 0 to 5, less the parts in its skip mask
     - up to six
   * - Swap read
     - reads 0 to 8
     - all nine

The macros are single-port. In each cycle the slot write bus has the first
claim on the macro it writes. The write-back register writes all its parts in
one cycle, when none of its macros is taken by the bus. A swap read is issued
only in a cycle when all nine macros are free.

Lanes and visits
~~~~~~~~~~~~~~~~

A lane works on one slot for a visit of V = min(1024, L − n) samples (4 if
n is not below L), which is at most 256 cycles. The lane arithmetic, the
visit length and the dump are given in *Lane arithmetic* and *Visits and
dumps*. A visit ends early at the slot's integration boundary, so the next
visit starts at any sample of a word. Each lane therefore holds a two-word
window of its band and an alignment shifter that picks four samples at any
offset.

The lane pipeline takes the four samples, forms four carrier phases from one
phase and rate, looks up cosine and sine, wipes the carrier off, forms the
five code replicas from the code generator's chip window and the pair
spacings, and adds into the five accumulators. The code NCO phase, its carry,
the chip window shift and the generator step form a single-cycle recurrence,
as do the carrier phase and the accumulators. The pipeline is about five
stages deep.

A switch between visits costs the pipeline drain, one cycle to hand the
result to the swap unit, one to start from the shadow, and the prefetch of
the first two words. The switch budget is 12 cycles.

Swap unit
~~~~~~~~~

The swap unit reads the next slot's context into a lane's shadow while the
lane runs, starts the lane from the shadow when it goes idle, and writes the
finished context back. A lane starts a visit of a slot only when all of the
following hold:

- the slot is active and its update state is idle,
- no other lane, shadow or the write-back register holds the slot,
- every sample of the visit is in the buffer, that is s + V ≤ W, where s is
  the slot's next sample index.

A slot that meets the first two conditions and is not held back (see below)
is eligible to be read. Eligible slots are taken round robin in slot order,
starting after the slot last read. The shadow of the lowest-numbered lane without one is filled
first.

The swap unit learns whether a slot's samples are in by reading its context.
It reads the next eligible slot into a free shadow, sizes the visit and keeps
the shadow only if s + V ≤ W. Otherwise it empties the shadow and holds the
slot back until the write point crosses the next multiple of 8 words
(2.05 us, 2,212 cycles), when every held-back slot is tried again. A
configuration write or command to a held-back slot releases it at once, and
the restart marker releases them all. When every slot is waiting for its
samples, the retries cost 128 reads per 2,212 cycles, or 0.06 reads a cycle
(about 1.5 mW per cluster).

When it loads a shadow, the swap unit compares s with W. If the slot is more
than 7,168 samples behind (W − s > 7,168), it sets the overrun flag in the
context given to the lane, because the writer may reach the visit's samples
before the lane reads them. The threshold is the buffer's 8,192 samples less
one full visit of 1,024. The flag stays set in part A until the dump, whose
header reports it.

Write unit and update state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write unit takes one slot write bus word a cycle. It writes configuration
parts to the store at once, applies commands and band select, and applies or
drops update records. It compares the slot of every configuration write with
the slot of each lane (running, draining or holding its result), of each
shadow (read in flight or full) and of the write-back register.

Each slot has an active flag and a two-bit update state (idle, pending,
discard) in flip-flops. Their rules are in *Update state and order*. The
slot-context pipeline model fixed the following points, which the RTL must
follow exactly.

.. list-table:: Write and swap rules
   :header-rows: 1

   * - Case
     - Rule
   * - Configuration write to a running lane's slot
     - The store is written at once. The lane issues no four-sample cycle
       after the current one, and its write-back skips the parts written.
       The write lands between two visits at the sample where the lane
       stopped.
   * - Configuration write to a slot that a lane holds, up to the handover
       of its result
     - The lane keeps a written flag. If the visit ended in a dump, the
       handover sets the state to discard instead of pending, because the
       write lands after the dump's last sample. This includes a write that
       arrives while the lane drains or holds its result.
   * - Handover
     - One lane a cycle hands its result to the write-back register, and only
       when the register is empty.
   * - Configuration write to the lane's slot in the handover cycle
     - The handover goes ahead. The written part joins the write-back's skip
       mask, and the write is taken after the handover, so a dump's state
       becomes discard.
   * - Configuration write, command or restart marker to the shadow's slot in
       the cycle the lane starts from it
     - The lane starts, and its visit ends before its first cycle with the
       written part in its skip mask. The context stays as loaded apart from
       the write.
   * - Configuration write during a swap read's two cycles of latency
     - The written part replaces the part in the arriving read data.
   * - Stop command, or the restart marker, to a slot in a shadow
     - The shadow is emptied. The slot is read again after it is started.
   * - Swap read
     - Not issued in a cycle in which the slot write bus carries any word
       for the cluster, commands included, or the sample broadcast carries
       the restart marker.
   * - Update record
     - Part 6 is written if the state is pending, and dropped if it is
       discard. The state returns to idle with part 7, the record's last word.

A slot that is pending or discard is never scheduled, so an update always
lands in the store and takes effect at the sample of its dump, and at most
one update per slot is in flight. The restart marker stops every slot but
does not change any update state, so updates in flight still land.

Dump unit
~~~~~~~~~

A lane hands its dump record to the dump unit when the integration ends. The
record is the ten words of *Dump record*, header first, so the engine can
start on the accumulators while the rest follows. The dump unit holds one
record and sends it one word for each credit. It holds 4 credits after
reset, which covers the round trip to the column's merge node. A lane whose
record finds the dump unit busy holds its result until the record before it
has gone. A record takes at least ten cycles to send, and a cluster's lanes
finish visits about every 268 / LANES cycles, so this rarely costs a cycle.
Each lane takes the cluster's restart count when its visit starts, and the
record's header carries that count, so a record that waits across a restart
marker keeps the count of its samples.

Spine
-----

The west end holds the sample capture, the packers and the crossing into
``clk``. Each column holds a register stage of the sample broadcast and of
the slot write bus, and the merge node of the dump chain. The east end holds
the navigation link, the parser, the write arbiter, the update engine, the
transmit path and the core reset synchronizer. Column 0 is the westmost.
Cluster 2k is the upper cluster of column k and cluster 2k+1 the lower one.

Sample capture and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``smp_data`` is registered on ``smp_clk``. Each band's packer fills a word
over 16 cycles, and the three finished words are held in a register set that
does not change for the next 256 ns. At the same edge a toggle changes. The
toggle passes a two-stage synchronizer into ``clk``, and the core's edge
detector then takes the three words as qualified data. From the toggle to the
capture takes at most five ``clk`` cycles (4.6 ns), and the words stay stable
for 256 ns, which leaves about 251 ns of margin. The words' paths into the
core are held by a maximum delay of 0.8 ns, below the 1.85 ns that the
synchronizer takes.

The sample reset level is synchronized into ``clk`` by two registers. When
the synchronized level rises at the end of the reset, the core sends the
restart marker described in *Sample broadcast*.

Sample broadcast
~~~~~~~~~~~~~~~~

The core sends a word set on three consecutive cycles, band 0 first, on a
bus that runs east with one register stage per column. Each cluster writes
the words of the band chosen by its last band select.

Navigation link
~~~~~~~~~~~~~~~

The link's flits, credits and start are given in *Navigation link*. Every
link port goes straight to or from a register placed within about 20 um of
its pin. The bank's receive buffer holds 16 flits. The link model fixed the
following points.

.. list-table:: Link rules
   :header-rows: 1

   * - Case
     - Rule
   * - Link comes up (``nav_link_up`` and ``nav_peer_up`` both high)
     - The bank grants one receive credit for each free entry of its
       receive buffer, one pulse a cycle. This is 16 only when the buffer is
       empty.
   * - Link drops, receive side
     - Both credit counts go to zero. Packets in the buffer whose last flit
       has arrived are kept and applied. The flits of a packet whose last
       flit has not arrived are discarded, and the parser returns to
       expecting a header if it was inside that packet.
   * - Link drops, transmit side
     - The rest of a record already begun is dropped and counted. Whole
       records in the transmit buffer are kept.
   * - ``nav_peer_up`` falls
     - The router must hold it low for at least 8 ``clk`` cycles, so that
       every flit and credit pulse that the bank sent before it saw the fall
       reaches the router while its end is still down. The bank registers
       the pin and stops its outputs in the next cycle, and the rest of the
       8 cycles is for the wire and the router's own registers. A shorter
       drop lets a flit or credit sent before it be counted after it.
       ``nav_link_up`` is low for the whole of a core reset, which is at
       least 16 cycles.
   * - Records on the wire when ``nav_peer_up`` falls
     - Records whose last flit has left the bank are lost without being
       counted. The router sees its own drop.

Packet parser
~~~~~~~~~~~~~

The parser takes one flit a cycle from the receive buffer and returns its
credit as the flit leaves. For a slot configuration packet it sends the stop
command (if the header asks for it), then one configuration write per part
in ascending order, then the start command if the packet had exactly the
flits that its mask names. Packet formats are in *Receive packets*.

Write arbiter and slot write bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter gives updates priority over configuration words, and never splits
the two words of an update record. The bus runs west with one register stage
per column, a valid for each cluster and the other fields common. The parser
waits while an update is being sent.

Dump chain
~~~~~~~~~~

Each column's merge node takes records from the chain upstream and from its
two clusters, whole records at a time and round robin, and writes the
cluster number into header bits [39:37] of its own clusters' records. Each
input holds at least four words, which covers the credit round trip, so a
record is never throttled by the credits. The east end feeds the update
engine and the transmit path together and never stalls.

The chain carries one word a cycle. Each lane dumps one ten-word record per
integration of L samples, so the load at the east end is 320 · LANES / L
words a cycle. For 1 ms integrations (62,500 samples) this is 0.015. At the
bench's shortest integration (L = 1,024) it is 0.94 at three lanes and 1.25
at four, where the chain limits the slot rate to 108 MS/s.

Update engine
~~~~~~~~~~~~~

The engine takes every record, forms the discriminators and runs both loop
filters as given in *Update engine*, and sends one update record (parts 6
and 7 of the dump's slot) to the write arbiter. It takes records back to
back, one every ten cycles, and queues a few results while the arbiter is
busy. Its own latency is at most 20 cycles from the header's arrival to its
update request.

Transmit path
~~~~~~~~~~~~~

The transmit path keeps a buffer of two whole records (20 words). A record
that finds it full is dropped, and the drop count goes up by one, saturating
at 255. Each record sent carries the count in its header. The count is
reduced by the amount carried when that record's last flit leaves, so drops
reported in a record that is cut by a link drop are reported again by the
next one. Records of one slot leave in the order of their dumps, because a
slot dumps again only after its update has returned and the buffer is first
in, first out.

Update latency
~~~~~~~~~~~~~~

The update must be written into the context store at most 48 cycles after
the first word of its dump leaves the cluster, when nothing contends. The
farthest cluster is in column 0.

.. list-table::
   :header-rows: 1

   * - Step, from the first dump word leaving the cluster
     - Cycles
   * - Header and four accumulator words reach the engine from column 0
     - 10
   * - Code and carrier discriminators
     - 10
   * - Carrier and code loop filters
     - 8
   * - Write arbiter
     - 1
   * - Update record on the slot write bus, parts 6 and 7
     - 2
   * - Slot write bus to column 0
     - 5
   * - Cluster write unit to the context store
     - 3
   * - Total
     - 39

The budget leaves 9 cycles of margin against the 48-cycle limit.

Throughput
----------

Each lane advances one slot by four samples a cycle, so a cluster of
``LANES`` lanes gives each of its 128 slots, at clock f,

   rate = 4 · LANES · f / 128 · 256 / (256 + s)

where s is the switch cost in cycles per visit of 256 cycles. The
requirement is 62.5 MS/s per slot.

.. list-table:: Slot rate in MS/s at s = 0 and at the 12-cycle switch budget
   :header-rows: 1

   * - LANES
     - 1.08 GHz, s = 0
     - 1.08 GHz, s = 12
     - 1.125 GHz, s = 12
     - Spare at 1.08 GHz, s = 12
   * - 2
     - 67.5
     - 64.5
     - 67.2
     - 3%
   * - 3
     - 101.3
     - 96.7
     - 100.7
     - 35%
   * - 4
     - 135.0
     - 129.0
     - 134.3
     - 52%

At two lanes the rate holds 62.5 MS/s only while s is at most 20 cycles.
A 1 ms integration (62,500 samples) has 61 full visits and one of 36
samples, which adds one switch per integration and changes the rate by less
than 0.1%.

``LANES`` is set at the first synthesis to the value that brings the cluster
nearest 25,000 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cluster cells at ``LANES`` = 2, 3 and 4
     - 28,970, 38,663 and 46,846 (synthesis of the RTL of 11:10, SS)
   * - ``LANES`` chosen
     - 2
   * - Cluster cells at ``LANES`` = 2, committed RTL
     - 29,809, of which 6,220 flip-flops and 57 clock gates
   * - Sustained rate at ``LANES`` = 2
     - 65.17 MS/s (top bench ``workload``)

The workload run of the top testbench measures the sustained rate with every
slot started behind the buffer's write point, and prints it as
``FIGURE slot_rate_msps``. Its locked goal is 62.5.

Floorplan
---------

Cluster outline
~~~~~~~~~~~~~~~

The cluster outline is sized from its cell area, growth, hold buffers and
macros at 52% utilization, counting cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um²)
   * - Cells, 25,000 at 0.15 um² each
     - 3,750
   * - Growth from scan, repair and the clock tree, 30%
     - 1,125
   * - Hold buffers on the SRAM inputs, about 4,000
     - 235
   * - 9 ``fakeram7_128x64`` (16.72 × 21.60 um)
     - 3,250
   * - 2 ``fakeram_256x64`` (16.72 × 42.00 um)
     - 1,404
   * - Total
     - 9,764
   * - Core at 52%
     - 18,777

A 1.6:1 rectangle of that area is 173.3 by 108.3 um. The outline is 174 by
109 um (18,966 um², 51.5% utilization). It is set again from the first
synthesis and the growth measured at placement.

The pins are on the south long edge, signals on M5 and supplies on M6. The
cluster has 224 signal pins. At four M5 tracks (0.192 um) apart they take
43 um of the 174 um edge. The cluster is routed on M1 to M6.

Every macro keeps its pins on a vertical edge (orientation N, FN, S or FS),
because its pins and supply stripes are on M4, which runs horizontally. A
macro's pins are on its west edge in orientation N.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
   * - Eight context macros
     - two columns of four on the west side, 86.4 um tall, against the north
       edge, the western column FN (pins east) and the eastern one N (pins
       west), with the swap unit in the channel between them
   * - Ninth context macro and the two sample macros
     - one column on the east edge, pins facing west toward the lanes'
       alignment shifters, 105.6 um tall
   * - Lanes
     - the middle
   * - Port registers, write unit, dump unit
     - along the south edge, in the 22.6 um below the west columns

Each macro pin edge keeps a channel of at least 8 um for pin escape and hold
buffers. The east column leaves only 3.4 um of the core height, so its halo
on the north and south faces must be 1.7 um or less, and no cluster pin is
placed below it.

Die
~~~

The die holds two rows of four clusters about a horizontal spine 32 um high.
The upper row is placed as drawn, pins facing south. The lower row is mirrored
about the x axis, pins facing north. The channels between clusters and to the
die edge are 8 um (at most 12 um) and hold no logic.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - Column pitch
     - 174 + 8
     - 182 um
   * - Column k starts at
     - x = 8 + 182k
     - 8, 190, 372, 554 um
   * - Die width
     - 8 + 4 · 182
     - 736 um
   * - Die height
     - 8 + 109 + 32 + 109 + 8
     - 266 um
   * - Spine
     - y from 117 to 149
     - 32 um

The sample port is on the west edge and the navigation link, ``clk`` and
``rst_n`` on the east edge, all within the spine's height. The east edge
carries 138 pins in 32 um, on M4 and M6. The scan and test ports are on the
west edge above and below the sample port. The top is routed to M7.

Clocking
--------

The top clock tree runs from the ``clk`` pin on the east edge to the middle
of the spine, then both ways along it, with a tap at each column. The trunk
is built by script from BUFx16f buffers at most 180 um apart on the spine's
centre line: a root beside the pin, three stages to the middle of the taps,
two stages to each half's branch point and one to each tap. All four taps
are the same number of stages and the same wire length from the pin. Each
tap stands above its column's cluster clock pins and drives the two of them
and that column's spine root.

Each column's spine registers and clock gates hang on a tree of their own
below the column root, which the tree builder makes from BUFx12 buffers. A
chain of BUFx4 buffers between the tap and the root delays the column's
registers to the clusters' own: the column's ungated registers should see
the clock at the tap's arrival plus the cluster's mean register arrival,
which the cluster's timing view states beside itself (a ``.latency`` file
a corner). The script sets the chain's length at SS, one to five buffers,
and reports what is left over. Every clock gate in the spine takes the
strongest LVT ICG, because the smallest took 180 ps to drive its gated
tree. The gated branches lag the free ones by about 100 ps at SS; hold
repair takes up the difference, since moving the gates up the column tree
loaded its upper nets and made hold worse. ``smp_clk`` gets its own tree
from its pin.

.. list-table:: Top clock tree at SS after the tree, before repair (placement parasitics, cluster views from global routes)
   :header-rows: 1

   * - Point
     - Arrival (ps)
   * - Cluster clock pins
     - 570 to 573
   * - Cluster registers (pin plus the cluster's mean)
     - 881
   * - Spine registers
     - 919 mean, 768 to 978

The navigation port registers stay on the balanced tree. An early branch
beside the ``clk`` pin, as first planned, was built and measured: the
trunk alone takes about 570 ps at SS to the taps, so the port registers
would have led the spine's registers by about 850 ps, leaving the transmit
path from the spine to the port registers under 80 ps of the 925.9 ps
period. The link's budget therefore holds against the bank's mean register
clock, as the specification's limit states, and the chip's clock tree must
deliver the bank's ``clk`` pin early by the bank's insertion delay, which
the integration notes give.

The cluster ports are budgeted 60% of the period outside the cluster and 40%
inside (555 and 370 ps in revision A, 533 and 356 ps in revision B), and
confirmed by flat timing. Inside the cluster the SRAM clock pins are taken off
the macro tree and hung on the register tree.

Clock gating uses the ASAP7 ICG cells with SE driven by ``scan_en``. Each
SRAM's clock is gated on access in its wrapper, because the macro's Liberty
charges 1.345 pJ a clock edge whether or not the macro is accessed.

Resets
------

Every register resets synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset, and only registers that need it are reset. ``rst_n``
passes a two-stage synchronizer at the east end of the spine and then travels
west through one register stage per column to each cluster's reset register.
``smp_rst_n`` passes a two-stage ``smp_clk`` synchronizer at the west end, and
its level reaches the core through two ``clk`` registers. What each reset
alone does, what both together do and each minimum length are given in
*Clocks and resets*.

No port accepts a transfer while the logic behind it is in reset. With
``test_mode`` at 1 the reset synchronizers are bypassed.

Scan
----

Every flip-flop is a scan flip-flop. The cluster has four chains of about
equal length. The top brings each cluster chain to its own port pair and adds
six spine chains, five for ``clk`` of about the cluster chains' length and one
for the ``smp_clk`` domain alone. At LANES = 2 the cluster has about 6,100
flip-flops, or about 1,530 a chain, and the spine about 8,300 ``clk``
flip-flops, or about 1,660 in each of five chains. The port numbering is in *Top-level ports*.

No chain changes clock, and no chain ends on the first stage of a
synchronizer. Chain lengths come from the first scan insertion. A shift of the
longest chain takes its length times 10 ns.

Power and IR drop
-----------------

The cluster grid uses the M1 rails with M5 and M6 straps and reaches the
SRAMs' M4 supply pins through M5. Its supply pins are on M6. The top grid adds
M7 straps joined to the clusters' M6 straps and to the spine's grid.

The estimate was made at TT and 1.08 GHz with ``LANES`` = 3, before the
choice of 2, and is an upper bound for two lanes. Each macro access
costs a clock pulse of two edges.

.. list-table:: Power of one cluster
   :header-rows: 1

   * - Part
     - Derivation
     - mW
   * - Macro power as stated
     - 9 · 1.0 + 2 · 1.8
     - 12.6
   * - SRAM clocks, gated
     - about 0.9 accesses a cycle (0.75 buffer reads, 15 context accesses
       per visit per lane) · 2 · 1.345 pJ · 1.08 GHz
     - 2.7
   * - Logic, registers and clock tree
     - estimate
     - 11.7
   * - Total
     -
     - 27

The workload keeps every slot behind the write point, so it has no retry
reads (see `Swap unit`_). With free-running SRAM clocks the second row would
be 32 mW and the cluster about 56 mW. The bank is about 220 mW (eight clusters and the spine), or
1.1 W/mm² over the 0.196 mm² die. All of these are estimates until sign-off
measures power on the workload run.

The static IR drop limit of 3% per rail is shared as 1.0% in the cluster and
2.0% at the top, because the drops of the two levels add. At the TT supply of
0.7 V these are 7 mV and 14 mV.

Verification
------------

The specification, *Spadefish-CORR interface* and a reference model in Python
come before the RTL. The Murphi models are checked before the slot write and
link RTL is written.

.. list-table::
   :header-rows: 1

   * - Means
     - What it covers
   * - Reference model
     - Every output word of the bank from its inputs: samples, packets,
       credits and resets. It implements the lane and engine arithmetic,
       visits, dumps and the ordering rules.
   * - Top testbench, ``tb/spadefish_corr_tb.sv``
     - Every output against the reference model, with runs selected by
       ``+test=``. The ``workload`` run keeps all 1,024 slots busy, prints
       ``FIGURE slot_rate_msps`` and gives the activity for power. Other runs
       cover the write and update races, link start and drop, withheld
       transmit credits, each reset alone in mid-traffic and at its minimum
       length, and the model checkers' counterexamples.
   * - Cluster testbench
     - The cluster alone, for quick mutant and coverage runs.
   * - Murphi models (``make model``)
     - The link protocol and the cluster's slot-context pipeline, described
       under `Model checking`_.
   * - Project scripts
     - Scan shift through every chain, a four-state reset run, flat timing,
       the update latency, the SLVT share, utilization, aspect, channels and
       pin sides.
   * - Sign-off
     - Benches on RTL and netlists, coverage, mutants, equivalence,
       crossings, timing in both modes, layout, power, IR drop, DRC and LVS.

The RTL is frozen as it stands since commit ``25daf2d``, from which both
routed layouts were built. A later RTL change needs a reason from a report,
a review or a failing test, and is recorded in runs/ with that reason.

Model checking
--------------

Two Murphi models are checked with rumur by ``make model``, which runs outside
CI. Both use the smallest size at which requests collide. ``make -C models
faults`` turns each design rule below off in turn and checks that the model
then finds its counterexample. State counts and run times are recorded in
*Murphi models*, section *Results*.

The link model covers the router and, in the bank, the receive buffer and
parser, the write arbiter, one slot of one cluster, the east end of the dump
chain with the engine, and the transmit path. It has a 2-flit receive buffer,
a 2-flit router buffer, a one-record transmit buffer, two-flit records and two
items in flight each way. A message that a state does not expect is an error.
It checks that no flit is taken without a credit, that credits never exceed
the buffer, that packets and records keep their boundaries across link drops,
that a start is sent only after an exact packet, that every dropped record is
reported or on its way, that a slot has at most one update in flight, and
that without resets the update path always empties (also with transmit
credits withheld for good) and the link returns to rest.

The slot-context pipeline model is cycle by cycle, with two slots, two lanes,
one write-back register and one data part each for the lane-written parts
(0 to 5) and the update parts (6 and 7). Part 8 behaves as parts 6 and 7 for every writer except the
engine and is left out. It checks that a slot has at most one copy outside the
store, that a running lane holds an active slot in write order, that the store
and the copies hold the write order, that an update never overwrites a
configuration written after its dump, that a slot has at most one update in
flight, and that the pipeline empties within 10 cycles once writes stop.

.. list-table:: Design rules that the models showed are needed
   :header-rows: 1

   * - Rule
     - Counterexample without it
   * - Discard at handover after a write (`Write unit and update state`_)
     - A write arrives while the lane drains a visit that ended in a dump.
       The handover sets pending and the update overwrites the write.
   * - Write in the start cycle ends the visit at once
     - The lane starts from the shadow in the cycle of the write and runs on
       the old part.
   * - Write in the handover cycle joins the skip mask
     - The write-back register takes the skip mask without the new part and
       overwrites the write.
   * - Stop empties the shadow
     - A stopped slot is started from its shadow and runs.
   * - No swap read in a command cycle
     - A read issued with a stop of the same slot fills a shadow that the
       stop did not see.
   * - Write during a swap read goes into the read data
     - The shadow gets the value from before the write.
   * - Free entries only at link up (`Navigation link`_)
     - A complete packet kept across a drop still holds an entry, and a grant
       of 16 overflows the buffer.
   * - Minimum low time of the up signals
     - A flit sent before a short reset or drop is taken after it without a
       credit.
   * - Partial packet discarded at a drop
     - After the link returns, the parser takes the router's next header as
       part of the old packet.
   * - Record cut at a drop
     - The record's tail is sent after the link returns, and the router sees
       a tail without its header.
   * - Drop count reduced when the record leaves (`Transmit path`_)
     - A count carried by a record that is then cut is lost.
   * - Drop instead of waiting when the transmit buffer is full
     - With transmit credits withheld, the dump chain stops and updates never
       return.

The models leave out the following, which the testbenches cover.

- The link model has one slot, no band select packets, no dump chain merge
  and no saturation of the drop count.
- The slot model takes the samples' readiness as a free input, ends at most
  one visit a cycle except at the restart marker, and leaves out the read
  whose shadow is emptied because the samples are not in, the overrun flag,
  band select and a core reset.
