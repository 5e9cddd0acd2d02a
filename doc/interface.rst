Spadefish-CORR interface
========================

Spadefish-CORR is the correlator and discriminator bank of a multi-band GNSS
receiver. It holds 1,024 channel slots in eight correlator clusters
(``u_cluster0`` to ``u_cluster7``) and a spine. This document gives what you
see at the ports of ``spadefish_corr`` and of ``corr_cluster``, the formats of
every word that crosses them, the context of a slot, the arithmetic of the
lanes and of the update engine, and the outcome wherever two requests meet on
one slot. It is written so that you can verify the bank from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 1.08 GHz (925.9 ps). Every register of the clusters and
       of the spine except the sample capture runs on it.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin. It is synchronized
       in the spine by two registers and then reaches every core register as
       a synchronous reset.
   * - ``smp_clk``
     - Sample clock, 62.5 MHz (16 ns), asynchronous to ``clk``.
   * - ``smp_rst_n``
     - Sample reset, active low, asynchronous at the pin, synchronized by two
       ``smp_clk`` registers.

Every register resets synchronously, so a clock must run while its reset is
held.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles
     - two synchronizer stages, one register stage per spine column on the
       way west (four), the cluster's reset register, and the pipelines of
       the lanes, the update engine and the navigation link
   * - ``smp_rst_n``
     - 4 ``smp_clk`` cycles
     - two synchronizer stages and the packers. The core samples the
       synchronized sample reset level through two ``clk`` registers, and 4
       ``smp_clk`` cycles are about 69 ``clk`` cycles.

A core reset alone
   Clears the clusters (every active flag, update state, lane, queue and
   word count), the update engine, the write arbiter, the dump chain and the
   navigation link, which drops ``nav_link_up``. The sample domain keeps
   running. During the reset the core's edge detector follows the
   synchronized toggle, so no word is taken from a half-finished transfer,
   and the first word set taken after the reset is the first one whose
   toggle changes after it ends. The sample index restarts at zero with that
   word set. Every slot is stopped and must be started again. Each
   cluster's band select keeps its value through a core reset, so the words
   taken right after the reset go to the right buffers before the link is up
   again. After power-up the band select is undefined until it is written.

A sample reset alone
   Clears the capture registers and the packers, and discards the samples
   of the word being packed. When the core sees the synchronized sample reset
   rise at the end of the reset, it sends one restart marker on the sample
   broadcast (``sb_band`` = 3). Until the marker the slots run on the samples
   already in the buffer, and integrations that end meanwhile are dumped. At
   the marker each cluster stops every slot, sets its word count to zero and
   adds one to its restart count. The header of every record integrated after
   the marker carries the new count, and records integrated before it carry
   the old count, even when they leave after the marker. A record takes the
   count when the visit that ends its integration starts. Sample index
   0 is the value on ``smp_data`` at the third rising edge of ``smp_clk``
   after ``smp_rst_n`` rises, so the first word packed after the reset holds
   sample indices 0 to 15. Updates in flight still land. The host must start
   the slots again.

Both resets together
   Act as a core reset followed by a sample reset. The core sends the
   restart marker when it sees the synchronized sample reset rise while it
   is out of reset itself. When both resets start together and last their
   minimum lengths, the core leaves reset before the end of the sample reset
   reaches it, so the marker is sent and the restart count becomes 1. When
   the end of the sample reset reaches the core during the core reset, no
   marker is sent and the count stays 0. Either way every slot is stopped
   and sample index 0 is as for a sample reset alone. If a word set completes
   before the core reset ends, sample index 0 is set as for a core reset
   alone.

No port accepts a transfer while the logic behind it is in reset.
``nav_rx_credit`` stays low, ``nav_link_up`` is low and ``nav_tx_credit`` is
ignored during a core reset. ``smp_data`` is ignored during a sample reset.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - core clock and reset
   * - ``smp_clk``, ``smp_rst_n``
     - in
     - 1, 1
     -
     - sample clock and reset
   * - ``smp_data``
     - in
     - 12
     - ``smp_clk``
     - one sample of each band, band *b* on bits 4b+3 to 4b
   * - ``nav_rx_valid``, ``nav_rx_last``, ``nav_rx_data``
     - in
     - 1, 1, 64
     - ``clk``
     - receive flit, last flit of a packet
   * - ``nav_rx_credit``
     - out
     - 1
     - ``clk``
     - one pulse returns one receive credit
   * - ``nav_tx_valid``, ``nav_tx_last``, ``nav_tx_data``
     - out
     - 1, 1, 64
     - ``clk``
     - transmit flit, last flit of a record
   * - ``nav_tx_credit``
     - in
     - 1
     - ``clk``
     - one pulse returns one transmit credit
   * - ``nav_link_up``
     - out
     - 1
     - ``clk``
     - the bank's end of the link is out of reset and ready
   * - ``nav_peer_up``
     - in
     - 1
     - ``clk``
     - the fabric router's end of the link is ready
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38, 38
     - ``clk``, ``smp_clk``
     - scan chains: bits 4c to 4c+3 are the four chains of ``u_cluster``\ *c*,
       bits 32 to 36 the spine's ``clk`` chains, bit 37 the spine's
       ``smp_clk`` chain

In functional use ``scan_en`` and ``test_mode`` are held at 0. With
``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and
``smp_rst_n`` act directly, and the clock gates are opened by ``scan_en``.

Samples
-------

Each band's sample is two bits of I (bits 4b+3 and 4b+2) and two bits of Q
(bits 4b+1 and 4b). A two-bit value is sign and magnitude:

.. list-table::
   :header-rows: 1

   * - Bits (sign, magnitude)
     - 00
     - 01
     - 10
     - 11
   * - Value
     - +1
     - +3
     - -1
     - -3

The packer of band *b* collects 16 samples into one 64-bit word, sample *k*
of the word (*k* = 0 first in time) on bits 4k+3 to 4k with the same I-above-Q
order. All three bands complete a word on the same sample. Word *n* after a
restart holds the samples with indices 16n to 16n+15.

Cluster ports
-------------

``corr_cluster`` has one parameter, ``LANES`` (2 to 4), whose default is the
value that the bank uses.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the spine, active low
   * - ``sb_valid``, ``sb_band``, ``sb_data``
     - in
     - 1, 2, 64
     - sample broadcast
   * - ``sw_valid``, ``sw_update``, ``sw_last``, ``sw_slot``, ``sw_part``,
       ``sw_data``
     - in
     - 1, 1, 1, 7, 4, 64
     - slot write
   * - ``dmp_valid``, ``dmp_last``, ``dmp_data``
     - out
     - 1, 1, 64
     - dump record words
   * - ``dmp_credit``
     - in
     - 1
     - one pulse returns one dump credit
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test

Every cluster input is registered inside the cluster before use, and every
output comes straight from a register. The cluster takes inputs from the first
``clk`` edge at which ``rst_n`` is high.

Sample broadcast
~~~~~~~~~~~~~~~~

When the core takes a word set it sends the three words on three
consecutive cycles, band 0 first, each with ``sb_valid`` high and
``sb_band`` naming the band. ``sb_band`` = 3 with ``sb_valid`` high is the
restart marker (``sb_data`` is 0). A cluster counts the words of its own
band since the last restart, and writes each one at buffer word address
*n* mod 512.

Slot write
~~~~~~~~~~

One word is written per cycle with ``sw_valid`` high.

.. list-table::
   :header-rows: 1

   * - ``sw_part``
     - ``sw_update``
     - Meaning
   * - 0 to 8
     - 0
     - configuration write of context part ``sw_part`` of slot ``sw_slot``
   * - 6, 7
     - 1
     - update record: part 6 then part 7 of slot ``sw_slot`` on two
       consecutive cycles, ``sw_last`` high with part 7
   * - 9
     - 0
     - slot command: ``sw_data[0]`` = 1 starts the slot, 0 stops it
   * - 10
     - 0
     - cluster band select: ``sw_data[1:0]`` (0 to 2), ``sw_slot`` ignored
   * - 11 to 15
     - 0
     - ignored

``sw_last`` marks the last word of a configuration packet. It carries no
function in the cluster for configuration words.

A band select applies to sample words that reach the cluster's ports from
the cycle after it. A word that arrives in the same cycle as the select is
taken with the band in force before it, which after power-up is undefined.
The word count advances once per word set, so the buffer word of the set in
which a select lands is undefined.

Dump output
~~~~~~~~~~~

A dump record is ten words, sent on consecutive or separate cycles with
``dmp_valid`` high, ``dmp_last`` high on the tenth. The cluster may send one
word for each credit it holds. It holds 4 credits after reset and gains one
for each ``dmp_credit`` pulse.

Context of a slot
-----------------

A slot's context is 576 bits in nine 64-bit parts, stored at the slot's
address in the nine context macros of its cluster. Every writer writes whole
parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Bits
     - Field
   * - 0 to 3
     - A[20+21k:21k], k = 0 to 9
     - accumulators, 21-bit two's complement, in the order prompt I, prompt
       Q, narrow early I, narrow early Q, narrow late I, narrow late Q, wide
       early I, wide early Q, wide late I, wide late Q
   * -
     - A[225:210]
     - samples integrated so far in this integration
   * -
     - A[226]
     - overrun flag
   * -
     - A[255:227]
     - 0
   * - 4
     - [31:0]
     - carrier NCO phase, unsigned fraction of a cycle
   * -
     - [63:32]
     - code NCO phase, unsigned fraction of a chip
   * - 5
     - [9:0], [19:10]
     - code generator G1 and G2 registers (bit 9 is stage 10)
   * -
     - [29:20]
     - chip count of the generator, 0 to 1022
   * -
     - [33:30]
     - chip window: bit 30 the chip before the current one, bit 31 the
       current chip, bits 32 and 33 the next two
   * -
     - [63:34]
     - sample index of the next sample to integrate (30 bits, wraps)
   * - 6
     - [31:0]
     - carrier NCO rate, two's complement fraction of a cycle per sample
   * -
     - [63:32]
     - code NCO rate, unsigned fraction of a chip per sample, below 2^30
   * - 7
     - [31:0], [63:32]
     - carrier loop integrator (rate units), code loop integrator (rate
       units)
   * - 8
     - [7:0], [15:8]
     - narrow and wide pair spacing, in 1/256 chip
   * -
     - [17:16]
     - signal type: 0 BPSK, 1 BOC(1,1), 2 and 3 as 0
   * -
     - [27:18]
     - G2 start value of the code (selects the PRN)
   * -
     - [31:28], [35:32]
     - carrier loop gains K1, K2, as left shifts
   * -
     - [39:36], [43:40]
     - code loop gains K1, K2, as left shifts
   * -
     - [59:44]
     - integration length L in samples, a multiple of 4, at least 1,024
   * -
     - [63:60]
     - 0

Part *p* sits on bits 64p+63 to 64p of a 576-bit context vector, and parts 0
to 3 form the 256-bit vector A.

Lane arithmetic
---------------

A lane integrates four samples of one slot per cycle. For the four samples
*j* = 0 to 3 of a cycle, starting at the slot's sample index *s*, with
carrier phase θ, carrier rate ω, code phase φ and code rate ρ from the
context:

Carrier
   θ\ :sub:`j` = θ + jω (mod 2^32). The table index is k = θ\ :sub:`j`\ [31:28].
   After the cycle θ becomes θ + 4ω.

.. list-table:: Carrier table
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - COS
     - 3
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -3
     - -3
     - -2
     - -2
     - -1
     - 1
     - 2
     - 2
     - 3
   * - SIN
     - 1
     - 2
     - 2
     - 3
     - 3
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -3
     - -3
     - -2
     - -2
     - -1

Wipe-off
   With sample values I and Q: BI = I·COS + Q·SIN and BQ = Q·COS − I·SIN.
   Each lies within ±12.

Code replicas
   The position of replica *r* for sample *j* is p = φ + jρ + δ\ :sub:`r`·2^24,
   taken as a signed integer of at least 36 bits, where δ is 0 (prompt),
   +N (narrow early), −N (narrow late), +W (wide early) or −W (wide late),
   N and W being the spacings of part 8. The chip offset c = floor(p / 2^32)
   is −1, 0, 1 or 2, and selects window bit 31+c. With BOC(1,1) the chip bit
   is then exclusive-ORed with p[31]. A chip bit of 0 gives a replica value
   of +1, and 1 gives −1.

Accumulation
   Each accumulator adds the sum over the four samples of its replica value
   times BI (I accumulators) or BQ (Q accumulators). The sample count adds
   4. No accumulator can overflow, because 65,532 · 12 < 2^20.

Code NCO
   After the cycle φ becomes φ + 4ρ. When that sum carries out of 32 bits,
   the window shifts by one chip: bit 30 takes bit 31, bit 31 takes bit 32,
   bit 32 takes bit 33, and bit 33 takes the generator's output. The
   generator then steps. This is a single-cycle recurrence.

Code generator
   The output is G1[9] xor G2[9]. A step with chip count 1022 loads G1 with
   all ones, G2 with the start value of part 8, and the count with 0.
   Otherwise G1 shifts left with G1[2] xor G1[9] into bit 0, G2 shifts left
   with G2[1] xor G2[2] xor G2[5] xor G2[7] xor G2[8] xor G2[9] into bit 0,
   and the count adds 1.

Visits and dumps
~~~~~~~~~~~~~~~~

A lane works on a slot for a visit of V samples, with V = min(1024, L − n)
where n is the sample count of part A, or V = 4 if n is not below L. The
visit starts at any sample index. The visit runs ceil(V/4) cycles of four
samples. When the count reaches or passes L the integration ends: the lane
hands a dump record to the dump unit, and the slot's accumulators, count and
overrun flag start again from zero. The sample index after the integration's
last sample is the dump's sample index. A count that is not a multiple of 4,
or a count already at or past L, can only come from a configuration write
that breaks the rules of part 8; the integration then ends at the first cycle
that reaches or passes L, with the count it has then.

A visit that a configuration write stops (see "Update state and order")
issues no cycle after the one in progress. It dumps only if its last issued
cycle brought the count to L. A stop that arrives in the cycle a visit starts
leaves the context as it was loaded.

Bits 31 and 30 of the code rate are ignored by the lane, so a rate written
above the limit still moves the code by less than one chip a cycle. Reserved
bits read back as zero.

Dump record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - header
   * - 1 to 4
     - parts 0 to 3 as at the end of the integration
   * - 5, 6, 7
     - parts 6, 7 and 8 as written for the integration, with reserved bits as
       zero. Bits that the lane ignores are not cleared.
   * - 8, 9
     - parts 4 and 5 after the integration

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [29:0]
     - dump sample index
   * - [36:30]
     - slot
   * - [39:37]
     - cluster number, 0 from the cluster, written by the spine
   * - [43:40]
     - restart count of the cluster (wraps)
   * - [44]
     - overrun: some sample of the integration may have been overwritten
       in the buffer before the lane read it
   * - [52:45]
     - records dropped by the transmit path since the last record sent,
       0 from the cluster, written by the spine, saturating at 255
   * - [59:53]
     - 0
   * - [63:60]
     - 1, the record type

Update engine
-------------

The update engine takes every dump record and computes the next rates and
loop state from words 0 to 7. The magnitude of a complex accumulator
(i, q) is mag = max(abs(i), abs(q)) + floor(min(abs(i), abs(q)) / 2). PI and
PQ are the prompt accumulators, NE, NL, WE and WL the magnitudes of the
narrow and wide early and late pairs.

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
   * - Code discriminator
     - D\ :sub:`code` = (2(NE − NL) − (WE − WL)) · 2^14 / (NE + NL)
   * - Carrier discriminator
     - D\ :sub:`carr` = sgn(PI) · PQ · 2^14 / (abs(PI) + abs(PQ)), with
       sgn(0) = +1
   * - Division
     - truncated toward zero and saturated to −32,768 to 32,767. A zero
       divisor gives 0.
   * - Carrier loop
     - integrator' = integrator + D\ :sub:`carr`·2^K2, rate' = integrator'
       + D\ :sub:`carr`·2^K1, both modulo 2^32
   * - Code loop
     - integrator' = clamp(integrator + D\ :sub:`code`·2^K2), rate' =
       clamp(integrator' + D\ :sub:`code`·2^K1), clamp to 0 to 2^30 − 1,
       with the integrator read as unsigned

The update record writes part 6 = {code rate', carrier rate'} and part 7 =
{code integrator', carrier integrator'} of the dump's slot. The update
engine writes it at most 48 cycles after the first word of the dump leaves
the farthest cluster, when nothing else contends. For a slot that runs alone
at L = 1,024 with its samples in the buffer and transmit credits to spare,
this limit holds the first flits of two consecutive records at most 326
cycles apart on ``nav_tx_data``. The other 278 cycles are the swap read and
the visit's start (10), the visit's 256 cycles of four samples with up to 5
cycles of waiting for buffer words, and the lane's drain, the handover and
the dump unit (7).

Update state and order
----------------------

Each slot has an active flag and a two-bit update state (idle, pending,
discard) in its cluster.

- Reset and a stop command clear the active flag. A start command sets it.
- The state becomes pending in the cycle that a lane hands the slot's dump
  record to the dump unit. A configuration write in that same cycle is taken
  after it.
- A configuration write (parts 0 to 8 or a command) to a pending slot makes
  it discard.
- A configuration write to a slot that a lane holds, in a visit that then
  ends the integration, makes the state discard at the handover, because the
  dump was formed before the write landed.
- An update record to a pending slot is written and the state returns to
  idle with its second word (part 7). In discard it is dropped and the state
  returns to idle. An update to an idle slot is dropped.
- A stop command and the restart marker also empty a lane's shadow
  registers that hold the slot, so a stopped slot never starts a visit.
  The restart marker stops a running visit as a stop command does, but
  changes no update state.
- Only a slot that is active and idle is visited, and only when all the
  samples of its next visit are in the buffer.

A configuration write is written to the context store at once. A lane that
holds the slot stops its visit at the end of the current cycle, and its
swap-out skips the parts that the write touched. A copy waiting in a lane's
shadow registers takes the written part too. The outcome is that of the write
landing between two visits, at the sample where the lane stopped. That sample
is not fixed by the ports: where a write meets a running slot, the order is
free to the sample. Write to a stopped slot when the sample must be exact.

Navigation link
---------------

Link start
~~~~~~~~~~

``nav_link_up`` is high when the bank is out of reset. While it or
``nav_peer_up`` is low, both credit counts are zero and partial packets are
discarded at both ends. Complete packets already in the bank's receive
buffer are kept and applied. When both are high, the bank grants one receive
credit for each free entry of its 16-flit receive buffer, one pulse per
cycle, and counts the transmit credits that the router grants. Each received
flit takes one credit, which the bank returns when the flit leaves its
receive buffer. A flit that arrives without a credit is dropped. The bank
sends one flit for each transmit credit. If the link drops in the middle of a
record, the rest of the record is dropped and counted. ``nav_peer_up`` must
stay low for at least 8 cycles when it drops.

Receive packets
~~~~~~~~~~~~~~~

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Slot configuration (type 1)
     - Band select (type 2)
   * - [63:60]
     - 1
     - 2
   * - [59:57]
     - cluster
     - cluster
   * - [56:50]
     - slot
     - 0
   * - [49:41]
     - part mask, bit 41+p for part p
     - 0
   * - [40]
     - start after the writes
     - 0
   * - [39]
     - stop before the writes
     - 0
   * - [1:0]
     - 0
     - band

A slot configuration packet is the header and one flit for each part named
in the mask, in ascending part order, ``nav_rx_last`` on the final flit. The
stop command goes out before the first part and the start command after the
last. A start is sent only when the packet had exactly the flits that its
mask names. A short packet writes the parts that its flits reach. Flits
beyond the mask, and flits after a band select header, are dropped. A packet
of any other type is dropped up to its last flit.

Transmit records
~~~~~~~~~~~~~~~~

Each dump record is sent as one packet of ten flits, ``nav_tx_last`` on the
tenth. The transmit path keeps a buffer of two whole records. A record
that finds it full is dropped and counted, and the next record sent carries
the count in its header. The count is given up only when that record's last
flit leaves. A record cut by a link drop gives its count back, and adds one
for itself, so the next record carries both. Records of different slots leave in any order. The
records of one slot leave in the order of their dumps.
