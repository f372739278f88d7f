Frozen RTL: global route, detailed route and sign-off
=====================================================

Runs on the RTL whose magnitude sums the reverse metric difference beside
the compare (commit bb14ef8), each ``make`` from synthesis on one checkpoint
chain with the flow's 6 threads (8 in detailed routing). Synthesis gives
36,471 cells and 381,272 um2 of standard cells, and the floorplan sets the
die to 2,441.22 x 2,034.56 um.

Run ``groute-4``: the floorplan of ``groute-3``
-----------------------------------------------

Commits bb14ef8 and f211755, ``make route``.

.. list-table::
   :header-rows: 1

   * - stage, ss
     - ch0_clk
     - ch1_clk
     - core_clk
     - hold
   * - detailed placement, ideal clocks
     - -0.005 (3 endpoints)
     - +0.076
     - +1.384
     - +0.285 (ff +0.089)
   * - after the tree and repair
     - +0.045
     - +0.073
     - +1.174
     - +0.293 (ff +0.050)
   * - global route, before repair
     - -19.496 (331 endpoints)
     - -2.891 (72)
     - +0.399
     - +0.275
   * - global route, after repair
     - -25.309 (187, TNS -980.5)
     - -0.465 (21)
     - +0.404
     - +0.306 (ff +0.052)

Global route (20 min 55 s) left 248 overflows: 36 on met1, 100 on met2, 99
on met3 and 13 on met4, at 21.5% use overall. Of the 213 congested GCells,
64 lie in the column at x = 483 to 490 um, the last GCell inside the east
edge of the channel regions, and most of them are horizontal. The
branch-metric units (80% of their cells between x = 426 and 484 um, in channel 0) and the
crossing FIFOs sit against that edge, and the level data from the core
(``ch0_level_data``, ``ch1_level_data``) and the FIFO data to the core cross
it. North of that column, row A stood 60 um east of the ch0 region, and the
vertical overflows at x = 500 to 600 um, y = 1,500 to 1,600 um lie in that
channel.

The worst path after repair, from ``u_ch0.u_branch_metric.metric[108]`` to
``u_ch0.u_survivor.difference_copy[29]``, holds 5.6 ns of logic and 22
buffers that the repair strung along one net: the global route of the net
from ``u_ch0.u_acs_array.cell_4947`` (395, 2,002 um) to the difference copy
near (507, 1,999 um) went south to y = 1,238 um, east to x = 1,281 um and
back along the north edge, about 3 mm round row A, to avoid the congested
column. Detailed routing was stopped in its first pass, since a 25 ns miss
is not worth routing.

Three changes, judged at global route
-------------------------------------

Each of the three runs below changes one thing that the congestion map of
``groute-4`` points at, on the RTL and flow of ``groute-4``. Each started
from synthesis in a build folder of its own.

- ``route-1``: row A starts level with row B's west end (810.06 um) instead
  of 60 um east of the ch0 region (554.76 um), so that ch0 faces the same
  316 um of open band east of it that ch1 faces. The north pins keep to the
  band east of row A, which is now 195 um wide, at a pitch of 2.30 um
  instead of 4.60 um. Committed (``flow/floorplan.tcl``).
- ``groute-5``: the floorplan of ``route-1`` and routability-driven global
  placement. Not committed.
- ``groute-6``: the floorplan of ``route-1`` and a padding of two sites on
  each side of every cell in global placement, which takes each channel
  region from 40.0% to 57.6% of its area, near the place density of 0.60,
  so that the channel logic spreads over the whole region instead of
  packing against its east edge. Not committed.

.. list-table::
   :header-rows: 1

   * - stage, ss
     - ``route-1``
     - ``groute-5``
     - ``groute-6``
   * - detailed placement: ch0, ch1, core, hold
     - +0.067, +0.325, +1.246, +0.248
     - +0.122, +0.107, +1.214, +0.310
     - -0.007, +0.071, +1.339, +0.261
   * - after the tree: ch0, ch1, core, hold
     - +0.027, +0.201, +1.066, +0.329
     - +0.056, +0.095, +1.222, +0.236
     - +0.050, +0.054, +1.039, +0.220
   * - global route overflow (met1, met2, met3, met4)
     - 371 (33, 64, 268, 6)
     - 850 (93, 83, 655, 19)
     - 1,202 (202, 85, 907, 8)
   * - global route, before repair: ch0, ch1, core
     - -6.703, -5.105, +0.133
     - -4.865, -4.150, +0.506
     - -6.243, -4.243, +0.494
   * - global route, after repair: ch0, ch1, core
     - -2.065 (91 endpoints), -3.851 (163), -1.162 (1)
     - -6.287 (175), -1.360 (97), -0.500 (2)
     - -7.278 (234), -7.625 (214), -2.680 (3)

In ``route-1``, 62 of the 329 congested GCells lie in the column at x = 483
to 490 um below y = 682 um, inside the keep-out, with a capacity of 0 and a
use of 1: FIFO data of ch1 and the ch0 start count, on their way from the
channel regions to the core, cut the keep-out's north-east corner. The
keep-out's edge lies in the middle of a GCell. Routability-driven placement
inflated the cells by 0.01% only, and the padding spread the wires: both
raised the overflow, mostly on met3. ``route-1`` has the fewest overflows
and the best ch0 slack after repair, and went on to detailed routing.

Detailed route of ``route-1``
-----------------------------

``make route`` on the global-route database of ``route-1``, 8 threads. A
first try was stopped after 28 optimization passes with no checkpoint
written. The flow now ends the first detailed route after 30 passes
(``flow/detail_route.tcl``), and the second try, from the same database,
repeated the first pass for pass and wrote its checkpoint 2 h 45 min after
it started. The first pass (5 min 40 s) left 54,892 violations, and the
optimization passes, of 4 to 6 minutes each at about 2.3 threads' worth of
processor time, brought them to 175:

54,892, 33,563, 31,619, 15,841, 9,970, 7,537, 6,181, 5,454, 4,614, 3,814,
2,532, 2,110, 1,548, 1,229, 1,156, 1,135, 1,073, 2,219, 688, 553, 478, 378,
334, 333, 323, 351, 268, 231, 189, 178, 175.

Of the 175, 96 are shorts and 79 metal spacing. 45 shorts lie on met4 in
the keep-out, where the nets that global route sent across it meet the
grid's met4 straps, and most of the rest on met1 in the channel regions.
The clock trees of this run, read by ``scripts/clock_tree.tcl`` on its tree
database, are in ``runs/route-1/clock_tree.txt``.

The antenna repair in the same stage then stopped:

.. code-block:: text

   [INFO ANT-0002] Found 574 net violations.
   [INFO ANT-0001] Found 612 pin violations.
   [INFO DPL-0035]  ANTENNA_210
   [ERROR DPL-0036] Detailed placement failed.

``repair_antennas`` had inserted 2,525 diodes. It left ANTENNA_210 in the
ch1 region unplaced, because that diode had joined no group, and fixed 392
others in the regions without a group, two of them against tie cells
despite their padding. The repair is now a stage of its own
(``flow/antenna.tcl``), behind the routed checkpoint, and after each repair
the diodes are freed, put into their regions' groups and legalized with the
tie padding, which placed all of them (14.6 um of displacement in all). The
detailed route that follows the repair then stopped at once on a reset pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ch1.u_packer.reliability_shift\[6\]$_DFF_PN0_/RESET_B does not have access point

A second run passed that pin and stopped on the next
(``u_ch0.u_packer.header[11]``), and a third, with the wires of the 3,997
nets beside the diodes destroyed as well (a step that the flow no longer
takes), started from 49,777 violations, about as many as a route from
scratch. That route was stopped, since it would have taken about as long
as the first, and the rest of ``route-1`` went on with
``ANTENNA_ROUNDS=0``: the routed database passes the antenna stage
unrepaired, with 574 nets over the antenna ratio. The flow keeps the repair
and retries a route that stops on DRT-1231 up to 12 times
(``route_again`` in ``flow/open.tcl``), which has not yet been seen to end.

Finish and sign-off run of ``route-1``
--------------------------------------

With the antenna stage passed through, the ECO's timing on the extracted
routes found functional setup at ss of -2.386 ns (ch0, 106 endpoints),
-4.748 ns (ch1, 169) and -1.377 ns (core, 1), hold +0.282 ns at ss and
+0.047 ns at ff, and 398 slew and 8 capacitance violations
(``runs/route-1/timing_extracted.txt``). Its repair resized 308 cells and
added 31 buffers, and the detailed route of the 998 nets they touched
stopped once on DRT-1231 and then started from 26,349 violations, 13,495
after three passes. That route was stopped as well. A copy of the build
folder went through the ECO with ``ECO_REPAIR=0``, then fill, extraction
and the GDS (3 min 40 s), and ``signoff run signoff/regent_sova.toml -j 8
--record`` ran on it whole, in both modes at the three corners (25 min):

.. code-block:: text

   SIGNOFF FAIL regent_sova (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup at ss -4.851 ns (4,836 of 22,829 endpoints); hold in shift mode -2.296 ns at ss, -1.362 ns at tt, -0.909 ns at ff, on paths between domains; functional hold and every other item pass
   * - electrical
     - 396 pins over the slew limit at ss (worst 4.43 ns), 23 over capacitance; the ECO's repair was skipped
   * - clocks
     - port skew of scan_clk in shift mode 1.877 ns against 1.2 ns
   * - antenna
     - 574 nets over the ratio, unrepaired
   * - routing
     - 70 shorts and 56 spacing violations, from the 175 that the detailed route left
   * - drc
     - 29 of m1.2 and 34 in all, at the same places; density not checked
   * - lvs
     - 15 shorts, the same
   * - passed
     - lock, design, size, structure, equiv, bench, crossings, grid, parasitics, corners, macros, coverage, placement, gatesim, power (135 mW at tt on the workload), exceptions, constrained, sdc, ir (0.046% on VSS, fed at the met5 pins), rtl, mutants, goals

Every failure stands in ``signoff/pending``. The run's log is in
``runs/route-1/signoff.txt``, its figures in ``runs/signoff.csv``, and the
picture of its GDS in ``runs/route-1/layout.png``. The SRAM timing and
power rest on typical-only views and are estimates. The drop figure takes
the supplies as ideal at the met5 pins, since the configuration gives no
bump or pad sources.

The same database of ``route-1`` after global route and repair, timed in a
separate session with wires estimated from placement instead of from the
global routes, meets setup at ss: ch0 +0.753 ns, ch1 +0.724 ns, core
+0.869 ns (worst paths to ``u_ch0.u_survivor.difference_copy[2]``,
``u_ch1.u_survivor.difference_copy[5]`` and
``u_core.u_buffer_manager0.entry_data[17]``). The misses after global route
therefore come from the routes' length, not from the logic or the
placement: the detours that global route takes round its overflowed GCells.
The detailed router follows the global route's guides, so the detours stay
unless global route finds shorter ones.

Sign-off checks on the global-route database
--------------------------------------------

``signoff run`` with a copy of the configuration pointed at the
global-route database of ``route-1`` (not committed), ``--only
equiv,gatesim,structure,crossings,placement,macros,grid,power,ir``: equiv
(6 of 6), gatesim (24 of 24), structure (6 of 6), crossings (8 of 8),
placement (4 of 4) and macros (11 of 11) passed. grid failed on 40,288
supply pins of cells added after the grid, which the finishing stage's
``global_connect`` ties and which this database had not been through; power
and ir stopped because the database has no routed wires to extract. This is
no sign-off run.

Repair buffers outside the channel regions
------------------------------------------

The channel regions are exclusive, and a cell that the resizer adds joins
no group. The flow puts each new cell that lies inside a region into that
region's group before every legalization, but the timing-driven passes of
global placement insert buffers of their own and, by default, keep them:

.. code-block:: text

   [INFO GPL-0101]    Iter: 272, overflow: 0.631, keep resizer changes at: 1, HPWL: 1542473173
   [INFO RSZ-0038] Inserted 3824 buffers in 3531 nets.
   [INFO GPL-0101]    Iter: 391, overflow: 0.193, keep resizer changes at: 1, HPWL: 1580496279
   [INFO RSZ-0038] Inserted 1375 buffers in 640 nets.

The placer then pushed these buffers out of the regions. In the
global-route database of ``route-1``, 4,956 of them stood ungrouped east of
the regions, most of them between x = 494 and 700 um, and 3,455 signal nets
crossed the regions' east edge. That is about 260 nets for every 100 um of
the edge, where each GCell offers about 17 horizontal tracks, and it is the
congested column of ``groute-4`` and ``route-1``. The millimetre detours
follow from it.

Run ``groute-7`` keeps the floorplan of ``route-1`` and lets the
timing-driven passes weight nets only (``-keep_resize_below_overflow 0``).
The repair after placement then buffers inside the regions, and 433 nets
cross the east edge after the tree. The channel logic now spreads over x =
100 to 494 um instead of packing against the edge. Global route still left
570 overflows (met1 157, met2 362, met3 28, met4 23), but in another place:
166 of its 386 congested GCells form the GCell row at y = 1,214.4 to
1,221.3 um, which row B's top edge (1,216.22 um) cuts 1.82 um above its
lower boundary.

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:0 usage:4 overflow:4
   	bbox = (834.9000, 1214.4000) - (841.8000, 1221.3000) on Layer -

The router gives that GCell row no vertical capacity, so the cells placed
just above the macros, where the read ports of row B are, could be reached
only across the macros. The worst core path after repair,
``u_core.u_rewrite_queue.writer_full[1]`` to ``write_data[22]``, carries a
chain of 30 ``clkbuf_1`` that the repair strung along such a detour. Row
C's top edge lies 0.08 um above a GCell boundary and row A's bottom edge
0.64 um below one, and neither overflowed.

Run ``groute-8`` adds one change to ``groute-7``: row B moves down by
three rows, to 810.56 um, so that its top edge lies 0.56 um above a GCell
boundary (``flow/floorplan.tcl``). Global route then has no overflow and
took 147 s with its repair, against 1,010 s for ``groute-7``. Both changes
are committed (bc50c37).

.. list-table::
   :header-rows: 1

   * - stage, ss
     - ``route-1``
     - ``groute-7``
     - ``groute-8``
   * - nets across the regions' east edge
     - 3,455
     - 433 after the tree
     - not counted
   * - detailed placement: ch0, ch1, core
     - +0.067, +0.325, +1.246
     - -0.029, +0.097, -0.195
     - +1.630, +1.600, -0.285 (27 endpoints) functional
   * - after the tree: ch0, ch1, core
     - +0.027, +0.201, +1.066
     - -0.193 (a scan_en path), +0.019, -0.220
     - +1.513, +0.367, -0.095 (1) functional
   * - global route overflow (met1, met2, met3, met4)
     - 371 (33, 64, 268, 6)
     - 570 (157, 362, 28, 23)
     - 0
   * - global route, after repair: ch0, ch1, core
     - -2.065, -3.851, -1.162
     - -0.444, -0.383 (scan_en paths), -3.576
     - +1.158, +0.282, -0.502 (34, TNS -5.259) functional
   * - hold after global route, ss and ff
     - +0.336, +0.059
     - +0.308, +0.063
     - +0.328, +0.062
   * - design area after global route (um2)
     - 2,302,685
     - 2,310,699
     - 2,308,605

The figures of ``route-1`` time every path. The flow leaves ``scan_en``
free, so that hold is repaired on the shift paths, and its paths on the
functional clocks, which sign-off's functional mode holds at 0, led the
channel columns from ``groute-7`` on. The flow's timing summaries now add
functional setup with ``scan_en`` held low (``flow/open.tcl``), and the
``groute-8`` figures are those.

The core miss of ``groute-8`` sits on the rewrite queue's write path. Its
writer data registers are placed near x = 840 um, above the west end of row
B, and the ``write_data`` registers that feed the queue's SRAM near x =
2,070 um, so each word crosses 1.2 mm through a select gate and a chain of
buffers. The routed-database ECO repairs setup misses up to 1 ns
(``flow/eco.tcl``).

Detailed route of ``groute-8``
------------------------------

``make route`` on the global-route database of ``groute-8``, 8 threads,
with the detailed-route script of d739f0f, whose antenna repair was still
part of the stage. The 30 passes ended with one violation, a met1 short of
``u_core.u_grader.cell_403`` to VSS at (1,303.80, 1,229.20) um, and the
checkpoint was written 3 h 22 min after the start, with the machine shared
by the route of ``route-1`` and its sign-off run:

44,533, 28,370, 27,685, 9,971, 5,416, 3,446, 2,522, 2,163, 1,723, 1,328,
892, 669, 391, 313, 291, 261, 257, 1,043, 351, 225, 141, 102, 64, 64, 34,
34, 20, 3, 3, 1, 1.

The antenna check then found 324 nets and 385 pins over the ratio, against
574 nets in ``route-1``. This time ``repair_antennas`` placed all of its
1,511 diodes, but the route after it started from 24,332 violations and had
11,341 left after its first optimization pass. It was stopped, and the
routed checkpoint went on with ``ANTENNA_ROUNDS=0 ECO_REPAIR=0``.


Finish and sign-off run of ``groute-8``
---------------------------------------

The routed checkpoint, extracted, gives functional setup at ss of +1.568 ns
(ch0), +0.511 ns (ch1) and -0.299 ns (core, 6 endpoints) with scan_en held
low, and hold of +0.272 ns at ss and +0.077 ns at ff
(``runs/groute-8/timing_extracted.txt``). ``signoff run
signoff/regent_sova.toml -j 8 --record`` on its GDS and database, whole, in
both modes at the three corners (21 min):

.. code-block:: text

   SIGNOFF FAIL regent_sova (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup at ss -3.527 ns, worst from scan_en to ``u_ch0.u_survivor.path[224]/SCE`` (5,049 of 22,829 endpoints); hold in shift mode -2.767 ns at ss, -1.660 ns at tt, -1.121 ns at ff between domains
   * - clocks
     - clock slew at tt 176.83 ps against 150 ps at 61 pins; port skew of scan_clk in shift mode 1.724 ns against 1.2 ns
   * - electrical
     - 11 SRAM data inputs over the slew limit at ss (worst 0.841 ns against 0.75 ns)
   * - antenna
     - 324 nets over the ratio, unrepaired
   * - routing and lvs
     - one met1 short of ``u_core.u_grader.cell_403`` to VSS
   * - drc
     - two npc.2 violations; density not checked
   * - passed
     - lock, design, size, structure, equiv, bench, crossings, grid, parasitics, placement, corners, coverage, macros, power (126 mW at tt on the workload), gatesim, exceptions, constrained, sdc, ir (0.046%, fed at the met5 pins), rtl, mutants, goals

The flow's functional setup lines hold scan_en low, but the functional mode
of sign-off times scan_en against the 4.8 ns budget that the configuration
gives it on each channel clock, and its tree of buffers reaches the far
flip-flops 3.5 ns late. The flow's repair leaves scan_en free but does not
reach that budget. The run's log is ``runs/groute-8/signoff.txt``, its
figures are in ``runs/signoff.csv``, and its picture is
``runs/groute-8/layout.png``. Every failure stands in ``signoff/pending``.


Run ``route-2``: scan trees, shift balance and antennas before routing
----------------------------------------------------------------------

The sign-off run of ``groute-8`` showed three causes, each in its report.
Its worst setup path ran from scan_en, with its input delay on
``core_clk``, to ``u_ch0.u_survivor.path[224]/SCE``: a crossing bounded by
12 ns, which the flow had dropped as a false path on the belief that
sign-off holds scan_en low in functional mode. It does not: the path took
3.28 ns of core clock arrival, 5.3 ns outside the block and 6.2 ns through
20 buffers in a row that the repair had strung. Its worst shift-mode hold
path ran from ``u_ch1.u_config_receiver.level_acknowledge`` to its
synchronizer in the core, with the launch clock at 2.71 ns and the capture
clock at 6.32 ns: the repair's buffers took scan_clk 1.4 ns to the ch1 mux
and 3.4 ns to the core mux in the far corner, and the core tree is 1.5 ns
longer than the channel trees. Its 61 clock pins over 150 ps at tt hung on
one leaf of 16 registers spread over 243 by 340 um, and both npc.2 markers
sat 0.16 um inside the edge of an and2_0, whose npc steps there.

Commit b9c4240, ``make route`` from synthesis, 6 threads (10 in detailed
routing):

* scan_en: one inverter tree for each channel region and one for the core
  (2,003, 2,006 and 3,449 flip-flops; 202, 201 and 367 inverters). A first
  try with one buffer tree over the whole die took 4.1 ns from the pin to
  the far SCE pins, its stages slowed by their loads and by two buffers
  that the repair added; the inverter trees take 2.57 ns to the channels
  after placement. The flow now times scan_en as sign-off does.
* scan_clk (new stage ``scan_clock``): legs of 2,290, 1,615 and 3,716 um
  with 3, 2 and 6 repeaters; five balance rounds placed 37 delay buffers,
  and the mean register arrivals at ss came to 7.082 ns (ch0), 7.065 ns
  (ch1) and 7.073 ns (core). Shift-mode hold was then -0.028 ns at ss
  (1 endpoint) and -0.095 ns at ff (39), and 58 hold buffers brought it to
  +0.266 ns and +0.050 ns.
* global route: no overflow (39 s), the whole stage 191 s. The antenna
  repair on the global routes found 569 violations, put in 313 jumpers and
  1,180 diodes (the legalizer left some unplaced at first, DPL-0036, and
  placed them on the second pass), and left 9 nets for the check.

.. list-table:: setup WNS at ss (ns), failing endpoints in brackets
   :header-rows: 1

   * - stage
     - ch0
     - ch1
     - core
     - hold ss / ff
   * - place
     - +1.589
     - +1.221
     - -0.260 (5)
     - +0.214 / +0.057
   * - clock tree
     - -0.073 (331)
     - +0.093
     - -0.163 (3)
     - +0.186 / +0.050
   * - global route, after repair
     - -0.257 (1,363)
     - -0.046 (155)
     - -0.716 (69)
     - +0.207 / +0.061

Every figure now includes the scan_en paths. The channel misses after the
tree are scan_en from ``core_clk`` into the channels' crossing FIFO
entries: the tree's 2.57 ns leaves too little of the 12 ns once the core's
mean clock arrival is added. The core's worst path is the rewrite queue's
write path, from ``writer_full[1]`` to ``write_data[29]``, as in
``groute-8``.

The project's clock-tree script on this run's tree reads the core skew at
ss as 0.900 ns, against 0.7 ns, from
``u_core.u_buffer_manager1.histogram[0][29]`` (earliest) to
``u_core.u_grader.stage_last[1]`` (latest, 3.915 ns): a miss that
``groute-8`` did not have (0.654 ns), which the leaves split by span
brought in. The late register hangs on ``core_clk_hub_1_1_2_3``, a
clkinv_16 in the grader that now drives 13 inverters, its output slew
0.584 ns at ss, while the balance step sized the early branch's inverters
down to clkinv_4. The split adds leaves to a parent that is already the
largest clock inverter of the kit, so a wide group needs a level of its own
above the leaves rather than more leaves on the same parent. Channel skew and insertion stay within their limits (ch0
0.203 / 2.057 ns, ch1 0.183 / 2.056 ns at ss), and the core's insertion is
3.915 ns against 4.0 ns.

The detailed route (10 threads, 30 passes, 1 h 48 min) ended with 13
violations, 7 met1 spacing and 6 met1 shorts, all in the core band between
rows B and C and under row A (``u_core.u_buffer_manager1.cell_4085`` to
``core_clk_hub_1_0_1_0_net`` at (1,135.47, 705.97) um among them):

45,037, 29,753, 27,681, 9,686, 5,070, 3,226, 2,450, 1,741, 1,403, 1,265,
759, 593, 389, 330, 277, 195, 182, 235, 109, 65, 52, 38, 38, 38, 38, 38,
32, 32, 13, 13, 13.

The antenna check on the routed wires found 88 nets and 95 pins over the
ratio, against 324 nets in ``groute-8``. A repair there would start another
detailed route, so the checkpoint went on with ``ANTENNA_ROUNDS=0
ECO_REPAIR=0``, as in ``groute-8``. Extracted, functional setup at ss is
-0.225 ns (ch0, 1,189 endpoints, scan_en from ``core_clk``), +0.005 ns
(ch1) and -0.512 ns (core, 60 endpoints), with hold +0.202 ns at ss and
+0.057 ns at ff (``runs/route-2/timing_extracted.txt``); the scan clock
stage's figures are in ``runs/route-2/scan_clock_timing.txt``.


Sign-off run of ``route-2``
---------------------------

``signoff run signoff/regent_sova.toml -j 14 --record`` on the GDS and
database of ``route-2``, whole, in both modes at the three corners
(``runs/route-2/signoff.txt``):

.. code-block:: text

   SIGNOFF FAIL regent_sova (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - ``route-2``
     - ``groute-8``
   * - setup, func, ss
     - -0.510 ns, rewrite queue ``writer_full[1]`` to ``rw_data[4]``, 1,313 endpoints
     - -3.527 ns from scan_en, 5,049 endpoints
   * - hold, shift
     - -0.025 (ss), -0.053 (tt), -0.092 ns (ff), 117 endpoints at ff
     - -2.767 (ss), -1.660 (tt), -1.121 ns (ff)
   * - port skew, shift, scan_clk
     - passes
     - 1.724 ns against 1.2 ns
   * - clock slew, tt
     - 183.4 ps at 325 pins
     - 176.83 ps at 61 pins
   * - electrical
     - 39 pins, worst 1.0 ns at ``u_core.u_buffer_manager1.cell_5084/A``
     - 11 SRAM data inputs, worst 0.841 ns
   * - antenna
     - 88 nets
     - 324 nets
   * - routing, lvs
     - 13 violations, 3 shorts
     - 1 short
   * - drc
     - 5 m1.2, 1 m4.2 at the routing errors; no npc.2
     - 2 npc.2

Its figures are in ``runs/signoff.csv`` and its picture is
``runs/route-2/layout.png``. IR drop, power (125.6 mW at tt) and the other
22 checks pass. Every failure stands in ``signoff/pending``. The clock slew
at tt rose, and its cause is not yet traced.


Run ``route-3``: scan_en by mode, buffer chains, rebuilt core tree
------------------------------------------------------------------

The sign-off run of ``route-2`` failed setup at ss on two causes. The
functional SDC gave scan_en input delays on all three functional clocks,
so sign-off timed scan_en from ``core_clk`` into the channels as a 12 ns
crossing (-0.225 ns after extraction). scan_en changes only while
``test_mode`` is high, so ``func`` now holds it at 0 and ``shift`` times it
as an input on ``scan_clk``, with the shift and the capture cycle in all
three domains. The rewrite queue's write path (-0.510 ns) ran through 30
``clkbuf_1`` and ``clkbuf_2`` that the repair had strung along 850 um.

The first placements of this run showed the same fault in another form.
With the weakest buffers barred from the repair, the placement's first
``repair_design`` put 40 ``buf_6`` 12 to 20 um apart on the same path,
behind a ``clkdlybuf4s18_1`` (core -1.086 ns at ss, ideal clocks). With the
delay cells barred outside hold repair as well, the chain stayed
(-0.497 ns). On that placement the design held 1,502 buffers that another
buffer drove alone from under 60 um. Taking them out and repairing again
left the path at +6.84 ns with -max_wire_length 2000, and +6.69 ns with
400. The flow now removes such chains after every repair on placement
estimates. A first global route with 400 um overflowed at 148 GCells along
the edges of row B's SRAMs, where repeaters had been put in the 60 um
channels between them, and its repair stopped on a scan clock leg
(RSZ-3006, the leg's cells are dont_touch). The run went on with 2,000 um
on placement and no cap on routes.

The core clock tree was rebuilt as the trials ``cts-t1`` to ``cts-t4``
describe (``runs/clock_tree.rst``). Antennas repaired on routed wires now
lock every cell and strip only the nets that gained a diode and the reset
nets. Measured on route-2's routed database, ``repair_antennas`` had moved
no existing cell and the flow's legalizing only 27 earlier diodes, so
legalizing was not why the reroutes of route-1 and groute-8 began at
24,000 to 26,000 violations. The router stops on ``sdfrtp_1`` RESET_B
pins without an access point even with nothing repaired, and in its first
passes it routes the stripped nets against every other wire as fixed. With
the new repair, route-2's reroute began at 6,143 violations, fell to 819
after four passes (12.5 minutes at 4 threads), and left 20 antenna nets of
88.

Commit b59d882, ``make global-route`` from the global placement (synthesis,
floorplan, grid and scan replacement taken unchanged from ``route-2``,
whose inputs these commits do not change), 6 threads:

* placement: 2,806 and then 57 chained buffers taken out, 263 s.
* clock tree (``cts-t4``'s script): 271 s.
* scan_clk: legs as in ``route-2``; four balance rounds placed 36 delay
  buffers, and the mean register arrivals at ss came to 6.916 ns (ch0),
  7.056 ns (ch1) and 7.033 ns (core). With scan_en free in ``shift`` the
  capture cycle between domains is timed there too: hold was -0.218 ns at
  ss (4 endpoints) and -0.127 ns at ff (33), and 479 hold buffers brought it
  to +0.534 ns and +0.200 ns, the margin asked for.
* global route: no overflow; the repair added 65 buffers and 6 hold
  buffers; the antenna repair found 340 nets, put in 268 jumpers and 1,259
  diodes, and left 10 nets. The stage took 288 s.

.. list-table:: setup WNS at ss (ns), failing endpoints in brackets
   :header-rows: 1

   * - stage
     - ch0
     - ch1
     - core
     - hold ss / ff
   * - place
     - +1.586
     - +1.709
     - +0.252
     - +0.241 / +0.071
   * - clock tree
     - +1.467
     - +0.499
     - +0.147
     - +0.242 / n/a
   * - global route, before repair
     - +0.153
     - +0.309
     - -1.252 (193)
     - +0.244 / -0.003
   * - global route, after repair
     - +0.359
     - +0.286
     - -0.322 (5)
     - +0.244 / +0.074

The channels now keep positive margin through global routing, against
-0.257 and -0.046 ns in ``route-2``. The core's five endpoints end at
``u_core.u_buffer_manager1.pending_first``, a chain of three ``maj3_1`` of
about 1.06 ns each, with the capture clock 0.49 ns ahead of the launch.
After the repair, seven clock pins of the core tree's upper levels still
saw 0.81 to 0.86 ns of slew at ss (limit 0.75): ``core_clk_hub_1`` drove
six ``clkinv_16`` over 2,922 um of spanning tree. The trials ``cts-u1`` to
``cts-u4`` (``runs/clock_tree.rst``) fixed the script after this run; the
fix has not been routed in detail. The figures are in
``runs/route-3/global_route_timing.txt``.

The detailed route (10 threads) went from 45,496 violations after the
first pass to 223 after the nineteenth, and was stopped during the
twentieth at 2 h 40 min. From the thirteenth pass on, passes took 5 to 20
minutes on one to three cores, against 1 h 48 min for all 30 passes of
``route-2``, which had 65 left after its nineteenth. Where the violations
of the late passes lay, and why so few work units remained busy, was not
traced, since the router writes its report only at the end. The counts per
pass are in ``runs/route-3/detailed_route_progress.txt``. No routed
database, ECO or sign-off run exists for ``route-3``, and the sign-off
figures in the README and in ``signoff/pending`` are still those of
``route-2``.


Runs ``route-4``, ``route-5`` and ``route-6``: padded placement, branch delays
-------------------------------------------------------------------------------

Route-2's last violations were met1 pin access at small multi-input cells
packed to 72 to 83% in the buffer managers, and route-3's detailed route
slowed to passes of 5 to 20 minutes and was stopped after 19. Global
placement now pads every cell by one site on either side
(``place_padding``), so that it spreads the cells as if they were wider.
Both runs were made from synthesis on a clean clone, 6 threads, 7 in
detailed routing, side by side.

* ``route-4`` (commits 5524c2e to 9a78f00) kept the padding at every
  legalization as well. Its placement stopped twice on the padding check
  (DPL-0011): 34 and then 23 of the SRAM address drivers that the floorplan
  fixes side by side at the pins, and the taps beside them. With every
  fixed cell exempted, legalization and the check passed on its stitched
  database. It reached +0.264 ns on the core after placement and, at global
  route, ch0 +0.337, ch1 +0.278 and core +0.189 ns, hold +0.308 / +0.098 ns.
  It was stopped in pin access of its detailed route once ``route-5`` had
  routed clean, so its routing was not judged. Its global placement was
  legalized by the first of those commits.
* ``route-5`` (commit 05aa4d1, the flow of 4339d9f: padding in global
  placement only) routed clean after 13 passes in 32 minutes, against
  route-3's 223 violations after 19 passes in 2 h 40 min:

  .. code-block:: text

     35804 20774 19325 4700 1195 604 257 162 110 52 5 4 4 0

Timing at ss in ``route-5``, setup WNS in ns with failing endpoints in
brackets (``runs/route-5/timing.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - ch0
     - ch1
     - core
     - hold ss / ff
   * - place
     - +1.530
     - +1.738
     - +0.590
     - +0.230 / +0.065
   * - clock tree
     - +1.292
     - +1.661
     - +0.196
     - +0.227 / +0.050
   * - global route, before repair
     - +0.317
     - +0.382
     - -0.457 (16)
     - +0.241 / +0.068
   * - global route, after repair
     - +0.288
     - +0.364
     - +0.124
     - +0.244 / +0.068
   * - routed, two antenna rounds, extracted
     - +0.554
     - +0.694
     - -0.113 (9)
     - +0.236 / +0.002

The antenna repair on the global routes found 549 nets and left 67 after
335 jumpers and 1,238 diodes. After the detailed route 85 nets were over
the ratio, and two rounds on the routed wires (615 diodes in the first)
left 24, of which 23 are ``din0`` pins of ``u_buffer_manager0.u_hard``'s
SRAM. Each such net runs up to 560 um from a ``buf_16`` and ends on met4
at a pin of 0.06 um2 of gate, with about 40 diodes beside the pin, and its
met4 side-area ratio stays at 14,575 against 9,764 allowed
(``net30148``). The ECO stage now puts a buffer beside each such pin with
its repair. The ECO's first route failed twice on this run: with DRT-0206
(checkConnectivity) in its third pass on seven of the nine clock root nets
that carry the trunk rule, also with the rule taken off, and, once those
nets were stripped and routed again, with DRT-0352 (route guides
congested) on a second incremental route for the antenna buffers. Both
are fixed in ``flow/eco.tcl``. The scan chains of this run (985 and 986
flip-flops in each channel's chains, 879 in each core chain) are in
``runs/route-5/chains.txt``, and its routing progress in
``runs/route-5/routing_progress.txt``.

``route-6`` took ``route-5``'s checkpoints up to the clock tree and ran the
new clock delay stage after it (``runs/clock_tree.rst``, Core tree branches
delayed on global routes): 64 ``clkbuf_4`` in front of the core tree's
early branches brought the core sinks' spread on global routes from 0.950
to 0.469 ns at ss, with the latest sink unchanged at 3.392 ns. After the
scan clock stage and the global route's repair, setup at ss was +0.288 ns
(ch0), +0.364 ns (ch1) and -0.023 ns (core, one endpoint), hold +0.246 /
+0.069 ns, with no overflow. Its detailed route ended clean after 14 passes.


Sign-off run of ``route-5``
---------------------------

``make signoff RUN_NAME=route-5`` on ``route-5``'s final database, with the
ECO of commit 7e50677 (``runs/route-5/signoff.txt``):

.. code-block:: text

   SIGNOFF FAIL regent_sova (not signed off): 21 passed; failed: crossings, routing, antenna, lvs, slack, record; open: drc, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Routing, antenna, LVS and hold in shift mode now pass: they fail only
because their pending rows have nothing left under them. DRC shows two
npc.2 markers, at (408.10, 1,761.04) and (132.10, 2,000.40) um. What
remains:

* setup at ss in ``func``: -0.734 ns at 102 endpoints, from
  ``u_core.u_buffer_manager1.update_slot[1]`` through a chain of about 20
  buffers that synthesis (``cell_6311`` to ``cell_6380``) and the repair
  strung along the slot select's fan-out, to ``histogram[3][131]``. The
  flow takes out only the resizer's chains. Before the ECO the core stood
  at -0.113 ns, and the ECO's repair and reroute left it at -0.691 ns.
* electrical: 383 pins over the slew limit at ss, worst 2.148 ns, all
  behind ``u_core.u_buffer_manager0.cell_5156``, an o21ai_2 that drives one
  o22ai_4 46 um away through 121 fF after the ECO's reroute.
* clock slew at tt: 180.64 ps at 112 of 7,564 clock pins.
* crossings: ``rst_n`` into the reset synchronizers was unlisted in
  ``shift``; the configuration now lists it.
* record: the figures moved from those recorded for route-2.

The project's clock-tree check read the core skew as 0.822 ns at ss
(insertion 3.135 ns) and the channels as 0.342 / 2.061 ns and 0.182 /
1.972 ns. The floorplan and scan check failed 13 items on this database,
because it followed scan paths and scan_en only through buffers, while
the scan shift simulation passed all eight chains and the four-state check
passed. The check now follows delay cells and inverters and passes all 67
items here, and it still fails on the broken copy.


Sign-off run of ``route-6``
---------------------------

``route-6``'s ECO stopped three times before it ran through, and each
cause is fixed in the flow: DRT-0352 on the second incremental route for
the antenna buffers (the buffers now go in with the repair), an sdfrtp_1
that the repair sized up while it stood FIRM and so overlapped its
neighbour (DPL-0033 at the next antenna round; a resized FIRM cell may now
move), and DRT-0352 again on the ECO's second antenna round, after guides
that the antenna repair had saved (the route now runs the global route
again once and retries). The run went on from its antenna checkpoint with
the fixed scripts, so its ECO, fill and GDS come from commit 8644626 and
later, and its stages up to the clock tree from ``route-5``.
``runs/route-6/routing_progress.txt`` and ``runs/route-6/timing.txt``
hold its progress and timing.

``signoff run signoff/regent_sova.toml -j 12 --record`` on commit be9daa2,
with ``make views check-views picture RUN_NAME=route-6`` and the project's
own checks beside it (``runs/route-6/signoff.txt``):

.. code-block:: text

   SIGNOFF FAIL regent_sova (not signed off): 22 passed; failed: routing, lvs, slack; open: antenna, drc, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - ``route-6``
     - ``route-5``
     - ``route-2``
   * - setup, func, ss
     - -0.509 ns, 48 endpoints
     - -0.734 ns, 102 endpoints
     - -0.510 ns, 1,313 endpoints
   * - hold, shift
     - passes
     - passes
     - -0.092 ns (ff)
   * - clock slew, tt
     - 180.74 ps at 112 pins
     - 180.64 ps at 112 pins
     - 183.4 ps at 325 pins
   * - electrical
     - 285 pins, worst 1.655 ns
     - 383 pins, worst 2.148 ns
     - 39 pins, worst 1.0 ns
   * - antenna
     - 1 net (ratio 438.7)
     - passes
     - 88 nets
   * - routing, lvs
     - clean
     - clean
     - 13 violations, 3 shorts
   * - drc
     - 2 npc.2
     - 2 npc.2
     - 5 m1.2, 1 m4.2
   * - core skew / insertion, ss (own check)
     - 0.586 / 3.225 ns
     - 0.822 / 3.135 ns
     - 0.788 / 3.712 ns

Routing and LVS fail only because their pending rows have nothing left
under them, and those rows are gone. The core's setup miss is buffer
manager 1's slot select chain (``update_slot[1]`` through about 20
buffers). Before the ECO the routed, extracted core stood at +0.042 ns and
the flow counted 20 slews; after it -0.474 ns and 240, because the ECO's
reroute left ``update_slot[1]``'s net at 128 fF and
``u_core.u_buffer_manager0.cell_5156``'s at 88.7 fF, the same two nets as
in ``route-5``. Why the router lengthens exactly these nets was not traced.
The two npc.2 markers stand at the west edges of two and2_0 cells in the
ch0 region. The power estimate is 128.2 mW at tt, and the static IR drop
0.0455% (0.819 mV). Gatesim passed 24 of 24, the stop-restart runs on the
final netlist among them (``doc/stop_restart.rst``). The floorplan and scan
check (67 items), the four-state check, the scan shift through all eight
chains and the utilization (45.99%) pass, and the clock-tree check fails
only on the three ``rst_n`` second stages without a removal check. The
picture is ``runs/route-6/layout.png``.

Read on route-6's extracted tt parasitics in OpenROAD, the register clock
pins over 150 ps hang on ``clkinv_4`` leaves that drive 20 to 25 registers
each in the core's west half (``core_clk_hub_0_1_1_0_1`` at 0.181 ns,
``core_clk_hub_0_1_0_0_3`` at 0.179 ns). The tree stage sizes leaves
against 0.18 ns at ss on placement estimates, which leaves no margin once
the wires are extracted.


Tracing route-6's misses
------------------------

Each of route-6's open items was read on its databases before the next
run. The records of the trials are ``runs/route-6/eco_trials.txt``.

* Setup and electrical. The net from
  ``u_core.u_buffer_manager1.update_slot[1]`` had 70 um of met1 and 13 um
  of met2 after the antenna stage (17.7 fF of wire at ss) and 505 um on
  met1 to met4 after the ECO (111.9 fF), its wires reaching 200 um south to
  y = 603 um. The ECO's repair had sized ``histogram[0][124]``, one of its
  loads, from sdfxtp_1 to sdfxtp_2, and legalizing moved that flip-flop
  38 um, so the ECO stripped the net and its global route went round
  congestion. ``cell_1581`` of the same unit, whose clkbuf_4 driver
  carried 244 fF in sign-off, went the same way. Replayed on route-6's
  antenna database (trial 1), the ECO's incremental global route rerouted
  126 nets, and 39 of the stripped nets had guides more than 50 um beyond
  their pins' box. A full global route after it (trial 2) routed only the
  345 nets without wires and detoured 46. With each resize undone whose
  cell moved more than 3 um (trial 3, commit e2f8a58), 13 resizes went
  back, ``u_core.u_buffer_manager0.cell_5156`` (the other long net of
  route-5 and route-6) and ``histogram[0][124]`` among them, 77 nets were
  rerouted, and ``update_slot[1]``'s guides stayed within 4.2 um of its
  pins. The 29 detours left were mostly the nets of the ECO's 22 buffers
  at SRAM inputs, which run from drivers up to 560 um away.
* The setup path itself runs through 18 buffers in series from
  ``update_slot[1]`` (synthesis cells ``cell_6311`` to ``cell_6380`` and
  the resizer's buffers between them), 8 of its 12 ns: ABC buffers a wide
  net as a chain, and the repairs size the chain up but keep it.
* SRAM inputs. On route-6's scan clock database, 190 ``din0`` pins and 4
  chip selects of the seven SRAMs lie on nets over 200 um (99 over
  400 um); the address pins have their own drivers beside them. The
  antenna stage left 23 ``din0`` pins of ``u_buffer_manager0.u_hard`` over
  the met4 side-area limit, and extracted slews on ``din0`` pins reached
  0.81 ns at ss (limit 0.75 ns).
* npc.2. Both markers lie where a ``decap_12`` of the filler placement
  abuts the west edge of an ``and2_0``. Legalization leaves a free site on
  each side of the padded cells, and the filler placement filled it with
  decap cells, whose NPC shape reaches the cell edge; ``fill_1`` has none.
* Clock slew at tt: see the end of the previous section.

The fixes, in commits 773646f to b5ccee5:

* the clock delay stage sizes leaves up on global routes until every
  clock pin is within 0.18 ns at ss, before it delays branches; on
  route-6's tree this sized 79 leaves, then 7, then none;
* the global route stage buffers every SRAM input on a net over 100 um
  (half perimeter) beside its pin before the routes; on route-6's scan
  clock database that is 196 pins, with at most 15 um of legalizing
  displacement;
* the ECO undoes a resize whose cell legalizing moved more than 3 um;
* the finish stage puts a ``fill_1`` in the free site on each side of a
  padded cell before the filler placement; on route-6's ECO database 275
  of them, and both npc.2 spots then have a ``fill_1`` between the
  ``and2_0`` and the decap cells;
* the floorplan stage takes the 2,279 buffers of synthesis out, once the
  core is sized from the synthesized cells (the die is unchanged), so
  that the resizer buffers each wide net after global placement as a tree
  by location.

``route-7`` (commit b5ccee5) and ``route-8`` (commit 2bd9a3d, the same
without the last change) each ran ``make signoff`` from a clean checkout,
side by side on the 15 cores.


Runs ``route-7`` and ``route-8``
--------------------------------

Both started at 05:10 from clean checkouts, 6 threads in each stage and 7
in detailed routing, side by side. ``route-7`` reached the GDS 1 h 46 min
later; its whole ``make signoff`` (views, their check, the picture, the
sign-off command and the project's own checks) took 8,348 s. ``route-8``
was stopped in its antenna stage once ``route-7``'s sign-off had run.
Timing is in ``runs/route-7/timing.txt``, the routing progress and the
stages' own lines in ``runs/route-7/routing_progress.txt``.

.. list-table::
   :header-rows: 1

   * - stage
     - ``route-7`` (b5ccee5)
     - ``route-8`` (2bd9a3d)
   * - clock delay stage, leaves sized up
     - 56, 30, then 44 at clkinv_16 still over 0.18 ns at ss
     - 74, 50, then 55 at clkinv_16 still over
   * - core sinks' spread on global routes, ss
     - 0.683 ns before the branch delays, 0.447 ns after (70 buffers)
     - 1.448 ns before, 0.687 ns after (35 buffers)
   * - clock pin slew at tt on global routes (read outside the flow, in
       an OpenROAD session with the tt Liberty on the scan clock
       checkpoint)
     - worst 115 ps, none over 150 ps
     - worst 133 ps, none over 150 ps
   * - SRAM inputs buffered before the global route
     - 197
     - 196
   * - setup at ss after the global route's repair: ch0 / ch1 / core
     - +0.012 / +0.051 / +0.056 ns
     - +0.563 / +0.582 / +0.111 ns
   * - detailed route
     - clean after 9 passes, 20 min
     - clean after 15 passes, 46 min
   * - antenna stage
     - 45 nets, then 2, then 0 (13 min)
     - 67 nets, then 7; stopped
   * - routed and extracted, before the ECO: ch0 / ch1 / core, hold ss /
       ff
     - +0.262 / +0.278 / +0.422 ns, +0.244 / +0.074 ns; 30 slews, all on
       nets with diodes
     -
   * - ECO, functional round
     - 61 slews found; 49 resized, 18 of them undone, 9 buffers; 128 nets
       routed again, clean after 5 passes, no antenna net
     -
   * - ECO, shift round
     - 27 hold buffers; 54 nets rerouted, clean after 4 passes
     -
   * - final, extracted
     - +0.263 / +0.257 / +0.414 ns, hold +0.244 / +0.074 ns, no slew or
       capacitance over its limit
     -

With the synthesis buffers gone, the channels' worst paths after the
global route were the lock inputs into the crossing FIFO entries (input
budget 4.8 ns, a 1.13 ns hold delay cell on ``ch0_lock``, then six of the
resizer's slew buffers in series), and the channels had far less margin
than in ``route-8``; after the detailed route and extraction they stood at
+0.26 ns. The core gained most: +0.422 ns before the ECO against +0.042 ns
in ``route-6``. The ECO undid 18 resizes and stripped and routed again 128 nets,
against 336 in ``route-6``, and left timing within 0.03 ns of what it
found.

The first ``make signoff`` (``runs/route-7/signoff.txt``) ended in SIGNOFF
FAIL with 24 checks passed: antenna, drc, slack, clocks and electrical
failed only because their pending rows had nothing left under them, and
record because the figures had moved from ``route-6``'s (setup slack
+0.250 ns against -0.509 ns, wire length 2.32 against 2.67 m). Routing,
LVS, DRC (no npc.2), antennas, setup and hold in both modes at every
corner, clock slew at tt, electrical, crossings, gatesim (24 of 24), IR
drop and power all passed. The project's own checks on the final
database: floorplan and scan check 67 of 67, four-state PASS, scan shift
through all eight chains PASS, utilization 45.99%, and the clock-tree
check passes skew and insertion at ss and ff (core 0.518 / 3.025 ns,
ch0 0.244 / 2.013 ns, ch1 0.164 / 1.951 ns at ss) and fails only on the
three ``rst_n`` second stages without a removal check (row
``rst_n-removal``).


Sign-off and release of ``route-7``
-----------------------------------

The five pending rows that nothing failed under were removed (commit
e9111e0, which changes no flow file), and in ``route-7``'s checkout at
that commit ``signoff run signoff/regent_sova.toml --record`` on the same
final database gave::

   SIGNOFF PASS regent_sova: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures went into ``runs/signoff.csv`` (commit 655fc25). In the same
checkout at 655fc25, ``signoff run signoff/regent_sova.toml --release``
gave (``runs/route-7/release.txt``)::

   SIGNOFF PASS regent_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is release 1.0. Against ``route-6``'s sign-off run: setup at ss
+0.250 ns (was -0.509 ns), clock slew at tt 105.62 ps (was 180.74 ps),
no slew or capacitance over its limit (was 285 pins), no antenna net (was
1), no DRC marker (was 2 npc.2), wire length 2.32 m (was 2.67 m), power
129.0 mW (was 128.2 mW), IR drop 0.0455% (unchanged). The gatesim
stop-restart runs on the final netlist are in
``runs/route-7/gatesim_stop_restart.txt``. The sign-off command's notes
say what it left out: density rules, the SRAMs' insides (black boxes in
DRC and LVS), equivalence only with ``scan_en`` at 0 and with 30 of 23,488
compare points on 20,000 random cycles, and glitch power.
