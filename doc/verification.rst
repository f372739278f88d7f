Regent-SOVA verification
========================

The testbench ``regent_sova_tb`` (``tb/regent_sova_tb.sv``) stands in for the
read channel, the inner decoder and the write formatter around one instance
``dut`` of ``regent_sova``. Every output is checked against a reference model
(``tb/sova_reference_model.sv``), which was written from the specification
(Regent-SOVA specification) and the interface description (Regent-SOVA
interface) without reference to the RTL. The model runs inside the
simulation, so the bench needs no files, DPI or access to internal signals.

Testbench
---------

Each channel clock runs at 12.048 ns unless the run sets it slower,
channel 1 starting 3.8 ns after channel 0 (in phase with it in ``turns``),
and ``core_clk`` runs at 13.333 ns. The channel driver sends a random bit stream through the EPR4 target at a
gain of 6, adds noise of about 4.9 codes rms and clips the result to the
6-bit sample range. Samples, starts and lock are launched 2.5 ns after the
rising edge of their clock, inside the 4.8 ns input budget, and a run can
place a change of lock anywhere from 0.5 to 4.8 ns after the edge. Stops,
restarts and codeword starts are planned by channel edge, so a run can
place a lock fall at an exact edge of a codeword.

The decoder model takes every hard-decision word and, once a codeword is
complete, sends its report 10 to 80 core cycles later with up to four
corrections and the failure bit set on about 6% of reports. The formatter
model takes every request. Each test changes these settings as the run table
shows. Every run first sets the grade limit to 180, which requests about half
of the codewords at this noise. In ``turns`` and ``grading`` the decoder sets
the failure bit on every report, so that every grade reaches ``rw_data``. It
also puts a threshold beat ahead of each header, taking the next pair from a
list that reaches 15 and includes a pair with ``thr0`` above ``thr1``, and
it adds one correction for every class that the codeword's bytes reach under
that pair, found from the model's reliability words.

The bench samples the DUT outputs and drives its own inputs 0.5 ns after each
rising edge of ``core_clk``. It checks these rules in every run:

* Each hard-decision word equals the model's detector output, bit for bit,
  and carries the tag ``{channel, sequence[2:0], word}``. The 60 words of a
  codeword come in order with no other word between them, and each channel's
  codewords come in sequence order.
* A request with reason 0 or 1 follows a graded report and carries the grade
  that the model computes with the thresholds, weights and limit in force at
  the header. A graded codeword without a request must have a grade at or
  below the limit and no decoder failure.
* A request with reason 2 carries grade 0 and names a codeword that was
  interrupted, never arrived, found no slot or had to give its slot up.
* At the end of the run every counted sequence number has been graded or
  requested exactly once, and no request names a number that was never
  counted.
* ``hd_data``, ``hd_tag`` and ``rw_data`` hold while valid is high and ready
  is low, and valid never falls before its transfer. ``hd_valid``,
  ``rw_valid`` and ``rpt_ready`` are low while ``rst_n`` is low.
* No core output moves between the sample after a rising edge of
  ``core_clk`` and the instant 0.1 ns before the next one, unless ``rst_n``
  falls in between.
* ``rpt_ready`` is low in the cycle after every header, and in each of the
  16 cycles after a header that matches a waiting codeword, so no beat is
  taken then.
* A request of a graded codeword that met no other request comes at most 12
  core cycles after the edge that took its last beat.
* Channel 0 goes first after ``rst_n`` when both channels have a codeword
  complete, and a channel goes twice in a row only if the other one had
  nothing complete when the choice was made (see the table below).
* Every codeword that a lock stop interrupted, however short the stop, is
  requested within 40 core cycles of the edge that samples lock low, while
  the formatter is always ready. A channel whose clock stops as lock falls
  must have them out within 400 core cycles, while it is still stopped.
* A codeword that a run lists as one that must be graded, such as the first
  full codeword after lock, fails the run at once if it is requested with
  reason 2.

Reference model
---------------

The detector follows the specification's Detector section exactly,
including the reset-state steps. For every channel edge the model records
the sample, start and lock, runs the two reset synchronizers and the start
count, and feeds its detector from a copy of the two-stage input stage. A
codeword is complete when lock is high at every edge from its start ``E`` to
``E + 1958`` and no other start, soft reset or ``rst_n`` cuts in, as the
channel latency table gives. Levels from a commit apply from the first start
that comes more than 8 channel cycles after the commit beat.

The core side follows the interface description's Grading, Slots, Stops and
soft resets sections, all six steps of Slots included. Every lock stop,
however short, closes the codewords counted before it ahead of any codeword
that starts after it. A header that closes a filling codeword, or that
finds numbers which never arrived, is always discarded and requested,
unless a stop may have requested them already. The
ports do not show when a header reaches the buffer manager or when a slot is
freed, so the model works with the windows below and accepts either outcome
when an event falls inside one. The tests keep their events well outside
these windows, so their outcomes are exact.

.. list-table::
   :header-rows: 1

   * - quantity
     - value the model uses
   * - header reaches the buffer manager
     - between edge ``E + 38`` and 16 core cycles after edge ``E + 40``
   * - slot freed after the last beat of its report
     - within 30 core cycles
   * - soft reset's closing and requesting done
     - within 200 core cycles of the datapath reset
   * - channel turn owed to the other channel
     - its codeword was complete 40 core cycles before the previous codeword
       was first offered, or 8 core cycles before the previous codeword was
       complete, or at the same channel edge
   * - requests of a discarded codeword still pending
     - until 40 core cycles after its header
   * - formatter backed up
     - ``rw_ready`` low for 64 cycles, until 600 cycles after

Two reset cases are not fixed by the documents, so the model follows every
outcome that they allow and keeps the ones that match the data.

* After a soft reset, the first active edge of the datapath is searched from
  2 to 40 channel edges after the first edge that follows the beat. Starts
  before it are counted but not taken.
* After ``rst_n``, the input stage may hold a sample of 0 without a start, or
  the samples that it took meanwhile.

The bench's ``RELIABILITY_WINDOW`` must equal the default of ``regent_sova``,
because the bench may not read or override it.

Reset synchronizers
-------------------

Each domain's reset must assert with no clock edge and release at exactly
the second rising edge of the domain's clock after its clear rises
(Regent-SOVA interface, section Reset of each domain). The bench sees this
only at the ports, in these cases.

.. list-table::
   :header-rows: 1
   :widths: 16 32 52

   * - domain and clear
     - case
     - what the bench checks
   * - core, ``rst_n``
     - ``reset_chip``: all three clocks stopped while a codeword goes out,
       ``rst_n`` low for 80 ns and high again before any clock runs
     - ``hd_valid`` and ``rpt_ready``, both high when the clocks stop, are
       low 40 ns after ``rst_n`` falls and still low once it has risen.
       When ``core_clk`` runs again, ``rpt_ready`` rises at exactly its third
       rising edge, as it does after the first reset of the run, taken with
       the clocks running.
   * - each channel, ``rst_n``
     - the same reset, with both channel clocks stopped just after the
       header of a codeword and kept stopped for 300 core cycles after
       ``core_clk`` restarts
     - No hard-decision word or request leaves in those 300 cycles. A
       channel whose write pointer or start count had outlived the reset
       would show its stale header and numbers here. After the restart, a
       start at the second edge of channel 0 is not counted, and a start at
       the third edge of channel 1 is counted as number 0.
   * - each channel, ``chc_lock``
     - ``reset_lock``: lock falls at the falling edge after which the clock
       stops, so no edge samples it until the restart
     - The interrupted codeword is requested (reason 2) within 400 core
       cycles, with the clock still stopped. After the restart lock rises,
       and a start on its first edge is graded.

These checks fail on copies of the RTL altered as the next table gives.
Each row is the twelve runs of the bench through ``signoff run
signoff/regent_sova.toml --only design,bench`` on such a copy of commit
fdccbb4, made by ``scripts/reset_sync_copies.sh``
(``runs/route-18/altered_copies.txt``). A failing run prints ``BENCH
FAIL`` and still exits with status 0, so read its last line.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - altered copy
     - runs that fail
   * - none
     - none
   * - second stage cleared by ``clear_n``
     - ``reset_chip``, ``reset_lock``, ``reset_soft``, both
       ``stop_restart`` runs, because the second stage, whose D is tied
       high, then releases at edge ``k``
   * - second stage with no asynchronous clear, in all five synchronizers
     - all twelve, at the first reset
   * - second stage's D on the first stage's output in place of 1
     - none
   * - ``reset_n`` taken from the first stage (release one edge early)
     - ``reset_chip``, ``reset_lock``, ``reset_soft``, both
       ``stop_restart`` runs
   * - a third stage (release one edge late)
     - ``reset_chip``, ``reset_lock``, ``reset_soft``, both
       ``stop_restart`` runs

The copy with D on the first stage's output passes, because the second
stage is released only while the first stage holds 1, so in zero-delay
simulation it captures the same 1. The two differ only when removal is
missed, which this simulation never shows. The synchronizer's timing and
structure are seen by:

* the project's clock-tree check (``scripts/clock_tree.tcl``), whose
  removal and recovery items must be met on every reset endpoint but the
  five first stages at ss and ff; a clear or preset that a tie cell holds,
  such as each second stage's SET_B, never switches and is listed apart
  instead of counted as an unchecked endpoint. Its structure items fail
  unless each first stage's output reaches exactly one pin, its second
  stage's clear, each second stage's D and SET_B are tied high by a tie
  cell, and ``rst_n`` reaches nothing but the first stages' clears. ``make
  clock-tree-fail``, a step of every ``make signoff``, runs it on a copy of
  the final database whose core second stage has its clear put back on the
  net that clears its first stage, where it must fail,
* sign-off's recovery and removal items (``slack``) at ss and ff in both
  modes,
* sign-off's equivalence of the netlist with the RTL (``equiv`` and
  ``rtl``), which compares the next state and the reset of every register.

Under Verilator the kit's own Verilog model of ``dfbbp_1`` (the
table-defined primitive of ``sky130_fd_sc_hd.v`` with ``FUNCTIONAL``)
changes its output at once at the clock edge, so a second stage built
from it releases its domain one edge early, and the unaltered RTL then
fails the four runs of the second row. The bench and the gate-level runs
of sign-off use models made from the Liberty view and are not affected,
and the four-state check runs the kit's model under Icarus, where it
behaves as a flip-flop. Use sign-off's models when you build the bench by
hand (Running the bench).

``make signoff`` ends with its verdict, read from each step's log and exit
status by ``scripts/signoff_verdict.py``. Its test (``make
signoff-verdict-test``, in CI) gives it made-up step folders: one with the
sign-off OPEN on ``crossings`` and every other step passing, which must
exit 0 with the OPEN verdict on the line before the last and the open
``crossings`` item printed once although the log holds it twice, and five
bad ones (the sign-off FAIL, a project script failing, a missing step, a
sign-off log with no verdict line, an unreadable exit status), on each of
which it must exit 1.

Soft reset before a stop
------------------------

A soft reset that the channel has not taken when lock falls must end with
the stop, since the channel cannot return it while its clock is stopped
(Regent-SOVA specification, Soft reset). ``reset_lock`` (both channels at
12.048 ns) and ``reset_soft`` (20 and 27 ns, slower than ``core_clk``) end
with seventeen steps per channel, one channel at a time. In each a
codeword starts, a soft reset beat is taken 200 to 800 edges later, and
lock is launched low on the first edge at least 0 to 3 channel cycles after
the beat, anywhere in the input budget. In thirteen steps the clock stops
after one or two edges that sample lock low, restarts 1.5 to 4 us later,
and lock rises after one to three edges; in the last four the clock runs and
lock is low at one or two edges, a stop that the core's lock synchronizer
can miss. A codeword starts on the first locked sample or on one of the
next two edges. The first step launches lock low on the first edge after
the beat, stops the clock after one edge, raises lock after the third edge
of the restart and starts on the first locked sample.

Each step fails the run unless the codeword in progress is requested with
reason 2 within 40 core cycles of lock falling, while the clock is still
stopped, and unless the first codeword after lock is graded; one requested
as not graded fails at once.

These steps fail on the RTL before this handling (the RTL of release 1.2
with this bench): ``reset_lock`` with 42 errors and ``reset_soft`` with 22,
each first the first codeword after lock requested as not graded. Each of
these changes to the RTL also fails ``reset_lock``: the core's drop on a
status fall removed, the channel's 7-edge hold-off removed (open whenever
lock is high), and the synchronizer's second stage taking the first stage
ungated. Release 1.3: a stop ends a soft reset, the run record of the
release, gives the failing lines.

Soft reset before a short stop
------------------------------

A stop with the clock running and lock low at one to three edges can be
too short for the core's lock synchronizer, and comes while the status is
already low in two cases: during and just after a soft reset, and in the
first edges after lock rises. The core must still drop the soft reset that
it holds or that waits, by the channel's stop flag (Regent-SOVA
specification, Soft reset). After the steps of Soft reset before a stop,
``reset_lock`` (12.048 ns) and ``reset_soft`` (20 and 27 ns) run two more
series per channel, one channel at a time, each with lock launched anywhere
in the input budget and the clock running throughout.

* Nineteen steps with two soft reset beats 2 to 6 core cycles apart in a
  codeword, the second taken while the first is being returned, so that it
  waits. Lock is launched low on the first edge at least 0 to 5 channel
  cycles after the second beat, for 1 to 3 edges, every pair of fall delay
  and stop length once. The last step takes the beats 5 core cycles apart
  and launches lock low 1 ps after the first edge after the second beat,
  for one edge, with a start on the first locked sample.
* Thirteen steps with a stop of 8 to 30 edges (even steps) or 1 to 3 edges
  (odd steps), a soft reset beat taken about 1 to 3 channel cycles after
  lock rises, and lock launched low on the first edge at least 0 or 1
  channel cycle after the beat, for 1 to 3 edges. The last step takes the
  beat about 3 channel cycles after lock rises from a long stop and
  launches lock low 1 ps after the next edge, for two edges, with a start
  on the second locked sample. A beat taken before lock rose fails the
  step as a fault of the bench.

A codeword starts on the first locked sample after the last stop or on one
of the next two edges. Each step fails the run unless that codeword is
graded; one requested as not graded fails at once. In the first series the
codeword in progress at the first beat must also be requested once, with
reason 2.

Both runs print how many steps of each series ran and how many of their
first codewords were graded. The steps fail on the RTL before the stop flag
(the RTL of release 1.3 with this bench, ``scripts/short_stop_old_rtl.sh``,
``runs/route-19/soft_reset_short_stop.txt``): ``reset_lock`` with 42 error
lines and the watchdog, ``reset_soft`` with 26 (6 of 38 and 7 of 26 first
codewords not graded), and ``reset_soft`` with both channels at 12.048 ns
with 41 (20 of 38 and 10 of 26 not graded), each first the first codeword
after lock requested as not graded. On the RTL with the stop flag all three
pass with every first codeword graded. The script exits with an error
unless the earlier RTL fails all three runs and the checkout's passes the
whole bench; given the checkout's own commit as the earlier one, it exits
with an error.

Running the bench
-----------------

Sign-off builds the bench with Verilator and runs it once for each entry of
the ``bench`` object in ``design.json``::

    signoff run signoff/regent_sova.toml --only design,bench

You can also build it by hand from the project's root and pick a run with its
plusargs. The RTL's kit cells are the clock muxes, inverters and the reset
synchronizer second stages (``dfbbp_1``), whose kit Verilog model releases
one edge early under Verilator (Reset synchronizers), so take the cell
models of a sign-off run (``bench/models.sv`` in its out folder, from the
command above)::

    mkdir -p build/tb/obj
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --Mdir build/tb/obj --top-module regent_sova_tb -o bench \
      build/signoff/regent_sova/bench/models.sv \
      tb/models/*.v <the files of design.json> \
      tb/sova_reference_model.sv tb/regent_sova_tb.sv
    build/tb/obj/bench +test=stop_restart +seed=2 +channel_ns=15.06 +channel1_ns=24.1

For a netlist, use the same models, because the kit's models of sequential
cells did not simulate correctly under Verilator.

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - the run, from the table below (default ``workload``)
   * - ``+seed=N``
     - seed of the stimulus (default 1), which the simulator's own seed does
       not change
   * - ``+period_ns=P``
     - channel clock period; the core clock keeps its ratio to it
   * - ``+channel_ns=P``
     - both channel clock periods, with ``core_clk`` kept at 13.333 ns
   * - ``+channel1_ns=P``
     - channel 1's clock period alone

A run prints its plan and its progress, one ``ERROR:`` line for each fault
(the first 40 are shown), a summary per channel, its figures, and
``BENCH PASS`` or ``BENCH FAIL`` as its last line. A watchdog ends a run after
1.5 ms of simulated time, scaled by the slower channel's period over
12.048 ns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - run
     - what it does
     - what it checks besides the rules above
   * - ``workload``
     - Eight codewords back to back on each channel with prompt reports.
       This run also gives the activity for power.
     - throughput and rewrite latency figures
   * - ``stop_restart +seed=1``, and ``+seed=2 +channel_ns=15.06
       +channel1_ns=24.1``
     - Lock is low when ``rst_n`` rises, and the first codeword starts on the
       first sample taken with lock high. Then six clock stops per channel
       within the first 30,000 cycles. Lock falls 1 to 45 edges after a
       start, on each side of edge ``E + 1958``, or at a random offset within
       a packer word, anywhere in the input budget. The clock runs 0 to 6
       more edges, stays stopped for 1.5 to 6 us and restarts at a random
       phase. Lock rises 1 to 16 edges later, and the next start comes on the
       first edge of lock. The second run has both channel clocks slower
       than ``core_clk``.
     - completeness at the last-word edge, requests while stopped, grading
       from the first full codeword after lock and after ``rst_n``
   * - ``reset_chip``
     - ``rst_n`` is low for about 130 ns while a codeword goes out on the
       hard-decision port. A configuration beat waits on the report port
       through the reset, both readies are high, and each channel starts a
       codeword on the first edge that its reset lets through. Later all
       three clocks stop while a codeword goes out, ``rst_n`` is pulsed and
       released, ``core_clk`` runs again for 300 cycles with the channels
       still stopped, and the channels then restart.
     - nothing moves during the reset, the beat is taken once, numbering
       starts again from 0, the grades use the beat's thresholds, and the
       cases of Reset synchronizers
   * - ``reset_lock``
     - Each channel's lock drops with its clock running, 32 times at every
       offset within a packer word, twice on each side of ``E + 1958``, once
       for two edges only, and once with a start on the last edge of low
       lock. After each drop a codeword starts on the first edge of lock.
       Then six stops with lock low at exactly one edge in the last codeword
       of a burst, 2 to 1,902 edges in and 0.5 to 4.8 ns after the edge;
       eight stops of one to four edges in mid-burst, most at the edge after
       a FIFO write; and three starts on the first edge after a one-edge
       stop, each cut before its header by another one-edge stop. Last, each
       channel's clock stops at the edge at which lock falls, 700 edges into
       a codeword for about 6.5 us, and again 20 edges into a codeword, and
       six relocks each start a codeword on the first locked sample and
       stop the clock as lock falls 0 to 17 edges later, for about 3 us.
       Then, as under Soft reset before a stop below, seventeen soft reset
       beats per channel, each followed by a stop, and the nineteen and
       thirteen steps per channel of Soft reset before a short stop.
     - every stop's codewords requested within 40 core cycles, each start of
       the six relocks within 40 core cycles of lock falling with the clock
       still stopped, the codeword after each short stop and the start on
       the first edge of lock graded, a start seen with lock low not
       counted, the case of Reset synchronizers, and those of Soft reset
       before a stop and Soft reset before a short stop
   * - ``reset_soft +channel_ns=20 +channel1_ns=27``
     - Both channel clocks slower than ``core_clk``. Eight soft resets per
       channel, each in the middle of a codeword, with the next start 4 to
       10 or 12 edges after the beat; after the probes at 4 to 6 edges one
       more codeword runs to its end. Then one beat that resets both
       channels, six beats taken 2 to 5 core cycles after lock rises, each
       cutting the codeword that starts on the first locked sample, and
       four relocks whose first codeword is stopped with the clock as lock
       falls. Last, the seventeen soft reset beats per channel of Soft
       reset before a stop and the steps of Soft reset before a short
       stop, at these slower clocks.
     - every start is graded or requested, the other channel undisturbed,
       the codeword after each early probe and the first codeword more than
       40 edges after each beat graded, and each cut codeword requested
       once. The run prints which starts the datapath took, and fails
       unless some start fell on the first edge that it took. The cases of
       Soft reset before a stop and Soft reset before a short stop.
   * - ``config +channel1_ns=40``
     - Channel 1's clock at 40 ns. Threshold, weight and limit beats and
       unknown opcodes between and inside reports. One report has 240
       corrections under the largest weights and the limit 65,535. Channel
       0 commits levels at gain 7 and then stops. Channel 1 writes staging
       without a commit, commits twice before one start (gain 5, then gain
       7) and is soft reset, then gets six soft resets taken just after
       lock rises.
     - beats act from the next header on, grades past 16 bits, levels
       applied at the right start and kept through a stop and a soft reset,
       each soft reset just after lock cutting its codeword
   * - ``backpressure``
     - Three codewords per channel with ``hd_ready`` and ``rw_ready`` random
       and gaps between beats. Then the limit is 0, ``rw_ready`` is held low,
       channel 1 starts a codeword every 40 cycles (300 starts) and channel
       0 sends four codewords. ``rw_ready`` rises 600 cycles after the last.
     - ``rpt_ready`` stays low for 300 cycles or more with the queue full,
       and no request is lost
   * - ``malformed``
     - Channel 1 never locks. Channel 0 gets a header for channel 1, stray
       correction and last beats, a header with sequence bits that no
       codeword waits with, indices from 240 to 255, two headers in a row,
       one header given twice, and a header for a codeword whose words are
       still going out.
     - none of these beats grades or frees anything, and channel 0's
       codewords start out within 400 core cycles of completing
   * - ``slots``
     - Codeword 0 of channel 0 is never reported and the reports of 1 to 3
       are held until after the header of 5. Channel 1 stops for good 20
       edges after a start, with its previous codeword still in the
       pipeline.
     - codewords 4 and 5 are requested without being sent, codeword 0 is
       given up at the header of codeword 8, and both codewords of channel
       1 are requested while it is stopped
   * - ``turns``
     - Both channel clocks run in phase and the codewords start on the same
       edges. ``hd_ready`` is low until codewords 0 to 3 of both channels are
       complete in slots 0 to 3, and falls again after channel 1's codeword
       2, so codeword 3 stays unsent. Codewords 4 to 9 are 300 edges long,
       codeword 10 starts 319 edges after codeword 9, and codewords 10 to 12
       run full. ``hd_ready`` rises after the header of codeword 11.
       Codeword 14 cuts codeword 13 after 500 edges and runs full, and
       codeword 15 follows.
     - channel 0 first and strict turns over the backlog, grades of every
       slot, codeword 11 discarded for its unsent alias (Slots, step 5) and
       codeword 14 for closing codeword 13 (step 3) although both find a free
       slot, codewords 10, 12 and 15 graded
   * - ``grading``
     - Six codewords per channel with noise of about 12 codes rms. Codewords
       6 and 7 are noise-free except bit 963, whose four samples sit 5 codes
       towards the path with that bit flipped, and are reported with
       corrections on byte 120 (the nudged bit) and byte 30, thresholds 15
       and 15, then 3 and 4, and correction weights 1, 8 and 64. Codewords 8
       to 10 are reported back to back: a header right behind a last beat
       and followed by a threshold beat, two reports of a header and a last
       beat only, an unmatched header, and two headers in a row.
     - grades 65 and 72 for the nudged codewords, worked out by hand (byte
       120 reads 3, byte 30 reads 15), the threshold beat after a header
       acting only on later reports, and the ``rpt_ready`` and latency rules
       on back-to-back beats

Figures
-------

.. list-table::
   :header-rows: 1

   * - line
     - meaning
     - goal
   * - ``FIGURE throughput_permille N``
     - 1000 times the hard-decision bits delivered, over the channel cycles
       from the first codeword start to the end of the last codeword sent,
       for the channel that delivered fewer (``workload`` only)
     - at least 1000
   * - ``FIGURE rewrite_latency_cycles N``
     - the largest number of core cycles from the edge that takes a last
       beat to the rise of ``rw_valid`` for its request, counted only when
       the queue was empty, ``rw_ready`` high and no other request due
     - at most 12

Every run that measured at least one uncontended request prints the latency
figure, and sign-off keeps the largest over the runs.

Results
-------

Every run passes on the RTL of release 1.4 through ``signoff run
signoff/regent_sova.toml --only design,bench,coverage,mutants``. The times
below are those of the bench check in run ``route-19``, the release run of
release 1.4, on a shared machine beside the sign-off command's other checks
(32.1 s of processor time for the twelve runs). Coverage in the same run
was 100% of lines and 99.30% of branches, and mutants 26 of 30 and 19 of
20 caught. Sign-off's gatesim check runs all twelve runs on the synthesized
netlist and on the routed netlist, each from three random starting states
and from all ones, in every ``make signoff``; in run ``route-19`` it passed
24 of 24 items.

.. list-table::
   :header-rows: 1

   * - run
     - simulated time
     - processor time
   * - ``workload``
     - 220 us
     - 0.50 s
   * - ``stop_restart +seed=1``
     - 459 us
     - 0.94 s
   * - ``stop_restart +seed=2 +channel_ns=15.06 +channel1_ns=24.1``
     - 882 us
     - 1.39 s
   * - ``reset_chip``
     - 180 us
     - 0.46 s
   * - ``reset_lock``
     - 4,281 us
     - 9.28 s
   * - ``reset_soft +channel_ns=20 +channel1_ns=27``
     - 8,077 us
     - 14.81 s
   * - ``config +channel1_ns=40``
     - 1,169 us
     - 2.02 s
   * - ``backpressure``
     - 311 us
     - 0.74 s
   * - ``malformed``
     - 197 us
     - 0.36 s
   * - ``slots``
     - 243 us
     - 0.40 s
   * - ``turns``
     - 282 us
     - 0.54 s
   * - ``grading``
     - 289 us
     - 0.69 s

Not covered
-----------

* Scan shift and ``test_mode`` are left to the project's scan simulation.
  The bench holds ``test_mode``, ``scan_en`` and ``scan_clk`` low, so the
  hold of every synchronizer output by ``test_mode`` is not checked here.
* The bench cannot see the synchronizer's second stage D taken from the
  first stage in place of 1, as Reset synchronizers explains.
* Sequence numbers never wrap, which would take 65,536 codewords.
* The fixed priority of the three writers of the rewrite queue is not
  visible at the ports and is not checked.
* A start within 8 channel cycles of a level commit, and reports later than
  seven codewords, are left out, since either outcome is allowed or they are
  outside the specification.
* The channel's wait of 16 cycles after its status rises before a start
  that the datapath takes settles in the core's count is a timing margin
  against the core's stop window. In zero-delay simulation a wait that
  never ends changes nothing that the ports show, because such a start
  then settles at the next start or stop, so a fault in the ``status_age``
  count is not seen (a mutants survivor). Such a fault would make the Gray
  count step by two, which only the synchronizer's timing could show.
* The buffer manager's last closing, in the cycle after the stop window
  ends, matters only if the stop's count changes in the window's last
  cycles, which the margins of the specification's Buffer manager section
  exclude and the bench cannot bring about. Clearing the latched stop at
  the end of the window without it is not seen (a mutants survivor).
* A start on the last edge of a soft reset, whose count the soft reset's
  closure must take, is reached only where the sweep's random beat phase
  puts a probe there.
* A soft reset beat taken at the first or second core edge after lock
  rises is not reached, because the bench drives its inputs after each
  core edge; the earliest is the second edge.
* The core's drop of a soft reset after four core cycles of lock low never
  acts in the bench: at every stop the stop flag's change or a status fall
  drops the soft reset first. Sign-off's coverage check lists the branch in
  which the count of lock low cycles stays at 3 as not covered, so that
  drop is not checked in simulation.
* The margin of the soft reset's hold-off against the core's drop (31 ns at
  12.048 ns, specification, Soft reset) rests on the stop flag's crossing
  and the core's two-stage synchronizers, which zero-delay simulation shows
  only to the cycle; the crossing's maximum delay is a timing check.
* Under Verilator 5.046 a wait on a channel-indexed array inside a task
  shared by both channels' processes was seen to end on the other
  channel's edges when the two periods differed. The waits of the tests
  that run at unequal periods use constant indices; other tasks still wait
  on indexed arrays and could hide the same fault at unequal periods.
* Bin 15 of a slot's histogram never reaches a port. A grade sums only bins
  below a 4-bit threshold, which is at most 15, and a bin of 11 bits cannot
  overflow with 1,920 bits. A fault in the count of bin 15 is not seen.
* The reset value of the crossing FIFO's entries is never read. ``rst_n``
  clears both pointers, and an entry is read only after the write that moved
  the write pointer past it also wrote it.
* A codeword always completes on its hard-decision word 59, because the
  packer writes it one edge after reliability word 239 and no word of a
  codeword follows the next header. A fault in completion on a reliability
  word is therefore not seen. A packer that completed a word on the edge of a
  start would put a stray first word into the next codeword, which
  ``turns`` catches through codeword 10.
* The unsent-alias compare of Slots, step 5, is exercised on slots 0, 1 and
  3. A header that differs from an unsent codeword only in bit 2 of the
  sequence number never comes while a slot is free.
* The detector's window positions past 15 change a grade only when two
  survivors stay apart that long and no later minimum covers the change. The
  noisy codewords of ``grading`` give a few such grades, so faults there are
  found by few codewords.
