Rebuild of the third pass from a clean checkout
===============================================

Run rebuild-1 checks that the committed flow rebuilds the third pass's
layouts. It measures the first stages of ``make signoff`` again on a clean
checkout, without another run on the machine. A fresh clone of commit
``5b95408`` with an empty ``build/`` ran ``make
build/corr_cluster/5_route.odb``. Once the cluster's tree was built,
``make build/spadefish_corr/3_place.odb`` was started beside it, pinned to
cores 0 to 7. Each result was compared with the third pass's build, byte
for byte and by its log with the times left out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), rebuild-1
     - Time (s), third pass
     - Compared with the third pass
   * - cluster synthesis
     - not timed by stage
     - not timed by stage
     - ``1_synth.v`` identical
   * - cluster floorplan, grid
     - 11, 10
     - 13, 18
     - databases identical
   * - cluster placement
     - 194, 27
     - 312, 31
     - databases identical
   * - cluster tree
     - 376
     - 456
     - database identical
   * - cluster global route
     - 1,306
     - 1,619
     - log identical, database not (setup -15.8 ps at SS, hold -0.3 ps at FF after repair in both)
   * - cluster detailed route
     - 2,058
     - 2,529
     - log identical (10,034, 954, 677 and 9 markers after the first four passes, 0 at the end; setup -24.5 ps at SS, hold -7.8 ps at FF before the ECO stage), database not
   * - cluster's early views
     - in the bank's 455 s
     -
     - abstract and SS Liberty identical
   * - bank synthesis, floorplan, grid
     - in the bank's 455 s
     -
     - ``1_synth.v`` and databases identical
   * - bank placement
     - 344, 27
     - 419, 28
     - 2 of 41,198 instances differ in orientation

From the empty ``build/`` to the cluster's routed database took 4,031 s,
against 5,029 s on the third pass, where other runs shared the cores. In the bank's placement, ``optimize_mirroring`` flipped two scan
flip-flops the other way (``u_column2.u_merge.g_upstream.u_up.entry[2][29]_reg``
to R0 and ``entry[3][30]_reg`` to MY). Their HPWL after detailed placement
is 309,085.6 um, against 309,085.7 um on the third pass. The bank's later
stages therefore cannot be expected to repeat the third pass's byte for
byte. The cluster's global-route and routed databases differ in bytes, but
their logs repeat every line and figure of the third pass's logs.

Not run: the cluster's ECO stage and finishing, the bank's stages from the
tree on, the revision B rounds and any sign-off, so this run gives no new
total for ``make signoff``.
