Retired ECO files
=================

These files served layouts that the current revision A no longer yields.
Neither the build nor CI reads them. Each runs at the commit named here,
under its old name there.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - Commit at which it runs
   * - ``spadefish_corr_round1_edit_trim.tcl``
     - the bank's revision B edit steps with ``trim_hold_chains``, which
       removes hold-chain buffers of the navigation inputs; the late change
       allows no removed cell
     - ``b492f79`` (``eco/spadefish_corr_round1_edit.tcl``,
       ``make revb-list-top``)
   * - ``spadefish_corr_round1_t1.changes``
     - the bank's change list written by it on run t1's revision A (2 swaps,
       13 removed buffers, 2 added); the kinds check of the current rounds
       refuses its removals
     - ``b492f79`` (``eco/spadefish_corr_round1.changes``, ``make revb-top``)
   * - ``corr_cluster_round1_pre1.changes``
     - the cluster's change list written on run pre1's revision A, made from
       the RTL before its mends; it fits no cluster built from the current RTL
     - ``b492f79`` (``eco/corr_cluster_round1.changes``, ``make revb-cluster``)
