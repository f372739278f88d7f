First clock trees and global route
==================================

Run ``cts-1``: ``make cts`` and ``make global-route`` on the placed database
of ``place-1`` with the flow's clock tree stage (a buffered hub per clock
with the fan-outs of ``tree_fanouts`` in the settings, reset trees buffered
first), then the SDC read again with ``clock_tree_built`` set, and setup and
hold repair. The project's clock tree check (``scripts/clock_tree.tcl``) read
the clock-tree database with wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion (limit)
     - skew (limit)
   * - ch0_clk, ss
     - 2.023 ns (3.5)
     - 0.156 ns (0.5)
   * - ch1_clk, ss
     - 2.083 ns (3.5)
     - 0.224 ns (0.5)
   * - core_clk, ss
     - 3.550 ns (4.0)
     - 0.662 ns (0.7)
   * - ch0_clk, ff
     - 0.773 ns
     - 0.074 ns
   * - ch1_clk, ff
     - 0.792 ns
     - 0.095 ns
   * - core_clk, ff
     - 1.336 ns
     - 0.288 ns

The SRAM clock pins arrive at 2.94 to 3.26 ns at ss. A stock tree tried
earlier gave 6.6 ns of insertion on ``core_clk`` with the SRAM pins at 6.2
to 6.4 ns, which is what the hub design fixed.

Reset recovery and removal are positive on every checked endpoint at both
corners. The worst removal is 0.057 ns at ff
(``u_ch1.u_survivor.difference_copy[71]``). The check fails only because
three endpoints have no removal check at all: the second stages of the
reset synchronizers that ``rst_n`` clears, whose hold check the SDC drops.
That item is open in ``signoff/pending``.

Setup after the tree and after global route did not close at ss:

.. list-table::
   :header-rows: 1

   * - clock at ss
     - after the tree and repair
     - after global route and repair
   * - ch0_clk
     - -0.294 ns (997 endpoints)
     - -1.952 ns (1,868 endpoints)
   * - ch1_clk
     - -0.281 ns (608 endpoints)
     - -0.852 ns (1,572 endpoints)
   * - core_clk
     - +0.249 ns
     - -0.166 ns (17 endpoints)
   * - hold
     - +0.249 ns
     - +0.281 ns

Most failing endpoints are scan flip-flops whose ``SCE`` pin is reached
from ``scan_en``. The functional SDC gives ``scan_en`` an input delay on all
three clocks, so a path launched on ``core_clk`` is also timed into the
channel flip-flops as a crossing, bounded to 12 ns from the mean clock
arrival, which leaves about 3 ns for a tree over 7,400 pins. In functional
mode ``scan_en`` is held low, so these paths are not real, but the
constraint must change to say so. The second group is the
add-compare-select to ``difference_copy`` path, at -1.92 ns after global
route against +0.18 ns after placement with ideal clocks. The global
router's first try left 630 overflows on the east side of the ch0 region,
where the nets that leave for the core turn around row A, so routed wires
there are longer than placement estimated. Layer adjustments of 0.25 and
0.20 on met1 and met2 brought the overflow to 41.

Neither miss was fixed in this run. Both are open, with the constraint
change for ``scan_en`` and a placement that relieves the ch0 region's east
side as the next steps.

Core tree trials on the placement of route-2
============================================

Runs ``cts-t1`` to ``cts-t4`` rebuilt only the clock trees (``flow/clock_tree.tcl``,
6 threads) on the placed database of ``route-2`` and measured them with the
project's clock tree check on wires estimated from placement. Slew at tt was
read in sessions of their own with the tt library. With the route-2 tree
rebuilt by the old script, the same estimate on route-2's routed database
with sign-off's tt extraction gives the 325 pins and 183.4 ps that sign-off
reported.

All 325 slow pins of route-2 hang on 15 ``clkinv_4`` leaves that drive 18 to
26 registers over 74 to 140 um. Thirteen of them sit under
``core_clk_hub_0_1``, in the dense buffer manager and configuration register
area, which arrives early, so the balancing sized it down. The balancing
checked slew only before each size-down, and after four rounds 222 core
inverters were ``clkinv_4``. The core skew of 0.900 ns came from
``core_clk_hub_1_1_2_3``, a ``clkinv_16`` in the grader that drove 13
inverters at 0.584 ns.

The fix gives a group whose registers span more than 200 um an inverter of
its own above its leaves, halves an inverter on the three levels above the
leaves when its estimated load passes 0.28 pF, sizes every stage for 0.18 ns
at the register pins at ss before balancing, and undoes any size-down that
breaks a limit.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``cts-t1``
     - wide groups with inverters of their own
     - ``core_clk_hub_1_1_2`` drove nine ``clkinv_16`` over 1,002 um at 0.626 ns
   * - ``cts-t2``
     - load halved on every level
     - the hub cut into five, the root repeater at 0.82 ns
   * - ``cts-t3``
     - load halved on the lowest two levels
     - ``core_clk_hub_1_1`` drove seven inverters at 0.715 ns
   * - ``cts-t4``
     - load halved on the three levels above the leaves, root ``clkinv_16``
     - skew and insertion below

.. list-table::
   :header-rows: 1

   * - clock, corner
     - skew, route-2 tree (ns)
     - skew, cts-t4 (ns)
     - insertion, route-2 tree (ns)
     - insertion, cts-t4 (ns)
   * - ch0_clk, ss
     - 0.203
     - 0.203
     - 2.057
     - 2.057
   * - ch1_clk, ss
     - 0.183
     - 0.183
     - 2.056
     - 2.056
   * - core_clk, ss
     - 0.900
     - 0.479
     - 3.915
     - 3.551
   * - core_clk, ff
     - 0.354
     - 0.199
     - 1.454
     - 1.343

Register clock pins over 150 ps at tt fell from 344 to none (worst 110.2 ps,
in ch0, against 189.7 ps), and the core's setup after the tree's repair from
-0.199 to -0.074 ns at ss, for 2,913 um2 more cell area. These are estimates
from placement; the routed figures are in the record of the next full run.
The check still fails on its removal item, for the three second-stage
synchronizer flip-flops that ``rst_n`` clears.

Core tree upper levels on global routes
=======================================

A global route of the clock-tree database of ``route-3`` showed that the
load sharing of ``cts-t4`` had left the levels above it unchecked. The
copies hang on their parent's net, so ``core_clk_hub_1`` drove six
``clkinv_16`` over 2,922 um of spanning tree (0.82 pF), and its loads saw
1.47 ns of slew at ss. The half perimeter (1,757 um) had undercounted that
wire. Routed nets of the tree carry 0.19 to 0.22 fF per micron of their
spanning tree.

Runs ``cts-u1`` to ``cts-u4`` rebuilt the trees on the placement of
``route-3`` (3 threads) and were judged on a global route of their own with
the flow's layer adjustments. The load is now estimated from the spanning
tree from the driver to its loads, every inner level is shared bottom-up,
the root repeater's copies stand beside it halfway along the root wire,
and the balance window is 0.30 ns over up to ten rounds.

.. list-table::
   :header-rows: 1

   * - measure
     - ``route-3``
     - ``cts-u1``
     - ``cts-u2``
     - ``cts-u3``
     - ``cts-u4``
   * - core skew ss / ff, placement (ns)
     - 0.779 / 0.315
     - 0.850 / 0.363
     - 0.726 / 0.318
     - 0.708 / 0.310
     - 0.674 / 0.291
   * - core insertion ss, placement (ns)
     - 3.734
     - 3.597
     - 3.667
     - 3.132
     - 3.098
   * - core latency at ss on global routes (ns)
     - 2.909 to 4.588
     - 2.648 to 3.595
     - 2.702 to 3.718
     - 2.266 to 3.206
     - 2.279 to 3.179

In ``cts-u1`` the repeater copies stood at their hubs and the root drove
2,555 um to one of them (0.64 ns on routes); in ``cts-u2`` four root
inverters loaded the clock mux to 0.75 ns. With ``cts-u4`` no tree
inverter's loads see more than 0.446 ns at ss on routes (seven pins were
over 0.75 ns), and the channel trees are unchanged. The core skew on
global routes is still 0.90 ns at ss against 0.7 ns: the early end is the
registers beside the read ports of ``u_buffer_manager1``'s SRAMs, and the
balancing works on placement estimates only. ``cts-u4`` has not been
routed in detail.


Core tree branches delayed on global routes
-------------------------------------------

The tree of ``cts-u4``, built again on the placement of ``route-5``, spread
the core sinks from 2.451 to 3.401 ns at ss on global routes (0.950 ns,
against 0.7 ns). The earliest leaves lie in the north-east of the core
(``core_clk_hub_1_1_3_3_*`` near (2,270, 1,800) um), the latest in the
south-west (``core_clk_hub_0_0_*`` near (700 to 1,020, 500 to 820) um),
whose upper levels reach them round row B and C's SRAMs: the leaf inputs
there arrive 0.97 ns after those in the north-east. The trials were made on
copies of ``route-5``'s checkpoints.

* Sizing the early branches' inverters down on global routes, as the tree
  stage does on placement estimates: 21 inverters sized down and 146 sizes
  undone for slew over seven rounds, and the spread stayed at 0.950 ns.
  The repair after it stopped with EST-0104 in the same session.
* A clock delay cell (``clkdlybuf4s15_2``) in front of each branch early by
  more than 0.30 ns, slowed one size each round: the latest sinks rose to
  4.372 ns, over the 4.0 ns insertion limit, because the larger cells
  overshot.
* One ``clkbuf_2`` in front of each early branch per round with a window
  of 0.25 ns: each buffer added about 0.48 ns, more than the window, and the
  latest sinks rose round by round to 4.027 ns.
* One ``clkbuf_4`` per round in front of each branch early by more than
  0.45 ns, in a stage of its own between the tree and the scan clock
  (``flow/clock_delay.tcl``), run ``route-6``: 64 buffers in three rounds,
  176 s.

.. list-table:: core sinks at ss on global routes, run ``route-6``
   :header-rows: 1

   * - round
     - buffers placed
     - earliest (ns)
     - latest (ns)
     - spread (ns)
   * - before
     -
     - 2.451
     - 3.401
     - 0.950
   * - 1
     - 39
     - 2.667
     - 3.392
     - 0.725
   * - 2
     - 16
     - 2.836
     - 3.392
     - 0.556
   * - 3
     - 9
     - 2.923
     - 3.392
     - 0.469

The core's setup at ss on these routes went from -0.452 ns (19 endpoints)
to -0.325 ns (8 endpoints) before any repair, and the channel trees were
not changed.
