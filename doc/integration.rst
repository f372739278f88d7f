Integration notes
=================

``regent_sova`` is one flat hard block with seven SRAMs. You place eight of
them in the controller, one for each pair of verify-head tracks. This note
gives what the block needs from its surroundings and the views that come
with the layout.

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
     - 12.048 ns at the fastest, slower as the tape slows
     - asynchronous to each other and to ``core_clk``
   * - ``core_clk``
     - SoC fabric, shared with decoder and formatter
     - 13.333 ns
     -
   * - ``scan_clk``
     - tester
     - 40 ns
     - only while ``test_mode`` is high

The block's clock trees start at the ports. The limits on skew within a
tree are 0.5 ns on the channel clocks and 0.7 ns on ``core_clk``, and on
insertion delay 3.5 ns and 4.0 ns. The figures reached are under Measured
figures. Use the SDC of each mode that the Makefile writes with the views:
``func`` (``test_mode`` and ``scan_en`` 0) and ``shift`` (``test_mode`` 1,
``scan_en`` an input on ``scan_clk``).

Pins
----

Each group of pins sits on the edge that faces the logic it serves. Pins on
the west and east edges are on met3, and pins on the north and south edges
on met2. The table lists each group in the order in which it is placed
along its edge. The abstract gives the exact position of every pin.

.. list-table::
   :header-rows: 1
   :widths: 8 42 8 14 28

   * - edge
     - ports, in order
     - layer
     - pitch
     - position
   * - west
     - ``ch0_sample[0]`` to ``ch0_sample[2]``, ``ch0_lock``, ``ch0_clk``,
       ``ch0_cw_start``, ``ch0_sample[3]`` to ``ch0_sample[5]``, south to
       north
     - met3
     - 8.0 um
     - centred on the ch0 region, the upper third of the edge, with
       ``ch0_clk`` in the middle
   * - west
     - ``ch1_sample[0]`` to ``ch1_sample[2]``, ``ch1_lock``, ``ch1_clk``,
       ``ch1_cw_start``, ``ch1_sample[3]`` to ``ch1_sample[5]``, south to
       north
     - met3
     - 8.0 um
     - centred on the ch1 region, the middle third of the edge, with
       ``ch1_clk`` in the middle
   * - north
     - ``hd_data[31]`` to ``hd_data[0]``, ``hd_tag[9]`` to ``hd_tag[0]``,
       ``hd_valid``, ``hd_ready``, ``core_clk``, ``rpt_data[31]`` to
       ``rpt_data[0]``, ``rpt_type[1]``, ``rpt_type[0]``, ``rpt_valid``,
       ``rpt_ready``, west to east
     - met2
     - 4.60 um, or less in whole 0.46 um steps where the band is narrower
       (2.30 um in run ``route-1``)
     - centred on the band between the east end of SRAM row A and the
       core's east edge
   * - east
     - ``rw_data[31]`` to ``rw_data[0]``, ``rw_valid``, ``rw_ready``, south
       to north
     - met3
     - 9.20 um
     - centred level with the rewrite queue SRAM at the east end of row B
   * - south
     - ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_out[3]``, then
       ``scan_clk``, ``test_mode``, ``scan_en``, ``rst_n``, then
       ``scan_in[4]``, ``scan_out[4]`` and so on to ``scan_out[7]``, west to
       east
     - met2
     - 9.20 um
     - the first pin 60 um east of the keep-out

The keep-out takes the south-west corner of the die, from the die's
origin to x = 494.50 um and y = 682.72 um (run ``route-2``). Its east edge
lies a fifth of the core width east of the core's west edge, and its top a
third of the core height above the core's bottom edge, rounded to sites and
rows. It holds no rows, cells, taps or macros. Its routing blockages on li1
to met3 stop 0.48 um (one rail width) short of its top edge, so that the
met1 rail of the row above stays whole. Below that, only the block's met4
and met5 cross it.

Port budgets
------------

Every budget is the time outside the block. An input delay is the latest
time after the clock edge at which the signal may reach the pin, and an
output delay is the time that your logic needs from the pin before the next
edge. The edge is the clock's arrival at the block's reference register,
the register whose arrival lies nearest the mean arrival over all registers
of that clock at every corner. You budget the interfaces as if the clock
reached every register at that mean. Every minimum delay is 0 ns. The rest
of the period, less the setup uncertainty, is the block's own (Regent-SOVA
specification, Sizes and margins).

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 12 26

   * - mode
     - ports
     - direction
     - clock
     - delay outside the block
   * - ``func``
     - ``ch0_sample``, ``ch0_cw_start``, ``ch0_lock``
     - in
     - ``ch0_clk``
     - 4.8 ns
   * - ``func``
     - ``ch1_sample``, ``ch1_cw_start``, ``ch1_lock``
     - in
     - ``ch1_clk``
     - 4.8 ns
   * - ``func``
     - ``rpt_data``, ``rpt_type``, ``rpt_valid``
     - in
     - ``core_clk``
     - 6.7 ns
   * - ``func``
     - ``rpt_ready``
     - out
     - ``core_clk``
     - 6.7 ns
   * - ``func``
     - ``hd_data``, ``hd_tag``, ``hd_valid``
     - out
     - ``core_clk``
     - 6.0 ns
   * - ``func``
     - ``hd_ready``
     - in
     - ``core_clk``
     - 6.0 ns
   * - ``func``
     - ``rw_data``, ``rw_valid``
     - out
     - ``core_clk``
     - 7.3 ns
   * - ``func``
     - ``rw_ready``
     - in
     - ``core_clk``
     - 7.3 ns
   * - ``func``
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in / out
     - ``ch0_clk``
     - 4.8 ns
   * - ``func``
     - ``scan_in[3:2]``, ``scan_out[3:2]``
     - in / out
     - ``ch1_clk``
     - 4.8 ns
   * - ``func``
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - in / out
     - ``core_clk``
     - 5.3 ns
   * - ``shift``
     - ``scan_en``, ``scan_in``, and the functional inputs above
     - in
     - ``scan_clk``
     - 16 ns
   * - ``shift``
     - ``scan_out``, and the functional outputs above
     - out
     - ``scan_clk``
     - 16 ns
   * - both
     - ``rst_n``
     - in
     - none
     - at most 12 ns to the reset synchronizers, no hold check

In ``func``, ``test_mode`` and ``scan_en`` are held at 0, and in ``shift``
``test_mode`` is held at 1. The scan ports keep a budget in ``func``, 40% of
the period of their chains' clock, because the sky130 scan flip-flops check
their scan data pin against the clock whatever the enable holds. In
``shift`` the tester drives and strobes the functional ports on
``scan_clk`` as well. Every port is registered inside the block, so no path
runs from an input port to an output port.

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously in each
domain, two edges after it rises. Hold it low for at least four cycles of
each running clock. A channel whose clock is stopped when ``rst_n`` rises
stays in reset until its clock runs, and that has no effect on the other
channel or the core.

Each domain's reset synchronizer clears its second stage from its first
stage alone (Regent-SOVA specification, Reset synchronizer), so ``rst_n``
reaches only the five first stages. The clear of each second stage is
launched by the domain clock, and its recovery and removal are timed in
both modes. On the released database (run ``route-19``) the second stages'
removal slack is +0.595 to +0.620 ns at ss and +0.163 to +0.171 ns at ff,
and their recovery slack +10.890 to +12.141 ns at ss in ``func``.

Keep ``rst_n`` low across every change of ``test_mode``. The clock muxes are
plain muxes, so the change can make a runt pulse, and the flip-flops that
only ``rst_n`` resets keep scan data after shift.

Resetting one domain
~~~~~~~~~~~~~~~~~~~~

You can reset either channel alone, in one of two ways. Both reset the
channel datapath (branch-metric unit, add-compare-select array, path
memory, packer and the channel's status bit) and nothing else. The input
stage with its sequence count, the configuration receiver with the branch
levels, and the write side of the crossing FIFO are reset by ``rst_n``
alone and keep their state.

* Hold ``chc_lock`` low. The datapath is cleared asynchronously while lock
  is low, whether or not the clock runs, and released on ``chc_clk`` in
  time for the first sample captured with lock high. This is the stop that
  Lock and clock stop describes.
* Send a soft reset on the report stream: a configuration beat
  (``rpt_type`` 0) with opcode 5 in ``rpt_data[31:28]`` and bit 0 set for
  channel 0, bit 1 for channel 1, or both. Send it only while the channel is
  locked and its clock runs, because the command reaches the channel
  through a two-stage synchronizer on ``chc_clk``. The core holds the
  command until the channel returns it through a synchronizer into the
  core, and then releases it. The channel takes it only once lock has been
  high for 7 channel cycles. At 12.048 ns, with lock high that long, the
  datapath is held from about 3 to about 10 channel cycles after the beat
  is accepted, and a codeword that starts more than 40 channel cycles after
  the beat is graded as usual. A beat just after lock rises acts 7 channel
  cycles after lock and cuts a codeword that started on the first locked
  samples.

  Lock may still fall at any time after the beat. A stop ends a soft reset
  that the channel has not yet returned, and a beat that waits: each channel
  edge that samples lock low after one that sampled it high toggles a stop
  flag, the core drops the soft reset at most 4 core cycles after that edge,
  and the channel's synchronizer clears at every edge with lock low and
  stays closed for 7 edges after lock rises. Where the clock halts before an
  edge samples lock low, the core drops it when it sees the channel's status
  fall or its lock low for four core cycles. The stop then stands in for the
  soft reset, and the channel grades again from the first codeword after
  lock, as Lock and clock stop gives, however short the stop. A beat
  accepted while lock is low is dropped, unless the core had already seen
  the stop (lock low for more than four core cycles) and sees lock high
  again, through its two-stage lock synchronizer, within four core cycles of
  the beat; it then acts like a beat taken just after lock rises. A beat
  taken just after lock rises from a stop of four core cycles or less,
  before the core has seen that stop, is dropped with it, and the first
  codeword after lock is then graded.

Either way, the codeword in progress, and any that had started but had not
reached the FIFO, are requested for rewrite (reason 2). Samples taken while
the datapath is in reset are not graded. Starts are counted during a soft
reset, so a codeword that starts in one gets its sequence number and a
request. The other channel and the core carry on undisturbed.

The core has no reset of its own. Its reset synchronizer is cleared by
``rst_n`` alone, so to reset the core you must assert ``rst_n``, which
resets both channels, the configuration registers and the branch levels
with it.

Lock and clock stop
-------------------

``chc_lock`` is launched on ``chc_clk`` like the samples, with the same
4.8 ns budget. It must fall before the channel clock stops or misbehaves,
and rise only once the clock runs cleanly again. While it is low, the
channel datapath is held in reset. Lock low clears the datapath reset
synchronizer's first stage, which clears the second stage directly, so the
datapath enters reset with its clock stopped. The sequence count, the branch levels and
the FIFO pointers survive, so a stop never disturbs the other channel or the
core.

A codeword is complete when its last word reaches the FIFO, 1,958 channel
cycles after its first sample. If lock falls first, the codeword is requested
for rewrite (reason 2). So is any codeword that had started but had not
reached the FIFO, and the requests appear while the channel is stopped, a few
core cycles after the core sees the stop. The core sees every stop, down to
lock low at a single edge. After lock rises again, the channel grades from
the first codeword that starts after lock, including one that starts with
the first locked sample, at every channel period from 12.048 ns up.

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
channel 0, 2 and 3 in channel 1, 4 to 7 in the core. The stitching stage
cuts each domain's scan flip-flops, in serpentine order by location, into
equal parts, so the chains of one domain differ in length by at most one
flip-flop. It writes the lengths to ``build/regent_sova/stitch/chains.txt``.
In run ``route-19`` (``runs/route-19/chains.txt``, read from its final
database by the scan shift check) the channel chains hold 999 flip-flops
each and the core chains 868 and 869.

In ``shift`` mode every domain runs on ``scan_clk``, every reset
synchronizer output is held inactive, and the SRAM chip selects are held
off. ``scan_clk`` reaches the three domains' registers together (within
about 0.15 ns of their mean arrivals at ss, 6.489 to 6.617 ns after the scan
clock stage of run ``route-19``), through legs of its own to the clock
muxes, so drive and strobe the scan ports on ``scan_clk`` as one clock.

``scan_clk`` runs at 25 MHz (40 ns), with 1.2 ns of setup uncertainty and
0.05 ns of hold uncertainty. The ``shift`` constraints time every path on
``scan_clk``: the shift through each chain, the capture cycle in all three
domains, and the paths between the domains, which share ``scan_clk`` in
this mode. Change ``scan_en`` only while ``test_mode`` is high. It is timed
in ``shift`` on ``scan_clk`` with 16 ns outside the block, for the shift and
the capture cycle, and held at 0 in ``func``.

Power
-----

The static IR-drop limit of 3% on each rail is taken by this block alone.
If you build a hierarchy above it, share the limit between the levels,
because their drops add. SRAM power is an estimate: 5 mW per macro on top of
the clock-pin energy that the typical-only Liberty view charges.

Measured figures
----------------

These figures come from run ``route-19``, the release run of release 1.4.
Skew and insertion delay were read by the project's clock-tree check on the
extracted parasitics of the final database. Power comes from the sign-off
run with the activity of the workload and is an estimate, because the SRAM
views are typical only.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``ch0_clk`` skew / insertion, ss
     - 0.197 / 1.986 ns
     - ``route-19``
   * - ``ch0_clk`` skew / insertion, ff
     - 0.085 / 0.769 ns
     - ``route-19``
   * - ``ch1_clk`` skew / insertion, ss
     - 0.170 / 1.932 ns
     - ``route-19``
   * - ``ch1_clk`` skew / insertion, ff
     - 0.078 / 0.745 ns
     - ``route-19``
   * - ``core_clk`` skew / insertion, ss
     - 0.419 / 2.922 ns
     - ``route-19``
   * - ``core_clk`` skew / insertion, ff
     - 0.182 / 1.147 ns
     - ``route-19``
   * - clock pin slew, tt, worst
     - 103.11 ps, limit 150 ps
     - ``route-19``
   * - power, tt, workload
     - 128.5 mW (SRAMs 60.3 mW, clock 17.8 mW)
     - ``route-19``
   * - static IR drop, worst rail
     - 0.0455% (0.819 mV, VSS), limit 3%
     - ``route-19``

The IR figure is static, with the supplies ideal at the met5 pins, so the
drop in your grid above the block comes on top of it.

Views
-----

``make views`` writes the hand-off views from the final routed database
under ``build/regent_sova/views``, which it clears first. Give the run's
name in ``RUN_NAME`` (for example ``make views RUN_NAME=route-7``);
without it the views say ``unnamed``. Every view names the run and the
commit that made it, the short hash of ``HEAD`` with ``-dirty`` added when
the checkout has changes. Where the format has no header, a text file
beside the view carries them. The views are never committed.

The views of release 1.4 are those of run ``route-19``: ``make signoff
RUN_NAME=route-19`` wrote them from its final database at commit d135eb0,
so each names ``route-19`` and ``d135eb0``, and ``make check-views`` read
all six SDC files back, each alone. Release 1.4 is not signed off (README,
Release).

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
beside the keep-out reaches 0.19 um into it. The pins lie where Pins
gives.

The project's constraints give each port budget against the reference
register of Port budgets, found when they are read. The hand-off
constraints state the same budgets against the ideal clock edge. Each
input delay has the register's arrival at the corner added and each output
delay has it taken away, the late arrival for ``-max`` and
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

The SRAM Liberty view limits the address pins to 0.04 ns of slew, which
no driver meets at ss: each address pin has its own ``inv_8`` beside it,
and in run ``route-19`` the 120 address pins saw 0.054 to 0.062 ns at ss
(``runs/route-19/sram_address_slew.txt``). Sign-off holds these pins to the
SDC's limit in place of their own, as the configuration lists them.
