Regent-SOVA specification
=========================

Regent-SOVA is a two-channel soft-output Viterbi detector and read-after-write
margin grader for a tape drive controller. Each channel turns 6-bit equalized
samples into one hard decision and one 4-bit reliability per channel cycle.
The core buffers each 1,920-bit codeword, sends its hard decisions to the
inner decoder, grades it when the decoder reports its corrections, and queues
a rewrite request for every codeword whose grade passes the limit. The
controller carries eight blocks, one for each pair of its sixteen verify-head
tracks.

The block is built in sky130hd as one flat level, ``regent_sova``, with seven
SRAMs. What you see at the ports is given in the interface description
(Regent-SOVA interface). This document gives the units, the detector's
arithmetic, the clocks and resets, the floorplan and the test structure.

Units
-----

Each channel (``u_ch0``, ``u_ch1``, module ``sova_channel``) runs on its own
clock and contains these units.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - reset
     - function
   * - input stage
     - ``sova_input_stage``
     - ``rst_n`` only
     - registers the sample, start and lock for two cycles, the release
       latency of the datapath reset, counts codeword starts and keeps the
       core's copy of the count
   * - branch-metric unit
     - ``sova_branch_metric``
     - datapath
     - registers the sample and scores it against 16 levels
   * - add-compare-select array
     - ``sova_acs_array``
     - datapath
     - eight radix-2 cells, 10-bit modulo path metrics
   * - survivor and reliability unit
     - ``sova_survivor``
     - datapath
     - register-exchange path memory, depth 32, reliabilities over
       ``RELIABILITY_WINDOW`` positions
   * - packer
     - ``sova_packer``
     - datapath
     - packs decisions and reliabilities into words and writes the FIFO
   * - crossing FIFO
     - ``sova_crossing_fifo``
     - ``rst_n`` only
     - 8 entries of 34 bits, Gray pointers, read side in the core
   * - configuration receiver
     - ``sova_config_receiver``
     - ``rst_n`` only
     - takes committed levels from the core and applies them at a start,
       synchronizes the soft reset once lock has been high for 7 edges and
       returns it to the core

The core runs on ``core_clk`` and contains these units.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - buffer manager, one per channel
     - ``sova_buffer_manager``
     - drains its FIFO into the channel's SRAMs, owns four slots with a
       16-bin reliability histogram each, closes codewords that a stop
       interrupts, and holds the channel's pending requests
   * - decision output
     - ``sova_decision_output``
     - sends each complete codeword's 60 words, channels in turn
   * - report parser
     - ``sova_report_parser``
     - decodes beats by type and writes the configuration registers
   * - grader
     - ``sova_grader``
     - sums histogram bins, classes corrected bytes, compares the grade
   * - rewrite queue
     - ``sova_rewrite_queue``
     - 256 requests in an SRAM with a bypass output register
   * - configuration registers
     - ``sova_config_registers``
     - levels with staging copies, thresholds, weights, limit, soft reset

SRAMs, clock muxes, synchronizers and reset synchronizers sit behind
wrappers: ``sova_sram_rel`` and ``sova_sram_hard`` (macros), ``sova_clock_mux``,
``sova_sync``, ``sova_gated_sync`` and ``sova_reset_sync``.

Detector
--------

The trellis is EPR4 with target ``1 + D - D^2 - D^3``. A bit ``a`` maps to the
symbol ``x(a) = 2a - 1``. A state is the last three bits, ``s = 4*b1 + 2*b2 + b3``
with ``b1`` the newest. A branch from ``s`` with new bit ``a`` ends in
``s' = 4*a + 2*b1 + b2`` and has index ``j = 8*a + 4*b1 + 2*b2 + b3 = 2*s' + b3``.

Branch levels
~~~~~~~~~~~~~

Each branch ``j`` has a programmable 6-bit signed level ``L[j]``. After
``rst_n`` it is ``6 * (x(a) + x(b1) - x(b2) - x(b3))``, which gives levels
-24, -12, 0, 12 and 24.

Branch metric
~~~~~~~~~~~~~

For a sample ``y``, ``d = y - L[j]`` (from -63 to 63) and
``BM[j] = min(127, (d * d) >> 3)``.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics ``PM[s]`` are 10 bits and wrap. For each ``s'`` the two
predecessors are ``p0 = 2 * (s' mod 4)`` and ``p1 = p0 + 1``.

* ``c0 = PM[p0] + BM[2s']`` and ``c1 = PM[p1] + BM[2s' + 1]``, modulo 1024;
* ``diff = c0 - c1`` modulo 1024, read as a signed 10-bit number;
* the decision ``dec[s']`` is 1 if ``diff > 0``, else 0 (a tie takes ``p0``);
* the new ``PM[s']`` is ``c1`` if ``dec[s']`` is 1, else ``c0``;
* the metric difference is ``delta[s'] = min(15, |diff| >> 2)``.

With 7-bit branch metrics the path metrics of any two states differ by at
most 3 x 127 = 381, so two compared sums differ by at most 508 and the
modulo compare is exact. The shift by two maps the noise-free difference of
the closest error event (four samples 12 levels off, ``4 * (144 >> 3) = 72``)
to 18, above the 15 that stands for full confidence. A bit whose samples sit
5 codes off towards the competitor then reads 3, and one 6 codes off reads 0.

Path memory
~~~~~~~~~~~

Each state holds 32 decisions ``path[s][i]`` and 32 reliabilities
``rel[s][i]``, position 0 newest. A step takes ``dec`` and ``delta``
from the previous step's register. With ``sel`` the chosen predecessor of
``s'`` and ``cmp`` the other one:

* ``path[s'][0] = s' >> 2`` and ``rel[s'][0] = 15``;
* for ``i`` from 1 to 31, ``path[s'][i] = path[sel][i-1]``;
* for ``i`` from 1 to ``RELIABILITY_WINDOW - 1``, ``rel[s'][i]`` is
  ``min(rel[sel][i-1], delta[s'])`` where ``path[sel][i-1]`` differs from
  ``path[cmp][i-1]``, else ``rel[sel][i-1]`` (Hagenauer's rule);
* for the remaining ``i``, ``rel[s'][i] = rel[sel][i-1]``.

The output is ``path[0][31]`` with ``rel[0][31]``.

Pipeline and reset state
~~~~~~~~~~~~~~~~~~~~~~~~

A sample captured at edge ``E`` moves through these registers.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - reset
   * - ``E``, ``E + 1``
     - input stage, two stages
     - ``rst_n`` only, sample 0 and no start
   * - ``E + 2``
     - branch-metric unit, sample
     - datapath, 0
   * - ``E + 3``
     - branch-metric unit, 16 metrics
     - datapath, 0
   * - ``E + 4``
     - path metrics, ``dec`` and ``delta``
     - datapath, 0
   * - ``E + 5``
     - path memory, position 0
     - datapath, ``path`` 0 and ``rel`` 15
   * - ``E + 36``
     - path memory, position 31
     -
   * - ``E + 37``
     - packer shift registers
     - datapath

After the datapath reset is released, the registers above start from their
reset values, so the path metrics take two steps ahead of the first sample:
one with every branch metric 0 and one with the metrics of a sample of 0.
The path memory takes one further step ahead of those, with every ``dec``
and ``delta`` 0. The reference model repeats these steps exactly.

A codeword start travels with its sample. The packer takes the sequence
number from the input stage's register of the last start when the start
arrives, 37 edges later.

Packer
~~~~~~

The packer counts 1,920 bits from a start. A reliability word is complete
every 8 bits and a hard-decision word every 32. Completed words wait in one
register each, and a header waits in a third. At most one entry is written
per cycle, in this order of priority: reliability word, hard-decision word,
header. A start that arrives before 1,920 bits drops the partial words and
begins a new codeword.

.. list-table::
   :header-rows: 1

   * - FIFO entry ``[33:32]``
     - ``[31:0]``
   * - 0 header
     - ``[15:0]`` sequence number
   * - 1 reliability word
     - eight reliabilities
   * - 2 hard-decision word
     - 32 decisions

The FIFO write enable is the packer's request gated by the raw ``chc_lock``
and by the synchronized soft reset. These are ordinary timed paths, so the
FIFO write side, which only ``rst_n`` resets, stops on the first edge after
lock falls, whatever the datapath's asynchronous clears do later. OpenSTA
does not time clear-to-Q arcs, and no register relies on them.

Core
----

Buffer manager
~~~~~~~~~~~~~~

The buffer manager takes one FIFO entry every core cycle. A header starts a
codeword as the interface description's section Slots gives. Reliability
words go to the channel's reliability SRAMs and update the slot's histogram
(16 bins of 11 bits, one per reliability value). Hard-decision words go to
the hard-decision SRAM. A codeword is complete after 240 reliability words
and 60 hard-decision words. Words with no open codeword, or of a discarded
one, are dropped.

.. list-table::
   :header-rows: 1

   * - SRAM (per channel)
     - slots
     - address
   * - ``u_rel_a``
     - 0 and 1
     - ``{slot[0], word[7:0]}``, words 0 to 239
   * - ``u_rel_b``
     - 2 and 3
     - ``{slot[0], word[7:0]}``
   * - ``u_hard``
     - 0 to 3
     - ``{slot[1:0], word[5:0]}``, words 0 to 59

A stop is any time that the channel's status bit is low: loss of lock, a
soft reset or ``rst_n``. The status and the core's copy of the start count
cross into the core through two-stage synchronizers, each channel's lock
input through a third, and its stop flag (Soft reset) through a fourth. The copy is a 17-bit Gray code that counts each
start in two steps: to odd (tentative) at the start's own edge, and to even
(settled) at the next edge. A start that the datapath will take settles
only once the status has been high for 16 channel cycles, so that the core
sees the status rise before the start settles. A start counted in a soft
reset is never taken, and settles at the next edge. A start that has not
settled when lock falls settles at the first edge that samples lock low.

The buffer manager latches every stop that the synchronized status shows,
however short. It takes the stop's count, the settled starts, while the
status is low and for six core cycles after it rises. A tentative start is
added once the synchronized lock has been low for four cycles, because the
channel clock may have stopped before the start could settle. Lock rises at
least 7 ns before a start of the next lock leaves the channel, so the
synchronized lock is high within two cycles of seeing such a start, which
is never added. Once the stop is latched and the FIFO has read empty for
three cycles, the buffer manager closes the filling codeword as interrupted
and requests every number up to the stop's count that never arrived (Slots
in the interface description). It keeps closing in every such cycle until
the six cycles have passed, so starts counted during a soft reset are
requested as they come.

.. list-table::
   :header-rows: 1

   * - bound
     - worst case
     - margin
   * - the last start before a stop is taken
     - the start settles at the edge after lock falls, at most one channel
       cycle (12 ns) after the fall, and is in the stop's count at most 4
       core cycles (53 ns) later; the status stays low for at least 4
       channel cycles less the 4.8 ns input budget (43 ns) after a stop of
       one channel cycle, and the window adds 6 core cycles (80 ns); with no
       edge after lock falls, the start is added 4 core cycles after the
       synchronized lock falls, while the stop lasts
     - 58 ns
   * - a start of the next lock is never taken
     - the start settles at least 16 channel cycles (193 ns) after the
       status rises and needs 2 core cycles to reach the stop's count; the
       window ends at most 3 + 6 core cycles (120 ns) after the status rises
     - 99 ns

Both margins grow with a slower channel clock, so they hold for every
channel period from 12.048 ns up.

Grader
~~~~~~

At a matched header the grader sums the slot's histogram bins below each
threshold, one bin per cycle, with ``rpt_ready`` low for those 16 cycles
and the cycle that takes the header, 17 in all.
Each correction reads the byte's reliability word through port 1 of the
reliability SRAM. The grade is kept to 17 bits, which no input can
overflow: each count term is at most 1,920 x 15 and the corrections at most
240 x 255.

Rewrite queue
~~~~~~~~~~~~~

``u_rewrite_queue`` holds 256 words. The output register takes a request
straight from the writers when the SRAM is empty, so an empty queue adds
no read latency. The read port's data leaves the macro after the falling
edge and is registered before use.

SRAMs
~~~~~

All seven macros run on ``core_clk`` on both ports. Port 0 only writes whole
words, so ``wmask0`` is tied high. Port 1 only reads. Read data is
registered at the rising edge after the read. Each wrapper drives every
address pin from its own ``sky130_fd_sc_hd__inv_8``, with the inversion
undone upstream, because the Liberty view limits the address pins to 0.04 ns
of slew. The wrappers hold both chip selects inactive while ``test_mode`` is
high. The macros have only a typical timing view, so their timing and power
are estimates and carry a 10% derate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - skew
     - insertion
   * - ``ch0_clk``, ``ch1_clk``
     - 12.048 ns at the fastest, slower as the tape slows
     - 0.362 ns
     - 0.05 ns
     - 0.5 ns
     - 3.5 ns
   * - ``core_clk``
     - 13.333 ns
     - 0.400 ns
     - 0.05 ns
     - 0.7 ns
     - 4.0 ns
   * - ``scan_clk``
     - 40 ns
     - 1.2 ns
     - 0.05 ns
     -
     -

Each functional clock passes a clock mux that selects ``scan_clk`` while
``test_mode`` is high. The three functional clocks are asynchronous to each
other. Every crossing goes through a two-stage synchronizer or is data held
stable under one (the FIFO words, the levels), and is bounded by
``set_max_delay -ignore_clock_latency`` of at most 12 ns with
``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - reset synchronizer
     - cleared by
     - resets
   * - core
     - ``rst_n``
     - the core
   * - channel, base
     - ``rst_n``
     - input stage, configuration receiver, FIFO write side
   * - channel, datapath
     - ``rst_n``, ``chc_lock`` low, synchronized soft reset
     - branch-metric unit, ACS array, path memory, packer, status

Each synchronizer has two stages and releases on its clock's rising edge.
In ``shift`` mode every synchronizer output is held inactive by
``test_mode``. Recovery and removal are met on every reset endpoint at both
corners, the synchronizer first stages aside. Each channel's datapath reset
reaches about 1,700 flip-flops and is buffered as a tree built before the
clock tree.

In ``shift`` mode ``scan_clk`` passes all three clock muxes, and each mux
stands beside its own clock's pin, so ``scan_clk``, which enters on the
south edge, has a leg of its own to each mux: a clock buffer at the pin
drives one leg of repeaters, one every 600 um, to each mux. The core tree
is the longest, so delay buffers in front of the channel muxes bring the
mean clock arrival at each domain's registers within 0.15 ns of the latest
at ss. The three trees then clock the shift mode's paths between domains
nearly together, and what is left of their hold is repaired with the
``shift`` constraints before global routing.

Soft reset
~~~~~~~~~~

The configuration registers hold each channel's soft reset as a level. The
channel's configuration receiver brings it into ``chc_clk`` through
``sova_gated_sync``, two stages that take their input only while the
synchronizer is open and clear at any edge that finds it closed. It is open
while ``chc_lock`` is high and has been for 7 edges, which a 3-bit count of
the edges since lock rose (``lock_age``) gives. The synchronized soft reset
clears the datapath reset synchronizer's first stage, gates the FIFO write
and the start count's hold, and returns to the core through a two-stage
synchronizer as the acknowledge.

The configuration receiver also keeps a stop flag (``stop_toggle``), which
toggles at each edge that samples ``chc_lock`` low after an edge that sampled
it high. Two toggles are at least two channel cycles (24.1 ns) apart, longer
than a core cycle, and the core takes the flag through a two-stage
synchronizer and a register of its last value. A change of the synchronized
flag is a stop seen.

The core updates each channel's soft reset and waiting beat by the first
row that applies.

.. list-table::
   :header-rows: 1

   * - condition
     - soft reset
     - waiting beat
   * - a stop: the synchronized stop flag changes, the synchronized status
       falls while the acknowledge is low, or the synchronized lock is low
       for four cycles while the soft reset is held or a beat waits
     - dropped
     - dropped
   * - soft reset beat for the channel, acknowledge high
     -
     - set
   * - soft reset beat for the channel
     - set
     -
   * - soft reset held, acknowledge high
     - dropped
     -
   * - beat waiting, acknowledge low
     - set
     - cleared

A beat in the same cycle as a stop is dropped with it. A stop needs no soft
reset, since lock low resets the datapath and the buffer manager requests
the codeword in progress. The channel cannot return a soft reset while its
clock is stopped, and a synchronizer stage that held one would otherwise
release it after the restart, into the first samples with lock high.

The stop flag shows every stop that a channel edge samples, whatever the
status was when lock fell and however short the stop. The status falls
within a few nanoseconds of lock, and the synchronized lock stays low for
the length of the stop, so these two show a stop whose clock halts before
an edge samples lock low; the status does so only where it was high when
lock fell.

.. list-table::
   :header-rows: 1

   * - bound
     - worst case
     - margin
   * - a soft reset that the core held or that waited when a channel edge
       first sampled lock low is dropped before the channel's synchronizer
       opens again
     - the flag toggles at that edge and reaches the synchronizer's first
       stage within the 12 ns that the crossing's maximum delay allows; the
       change shows after the second stage and the soft reset is dropped at
       the next edge, at most 4 core cycles (53.3 ns) after the edge. The
       dropped level reaches the channel within another 12 ns (65.3 ns in
       all). The synchronizer is closed from that edge until 7 edges after
       the first edge that samples lock high, so it first takes an input at
       the eighth edge after it at the earliest (96.4 ns)
     - 31 ns
   * - the same where the clock halts before an edge samples lock low
     - the core drops the soft reset after four core cycles of lock low or
       at a status fall, while no edge runs; the first edge after the
       restart that samples lock low toggles the flag as above
     - the length of the stop
   * - a beat taken just after lock rises from a stop of more than 4 core
       cycles is kept
     - the flag's change for that stop has shown before lock rises, the
       synchronized lock is high at most 2 core cycles after the beat, and a
       soft reset is dropped only after 4 cycles of it low
     - 1 core cycle
   * - a beat taken just after lock rises from a shorter stop
     - dropped where it comes before the flag's change for that stop, up to
       4 core cycles after the edge that first sampled lock low, and kept
       after it
     - none: either outcome leaves the first codeword after lock graded, or
       cut and requested with reason 2

The first margin grows with a slower channel clock. The margins rest on the
stop flag, the status and the lock reaching the core through their
two-stage synchronizers, which only the timing checks and the bench's stops
at 12.048 to 27 ns exercise; zero-delay simulation does not show the
nanoseconds of the status's asynchronous fall.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

The first stage of ``sova_reset_sync`` is cleared by ``clear_n`` and
captures 1. The second stage is a flip-flop with asynchronous set and clear
(``sky130_fd_sc_hd__dfbbp_1``, instantiated as ``sync_stage2_reg``, since
synthesis would map an inferred one to a flip-flop without set). Its D and
SET_B are tied high, and its RESET_B is driven straight from the first
stage's output, which feeds no other pin. So only the first stage is
cleared from outside the domain, and the second stage's clear is launched
by the domain clock and timed like any other reset path.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``clear_n`` falls
     - The first stage clears at once, and its low output clears the second
       stage directly. No clock edge is needed.
   * - first rising edge after ``clear_n`` rises (edge ``k``)
     - The first stage captures 1 and, one clock-to-output later, releases
       the second stage's clear.
   * - edge ``k + 1``
     - The second stage captures its constant 1 and ``reset_n`` rises.

The release latency is two edges, which the input stage's delay of samples
and starts matches. The path from the first stage
to the second stage's clear is launched at edge ``k``, with its recovery
check at edge ``k + 1`` and its removal check at edge ``k``.

* Removal is the only guard at release. With D tied high, a second stage
  whose clear is released before edge ``k`` has passed would capture 1 at
  edge ``k`` and release the domain one edge early, so the removal check
  must hold at both corners in both modes. The clear of ``dfbbp_1`` has a
  much shorter removal time than that of ``dfrtp_1``, so the first stage's
  clock-to-output covers it without a delay cell. Each second stage stays
  on its first stage's clock leaf, and the skew between the two flip-flops
  comes off this margin.
* A metastable first stage holds the second stage's clear low, or releases
  it late, which moves the release one edge later at most. Recovery at
  edge ``k + 1`` leaves nearly the whole period for it to settle.
* On every reset the second stage asserts one clear-to-output of the first
  stage after it, about 0.4 ns at ss, which nothing depends on.
* A short ``clear_n`` pulse clears the first stage, whose low output lasts
  until the next rising edge after ``clear_n`` rises, and reaches the
  second stage with no cell that could swallow it.
* Assertion needs no clock, so a channel whose clock has stopped is reset
  by ``rst_n`` or by ``chc_lock`` low. Release needs two edges, so a domain
  whose clock stays stopped stays in reset until it runs.
* The synchronizer flip-flops are not scan flip-flops and are on no chain,
  and ``reset_n`` is the second stage ORed with ``test_mode``, so
  every synchronizer output is inactive in ``shift``, where the same clear
  path is timed on ``scan_clk``.

.. list-table:: Run ``route-19``, release 1.4's routed and extracted
   database: the five second stages' worst recovery and removal slack (ns)
   :header-rows: 1

   * - mode
     - recovery, ss
     - removal, ss
     - recovery, ff
     - removal, ff
   * - ``func``
     - +10.890
     - +0.595
     - +11.428
     - +0.163
   * - ``shift``
     - +38.004
     - +0.595
     - +38.542
     - +0.163

Each figure is the worst of the five, from ``runs/route-19/second_stages.txt``
(``scripts/second_stage_timing.tcl``). No delay lies between the stages,
because the flow's hold repair leaves the first stages' nets alone.

The sign-off command's ``crossings`` check fails each first stage of this
structure in both modes with "stage 1 of 2
(u_ch0.u_base_reset_sync.sync_stage1) must feed one flip-flop of its own
clock and nothing else, and feeds u_ch0.u_base_reset_sync.sync_stage2_reg",
and likewise for the other four. The first stage's only load is the next
flip-flop's clear, which meets the command's documented rule for a
synchronizer (every stage but the last feeds the next flip-flop and nothing
else), so the ``crossings`` row keeps a reason that starts with 'tool:'.
The structure items of the project's clock-tree check stand in. They find
each first stage's output reaching its second stage's clear alone, each
second stage's D and SET_B tied high, and ``rst_n`` reaching no register
pin but the five first stages' clears.

Floorplan
---------

The outline is 1.2 times as wide as it is tall, and the starting
utilization, the synthesized standard-cell area plus the SRAM area over the
core area less the keep-out, is 46%. The SRAMs take 1.710 mm2 (four macros
of 683.1 x 416.5 um and three of 479.8 x 397.5 um). The keep-out is a fifth
of the width by a third of the height, so it takes 1/15 of the core. With
a cell area ``A``, the core area is ``(A + 1.710) / (0.46 x 14/15)`` mm2. The
die is set from the synthesized area of the frozen RTL.

.. code-block:: text

    north: core_clk, hd_*, rpt_*
   +-------------------------------------------------------------------+
   | CH0 region | row A (MX): u_ch0 u_rel_a, u_ch0 u_rel_b | decoder   |
   |            | core band: buffer manager 0, decision output         |
   |------------| row B: u_ch0 u_hard, u_ch1 u_hard, u_rewrite_queue   | east:
   | CH1 region | core band: buffer manager 1, grader, report parser   | rw_*
   |------------+ row C (R0): u_ch1 u_rel_a, u_ch1 u_rel_b             |
   | keep-out   |                                                      |
   +-------------------------------------------------------------------+
    south: rst_n, scan_* (east of the keep-out)

The keep-out holds no rows, cells, taps or macros, and carries routing
blockages on li1 to met3, so only met4 and met5 cross it. Channel pins sit
on the west edge above it, each channel's group at the middle of its region
with the clock pin in the middle of the group. Each channel's logic is kept
in its region by a placement region. Macros are only flipped, never turned,
and each read port faces the band that reads it. Signals route on li1 to
met4, and the grid has met1 rails with met4 and met5 straps, met5 crossing
every SRAM. The static drop limit is 3% on each rail, with 5 mW added for
each SRAM on top of the clock-pin energy that its Liberty view charges.

Sizes and margins
-----------------

The synthesis of the frozen RTL at a window of 24 gives 381,272 um2 of
standard cells (36,471 cells; run ``groute-4``). With 1,710,292 um2 of SRAM,
46% over the core less the keep-out gives a core of 4.873 mm2, which at 1.2:1
is 2,420.98 x 2,012.80 um, snapped to the site and row grid. The die adds a
margin of about 10 um on each side (2,441.22 x 2,034.56 um). The keep-out is
then 494.50 um wide (a fifth of the die width, rounded to sites) and 682.72
um tall.

The three SRAM rows take 417, 398 and 417 um of height, which leaves about
775 um for the two core bands and the edge channels. Row B is 1,559 um long
(three macros and two 60 um gaps) and ends 60 um from the core's east edge,
so its west end lies about 810 um from the west edge, clear of the channel
regions (494.50 um wide). Row A starts level with row B, so that the ch0
region, like the ch1 region, faces about 316 um of open band to its east,
through which its nets reach the core; row C starts 60 um east of the
keep-out. The decoder and report pins sit on the north edge in the band
east of row A, at 2.30 um (five met2 tracks) where that band is narrower
than the group at the core's 4.60 um pitch.

Row B sits midway between rows A and C, lowered by whole rows until its top
edge, where its read ports are, lies at most 0.8 um above a boundary of the
global router's 6.9 um GCells (810.56 um, top edge 0.56 um above). The
router gives a GCell row that a macro edge cuts no vertical capacity, so a
deeper cut leaves the cells just above the macros reachable only across
them.

.. list-table::
   :header-rows: 1

   * - budget at ss
     - channel clocks
     - core clock
   * - period
     - 12.048 ns
     - 13.333 ns
   * - setup uncertainty
     - 0.362 ns
     - 0.400 ns
   * - left for clock-to-output, logic and setup
     - 11.686 ns
     - 12.933 ns
   * - 5% late derate on that
     - about 0.56 ns
     - about 0.62 ns
   * - input path inside the block (4.8 ns and 6.7 ns outside)
     - 6.886 ns to the first register
     - 6.233 ns to the first register
   * - output path inside the block (6.0 ns and 7.3 ns outside)
     -
     - 6.933 ns and 5.633 ns from the last register

The add-compare-select step is the deepest channel path: a 10-bit add with
a carry tree, the four-term compare, the magnitude and its saturation, about
7.7 ns of logic at ss before wires (run ``channel-trial``). The magnitude
takes the reverse difference from a second four-term sum beside the compare,
not from a negation after it, because the path to the difference registers
missed setup at ss by 2.045 ns after global route with the negation in line
(run ``groute-3``). Every port is
registered inside the block, so the port budgets hold little more than one
register and a buffer.

Test
----

Every flip-flop outside the synchronizers is a mux-D scan flip-flop. Eight
chains are stitched by location after global placement, two in each channel
domain and four in the core. No chain crosses a clock domain or ends on a
synchronizer's first stage. With ``test_mode`` high every domain runs on
``scan_clk``, and ``scan_en`` selects shift (high) or capture (low).

The block has no at-speed capture, so ``scan_en`` changes only while
``test_mode`` is high. The two constraint modes time it where it toggles:

.. list-table::
   :header-rows: 1

   * - mode
     - held
     - what it times
   * - ``func``
     - ``test_mode`` and ``scan_en`` at 0
     - the functional paths on ``ch0_clk``, ``ch1_clk`` and ``core_clk``,
       the crossings between them, and ``scan_in`` and ``scan_out`` on the
       clock of their chains
   * - ``shift``
     - ``test_mode`` at 1
     - every path on ``scan_clk`` with ``scan_en`` as an input: the shift
       through each chain, the capture cycle in all three domains and the
       paths between the domains, which share ``scan_clk`` in this mode

``scan_in`` and ``scan_out`` keep their port budgets in ``func`` because
the sky130 scan flip-flops check their scan data pin against the clock
whatever the enable holds. Hold in ``shift`` covers the paths between
domains and is repaired with the ``shift`` constraints.

``scan_en`` reaches the scan flip-flops through three inverter trees built
like clock trees after global placement, one for each channel region and
one for the core outside them, all fed from the port buffer: repeaters on
the wire to the middle of the tree's flip-flops, a hub there, three levels
of four below it, and leaves of at most 16 flip-flops within 200 um of half
perimeter. In ``shift`` it has the 40 ns ``scan_clk`` period less its 16 ns
outside the block.

Verification
------------

The testbench is self-checking against a reference model of this
specification and runs under Verilator. Its runs are listed in the test plan
(Regent-SOVA verification). The workload run prints the throughput figure,
1000 times the hard-decision bits delivered over the channel cycles from the
first codeword start to the end of the last codeword sent, for the channel
that delivered fewer. Every run with uncontended requests prints the rewrite
latency, the largest number of core cycles from a last beat to ``rw_valid``.
