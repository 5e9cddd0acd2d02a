First timing ECO of the cluster
===============================

Run eco-cluster-1 runs ``flow/eco.tcl`` on the routed cluster of run
route-cluster-1, to mend the misses of its first sign-off run: hold at FF
and in shift, and slew after routing. The stage repairs on parasitics
extracted from the routed layout, adds buffers in the incremental global
route with the unchanged cells locked, takes the wires off every net of a
new, moved or resized cell, and routes in detail again.

Four attempts were stopped before the end, and none was adopted:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - 1: extraction in the ECO session, clock leaf buffers moved to their
       registers
     - estimate_parasitics on the moved clock nets stopped with RSZ-0074
       (a global route that reaches one of two pins)
   * - 2: the same, without that estimate
     - the detailed router counted 495,942 markers at 30% of its first pass
   * - 3: extraction in the session, no clock moves
     - 502,765 markers at 30% of the first pass
   * - 4: the routing stage's own parasitics, no extraction in the session,
       no clock moves
     - repair reported hold met in both modes (277 buffers in func, 6 in
       shift, none left for the hand-placed buffers); the first detailed
       pass reached 50% with 445 markers after 36 minutes on 4 threads, and
       was stopped to free the machine for the sign-off runs

Diagnosis. Extraction in the ECO session drops the router's patches from
the database, as the routing stage's own comment warns, and the detailed
router then sees every patched spot as a fault. Reading the routing stage's
SPEF instead kept the first pass near 0 markers in its first 20%. Moving
clock buffers on a routed database needs its own global route before any
estimate, so that part is left out of the stage.

Repair log of attempt 4::

   before eco slow: setup wns 7.4 tns 0.0, hold wns 21.4 tns 0.0 ps
   before eco fast: setup wns 187.2 tns 0.0, hold wns -29.2 tns -118.2 ps
   [INFO RSZ-0032] Inserted 277 hold buffers.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco nets to route again: 593

What this leaves: the cluster's sign-off runs are of route-cluster-1 without
an ECO, and the stage must be run to the end, on 8 threads, in the next
session. The clock slew at TT (a gated leaf buffer 45 um from its
registers) needs a fix at the clock tree stage instead.
