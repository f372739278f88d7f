Second placement, clock trees and global route
==============================================

Two runs after ``cts-1``, each ``make global-route`` from synthesis on one
checkpoint chain under ``build/regent_sova``, with the flow's 6 threads.

What changed from ``cts-1``
---------------------------

- The flow no longer times ``scan_en`` arrivals on one clock at flip-flops
  of another (``flow/open.tcl``). In ``cts-1`` these paths were the worst
  setup misses in both channels (-1.952 ns on ch0 after global route), and
  the repair spent its effort on them.
- Antennas were repaired on the global routes instead of after detailed
  routing.

Run ``groute-d50``: place density 0.50
--------------------------------------

Working tree after commit 74d07a3 with the ``scan_en`` change and a place
density of 0.50 in place of 0.60, meant to spread each channel over more of
its region (the regions start at 38% utilization).

.. list-table::
   :header-rows: 1

   * - stage, ss
     - ch0_clk
     - ch1_clk
     - core_clk
     - hold
   * - after the tree and repair
     - +0.054
     - +0.025
     - +0.837
     - +0.256

Global route overflowed in 216 places, against 41 in ``cts-1``, and setup
at ss before repair read -14.05 ns on ch0; repair on the routes left
-5.37 ns on ``u_ch0.u_survivor.difference_copy[74]``. A global route of the
same tree database read in a separate session showed reset-tree nets of the
ch0 datapath reset at 1.05 to 1.24 pF on the global routes. The run was
stopped during antenna repair, and the density went back to 0.60.

A second try of this run, with layer adjustments of 0.45, 0.35, 0.10 and
0.10 on met1 to met4 in place of 0.25, 0.20, 0 and 0, overflowed in 7,171
places and read -20.09 ns on ch0 before repair; it stopped in antenna repair
(DPL-0036).

Run ``groute-2``: place density 0.60
------------------------------------

Commit e07527e.

.. list-table::
   :header-rows: 1

   * - stage, ss
     - ch0_clk
     - ch1_clk
     - core_clk
     - hold
   * - detailed placement, ideal clocks
     - +0.510
     - +0.071
     - +0.609
     - +0.290
   * - after the tree and repair
     - +0.362
     - -0.005 (1 endpoint)
     - +0.379
     - +0.227
   * - global route, before repair
     - -6.292 (222 endpoints)
     - -0.386 (12)
     - -0.637 (13)
     - +0.244
   * - global route, after repair
     - -1.224 (20 endpoints in all, TNS -7.0)
     -
     -
     -

The repair log gives the worst endpoint after repair,
``u_ch0.u_survivor.difference_copy[30]``, for all three clocks together. At
ff every setup slack was above +4.1 ns and hold +0.061 ns before repair.

Clock tree at ss, from the tree stage's ``report_clock_skew`` (which counts
uncertainty): ch0 2.09 ns largest insertion, ch1 2.04 ns, core 3.41 ns.

Global route overflowed in 62 places before repair. The antenna repair on
the global routes inserted 1,795 diodes and then stopped the stage: 63
diodes belonged beside gates in the channel regions, which are exclusive, and
a new diode joins no group, so the legalizer found no place for them
(DPL-0036). No checkpoint was written. The flow went back to repairing
antennas after detailed routing, which cleared every antenna in ``cts-1``.

Cause of the remaining setup miss
---------------------------------

The ch0 miss is the add-compare-select path into the survivor's
difference copies: about 10 ns of logic at ss in a 12.048 ns period, and a
long wire to the copies, which sit beside the reliability registers that
read them. Placement estimates it positive (+0.510 ns); the global routes
lengthen it. Not fixed in these runs.

Run ``groute-3``: antenna repair back after detailed routing
------------------------------------------------------------

Commit 05cd895, ``make route`` on the tree database of ``groute-2`` (the
same placement and tree, since only the global route stage changed). The
global route and its repair are the same as in ``groute-2`` up to the
antenna repair, which this run leaves to detailed routing. After the
repair's incremental global route, at ss:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - ch0_clk
     - -2.045
     - -14.706
     - 22
   * - ch1_clk
     - +0.063
     - 0
     - 0
   * - core_clk
     - +0.014
     - 0
     - 0

Hold is +0.244 ns at ss and +0.061 ns at ff; setup at ff is above +4.4 ns.
Detailed routing started on this database; it had not finished when this
record was written.
