Integration notes
=================

``regent_sova`` is one flat hard block with seven SRAMs. You place eight of
them in the controller, one for each pair of verify-head tracks. This note
gives what the block needs from its surroundings: clocks, resets, the lock
and clock-stop sequence, scan, and the views that come with the layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - ``ch0_clk``, ``ch1_clk``
     - read channel timing recovery
     - 12.048 ns
     - asynchronous to each other and to ``core_clk``
   * - ``core_clk``
     - SoC fabric, shared with decoder and formatter
     - 13.333 ns
     -
   * - ``scan_clk``
     - tester
     - 40 ns
     - only while ``test_mode`` is high

The block's clock trees start at the ports. Skew within a tree is held to
0.5 ns on the channel clocks and 0.7 ns on ``core_clk``, and insertion delay
to 3.5 ns and 4.0 ns. Port budgets count from the mean arrival at the
registers, so you budget the interfaces as if the clock reached every
register at that mean. Use the SDC of each mode that the Makefile writes
with the views: ``func`` (``test_mode`` and ``scan_en`` 0) and ``shift``
(``test_mode`` 1, ``scan_en`` an input on ``scan_clk``).

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously in each
domain, two edges after it rises. Hold it low for at least four cycles of
each running clock. A channel whose clock is stopped when ``rst_n`` rises
stays in reset until its clock runs, and that has no effect on the other
channel or the core.

Keep ``rst_n`` low across every change of ``test_mode``. The clock muxes are
plain muxes, so the change can make a runt pulse, and the flip-flops that
only ``rst_n`` resets keep scan data after shift.

Lock and clock stop
-------------------

``chc_lock`` is launched on ``chc_clk`` like the samples, with the same
4.8 ns budget. It must fall before the channel clock stops or misbehaves,
and rise only once the clock runs cleanly again. While it is low, the
channel datapath is held in reset. The sequence count, the branch levels and
the FIFO pointers survive, so a stop never disturbs the other channel or the
core.

A codeword is complete when its last word reaches the FIFO, 1,958 channel
cycles after its first sample. If lock falls first, the codeword is requested
for rewrite (reason 2). So is any codeword that had started but had not
reached the FIFO, and the requests appear while the channel is stopped, a few
core cycles after the core sees the stop. After lock rises again, the channel
grades from the first codeword that starts after lock, including one that
starts with the first locked sample.

A stop shorter than about 10 core cycles may be missed by the core. The
interrupted codeword is then closed when the next header arrives, and that
next codeword is requested as well.

Decoder and formatter
---------------------

The decoder must end the report of a codeword within 5,000 core cycles of
its last hard-decision word when codewords run back to back. Later reports
can find their codeword given up, and it is then requested as not graded.
The formatter can stall ``rw_ready`` for as long as it needs. The queue holds
256 requests, after which ``rpt_ready`` falls, and the buffer managers hold
their channel's requests as a run of sequence numbers, so none is lost.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 and 1 in
channel 0, 2 and 3 in channel 1, 4 to 7 in the core. In ``shift`` mode every
domain runs on ``scan_clk``, every reset synchronizer output is held
inactive, and the SRAM chip selects are held off. ``scan_clk`` reaches
the three domains' registers together (within about 0.15 ns of their mean
arrivals at ss), through legs of its own to the clock muxes, so drive and
strobe the scan ports on ``scan_clk`` as one clock. Change ``scan_en``
only while ``test_mode`` is high. It is timed in ``shift`` on ``scan_clk``
with 16 ns outside the block, for the shift and the capture cycle, and held
at 0 in ``func``.

Power
-----

The static IR-drop limit of 3% on each rail is taken by this block alone.
If you build a hierarchy above it, share the limit between the levels,
because their drops add. SRAM power is an estimate: 5 mW per macro on top of
the clock-pin energy that the typical-only Liberty view charges.

Views
-----

``make views`` writes the hand-off views from the final routed database
under ``build/regent_sova/views``, which it clears first. Give the run's
name in ``RUN_NAME`` (for example ``make views RUN_NAME=route-2``);
without it the views say ``unnamed``. Every view names the run and the
commit that made it, the short hash of ``HEAD`` with ``-dirty`` added when
the checkout has changes. Where the format has no header, a text file
beside the view carries them. The views are never committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - built from
     - run and commit
   * - layout
     - ``regent_sova.gds``
     - copy of the GDS that ``make finish`` streams from the final database
     - ``regent_sova.gds.info`` beside it, with the GDS checksum (SHA-256)
   * - abstract
     - ``regent_sova.lef``
     - ``write_abstract_lef`` on the final database, with the keep-out opened
     - ``#`` lines at the top
   * - netlist
     - ``regent_sova.v``
     - final database, without supply pins, decap, fill and tap cells
     - ``//`` lines at the top
   * - netlist with supplies
     - ``regent_sova_supplies.v``
     - final database, with supply pins and decap cells, without fill and
       tap cells
     - ``//`` lines at the top
   * - parasitics
     - ``regent_sova_ss.spef``, ``regent_sova_tt.spef``,
       ``regent_sova_ff.spef``
     - OpenRCX on the final database with the maximum, nominal and minimum
       rules of the PDK
     - ``//`` lines before ``*SPEF``
   * - constraints
     - ``regent_sova_MODE_CORNER.sdc`` for modes ``func`` and ``shift`` and
       corners ``ss``, ``tt`` and ``ff``
     - the project's constraints of the mode, read on the final database
       with that corner's parasitics and written by ``write_sdc``, port
       delays resolved to numbers
     - ``#`` lines at the top, with the reference registers and their
       arrivals
   * - timing model
     - ``regent_sova_MODE_CORNER.lib`` for the same modes and corners
     - ``write_timing_model`` on the final database with that corner's
       parasitics and the mode's constraints, driving cell left out
     - the library's ``comment`` attribute

The abstract blocks every layer from the wells to met5 over the whole die,
except li1 to met3 over the keep-out at the south end of the west edge.
You place the read channel's trim fuse bank in the keep-out and route to it
on those layers, which the block leaves empty. The block's own met4 and met5
cross the keep-out. The wells stay blocked, because the nwell of the cells
beside the keep-out reaches 0.19 um into it. The pins lie on the edges
given in the specification (Floorplan).

The project's constraints give each port budget against the clock arrival
at a register near the middle of that clock's tree, found when they are
read. The hand-off constraints state the same budgets against the ideal
clock edge. Each input delay has the register's arrival at the corner added
and each output delay has it taken away, the late arrival for ``-max`` and
the early one for ``-min``, as the timer does with a reference register.
The arrivals differ by corner, so there is one file for each mode and
corner, and its header names the registers and the arrivals taken. The
files source nothing and name no internal pin. ``make check-views`` reads
each one back in a session of its own with the netlist, that corner's
parasitics, the cell Liberty and the SRAM Liberty as the PDK ships it. It
fails on any warning or error from the timer, on a line that sources or
opens a file, and on a reference pin. ``make check-views-fail`` runs the
same check on a copy that sources a file, which must fail.

The timing models differ between the modes, because the functional mode
clocks the block on ``ch0_clk``, ``ch1_clk`` and ``core_clk`` and the shift
mode on ``scan_clk`` alone, with ``test_mode`` high. Use the model of the
mode that you time. Each corner's model is written in a session of its own,
because with several corners loaded the fast model takes the slow corner's
clock-to-output. The models carry no port delays, no driving cell and no
derates, the SRAMs' 10% included, so your own drivers, budgets and derates
apply on top of them.

SRAM timing rests on typical-only models with a 10% derate, so every timing
figure that involves an SRAM is an estimate.
