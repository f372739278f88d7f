Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan and who worked concrete cases through
it. The reset synchronizer change of release 1.1, its revision for
release 1.1.1 and the stop handling of release 1.2 were reviewed the same
way before they were made (the soft reset fixes of releases 1.3 and 1.4
were not), and
the trial's outcome was read against the plan's fallback. Every finding below held for the plan as it then stood.
Release 1.2 builds the release 1.1.1 synchronizer from the RTL, so the
structure items that the reset ECO's check held now run in the project's
clock-tree check. The fixes are in
the specification and the interface description, and the last column names
the testbench run or flow run that covers each one (Regent-SOVA
verification lists the runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - A threshold beat landing while a codeword drained gave a count that
       depended on clock phase, so no model could match the grade.
     - serious
     - Each slot keeps a 16-bin reliability histogram, and the grader sums
       the bins at the report header with the thresholds in force there.
     - ``test=config``: threshold, weight and limit beats between and inside
       reports while both channels drain, grades bit-exact
   * - The configuration receiver sat on the channel reset, so every lock
       loss cleared the levels, and a soft reset on the request/acknowledge
       crossing cleared its own acknowledge.
     - serious
     - Receiver, levels and soft-reset synchronizer on the ``rst_n``-only
       reset. The soft reset is a level held by the core until the channel
       returns it. The core keeps a staging copy of the
       levels.
     - ``test=config`` (levels kept across a stop), ``test=reset_soft`` (soft
       reset in mid-traffic)
   * - Lock falling within about 46 cycles of a codeword start lost the
       codeword, and a start in the first cycles after lock was lost to the
       reset release.
     - serious
     - The input stage, outside the channel reset, delays samples and starts
       by the release latency and counts starts. Markers carry the 16-bit
       sequence number, and missing numbers are requested.
     - ``test=stop_restart``: stops just after starts, starts in the first
       cycles after lock
   * - The status fall and the last word's pointer update cross through
       separate synchronizers, so the outcome of a codeword depended on
       phase.
     - serious
     - Low status is a level. The buffer manager closes what is open only
       after the FIFO has read empty for three core cycles. Completion is
       fixed at the channel edge of the last FIFO write.
     - ``test=stop_restart``: lock dropped at and around the last word
   * - The plan relied on timing through the datapath's clear-to-Q arcs
       into the FIFO write side, which OpenSTA does not time.
     - serious
     - The FIFO write enable is gated by the raw lock and the synchronized
       soft reset as ordinary logic.
     - ``test=stop_restart`` (lock dropped at each offset in a packer word),
       sign-off ``slack`` of the release run ``route-7``, whose worst
       setup path starts at ``ch0_lock``
   * - SRAM address pins carry a 0.04 ns slew limit that no buffer meets at
       the slow corner.
     - serious
     - ``wmask0`` tied high. Each address pin has its own ``inv_8`` in the
       wrapper, placed beside the pin. Pins still over the limit are listed
       with the best slew reached.
     - release run ``route-7``: 0.054 to 0.061 ns at the 120 address pins
       at ss, all still over the pins' 0.04 ns, listed in
       ``runs/route-7/sram_address_slew.txt``
   * - The plan's cell estimate could not reach 36,000 anywhere in the
       window's range.
     - serious
     - Estimates corrected. The first synthesis counts cells at windows 12,
       16 and 24 and sets the window. The die follows the synthesized area.
     - run ``synth-windows``, counts by unit in runs/
   * - Alternating strictly between channels let an unlocked channel block
       the other.
     - minor
     - The decision output skips a channel with no complete codeword.
     - ``test=malformed`` (one channel never locks)
   * - The path-memory exchange is a one-cycle recurrence too.
     - minor
     - Named in the specification. Decision and difference registers are
       replicated per group of window positions.
     - extracted timing at ss of the release run ``route-7`` and its
       sign-off ``slack``
   * - The throughput figure counted per delivered codeword, so a lost
       codeword still gave 1000.
     - minor
     - The denominator is the channel cycles from the first start to the end
       of the last codeword sent.
     - ``test=workload``
   * - Malformed reports could read unwritten words or free a slot in use.
     - minor
     - Reports that match no waiting codeword and indices above 239 are
       dropped.
     - ``test=malformed``
   * - Three writers meet on the rewrite queue's write port.
     - minor
     - One register per writer, fixed priority, and a full queue holds
       ``rpt_ready`` low.
     - ``test=backpressure``
   * - Plain clock muxes and ``rst_n``-only flip-flops keep scan data after
       shift.
     - minor
     - The integration notes require ``rst_n`` low across every change of
       ``test_mode``.
     - integration notes
   * - Sign-off's utilization counts taps and the keep-out.
     - minor
     - The project's script reports utilization as the specification
       defines it.
     - floorplan and scan check in CI and on the final database of the
       release run ``route-7``
   * - The SRAM Liberty views already charge clock-pin energy.
     - minor
     - 5 mW per SRAM is added on top, so the drop estimate errs high.
     - sign-off ``ir`` of the release run ``route-7``
   * - The first floorplan drawing put row C beside the channel 1 region.
     - minor
     - Row C is in the bottom third beside the keep-out.
     - floorplan and scan check in CI and on the final database of the
       release run ``route-7``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - A codeword cut off inside the detector pipeline left no marker, so it
       was found only from a sequence gap at the next start, which never
       comes if the channel stays stopped.
     - serious
     - The start count crosses into the core in Gray code. The stop closure
       requests every counted number that never arrived, while the channel
       is stopped.
     - ``test=slots``: stop without restart, request seen while stopped
   * - A codeword that starts with all four slots occupied had no defined
       outcome, and one request register could not hold several.
     - serious
     - Such a codeword is drained and requested. A channel's pending
       requests are one run (first number and count), and while it is not
       empty, new codewords join it.
     - ``test=backpressure``, ``test=slots``
   * - Requests named a codeword only modulo 8 behind a 256-entry queue.
     - serious
     - Requests carry the 16-bit sequence number. Tags and reports keep its
       low three bits.
     - ``test=backpressure`` (more than eight requests queued)
   * - A report dropped as unmatched left its codeword waiting forever, and
       a later codeword with the same low bits then matched two slots.
     - serious
     - A waiting codeword is given up and requested when a new codeword with
       the same low three bits starts.
     - ``test=slots``, ``test=turns``
   * - Metric differences saturated to 4 bits without scaling, so a bit that
       nearly failed read as fully reliable.
     - serious
     - Branch metrics are defined as squared distance over 8, and the
       difference is shifted right by two before saturation, so the
       noise-free closest error event reads 18 and a bit 5 codes off reads 3.
     - ``test=grading``: a bit placed 5 codes off reads 3, checked through
       grades worked out by hand, independently of the model

Review of the release 1.1 reset synchronizer change
---------------------------------------------------

The change was worked through power-up, chip reset in mid-traffic, loss of
lock with the clock stopped, soft reset, restart at random phase, short
reset pulses, ``test_mode``, the four-state check and equivalence. The
removal and recovery budgets were recomputed by hand from the sky130hd
Liberty tables, not by a tool run.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - With the second stage's clear taken straight from the first stage's
       output, removal at edge ``k`` fails at ff and at ss even when both
       flip-flops share a clock leaf, because the first stage's
       clock-to-output is shorter than the second stage's removal time plus
       the hold uncertainty. The project's reset check and sign-off's
       removal items would fail in both modes.
     - serious
     - One delay cell between the first stage's output and the second
       stage's clear. The shared-leaf option was dropped, and the
       resolution time left by the recovery check was restated.
     - the project's reset check and sign-off ``slack`` (recovery and
       removal) on the release 1.1 database at ss and ff in both modes
   * - The plan said that the three ``rst_n`` second stages had neither a
       recovery nor a removal check. Only removal is cut, by the hold false
       path from ``rst_n``, and recovery is checked on every reset endpoint.
     - minor
     - Plan corrected. The specification's Clocks and resets section states
       what is checked.
     - sign-off ``slack`` of the release run ``route-7`` (recovery on every
       reset endpoint)
   * - The four-state check read the RTL list of release 1.0, so it would
       never see the patched copy, and a sign-off configuration reusing that
       list would compare the release 1.1 netlist with the release 1.0 RTL.
     - minor
     - Every check that reads RTL reads the patched copy for release 1.1:
       the four-state check takes a design description and an RTL folder,
       and the release 1.1 configuration names the patched copy and its
       synthesized netlist.
     - ``make four-state-eco``; sign-off ``design``, ``bench``, ``equiv`` and
       ``rtl`` of the release 1.1 configuration
   * - New cells outside their channel's placement group count as strays in
       the floorplan check, and fill cells removed for them change the
       frozen placement.
     - minor
     - New cells join their region's group. The removed fill cells are
       listed by the ECO stage (``reset_eco/changed_cells.txt``); the
       sign-off command's frozen check does not count fill cells as start
       cells and refused them under ``except`` as matching no change, so
       the configuration says so in place of an exception.
     - sign-off ``frozen`` of the release 1.1 configuration, and the
       floorplan and scan check on the release 1.1 database

Review of the release 1.1.1 synchronizer revision
-------------------------------------------------

The revision was worked through power-up, chip reset in mid-traffic, loss
of lock with the clock stopped, soft reset, restart at random phase,
metastability, ``shift``, the four-state check and equivalence. Removal
and recovery were recomputed by hand from the sky130hd Liberty tables. The
plan under review tied the second stage's D high and kept its clear on the
first stage through the delay cell. The revision that the fixes give was
then built and judged before routing, and the sign-off command's
``crossings`` check rejected it too. It was released as release 1.1.1 after
the trial's outcome below (Regent-SOVA specification, Reset synchronizer of
release 1.1.1).

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - The sign-off rule counts what a stage feeds: "the next flip-flop and
       nothing else". Release 1.1's first stage fed only its second stage,
       through two paths, and still failed, so the delay cell is the
       likeliest "something else". A revision that kept the delay cell as
       the first stage's only load would fail the same check on all five
       first stages.
     - serious
     - The second stage becomes ``dfbbp_1`` with D and SET_B tied high, and
       its RESET_B is driven straight from the first stage, with no delay
       cell. Its removal time at ff is far below ``dfrtp_1``'s, so the first
       stage's clock-to-output covers it.
     - ``crossings`` of the release 1.1 configuration on the revised
       structure's database, before routing: run ``single-load-1``, and the
       trial part of ``make signoff`` in run ``route-15``. It still failed
       each first stage, whose only load is the next flip-flop's clear, and
       it fails it on the routed database of release 1.1.1 (run
       ``route-16``).
   * - The fallback declared the crossings miss a fault of the command after
       one more try, although the check does what its help describes and the
       plan itself said that a clock-domain crossing review would flag
       release 1.1's structure.
     - serious
     - A reason that starts with 'tool:' stands only if the command rejects
       a first stage whose single load is the next flip-flop's clear, which
       meets its documented rule as written, and the reason then names both
       structures and their runs. The reviewer's further advice that no
       project check may stand in for a sign-off check was not taken: the
       project's rules let the smallest own check stand in under a 'tool:'
       row.
     - the ``crossings`` row of ``signoff/pending``, now written of release
       1.1.1's database (runs ``single-load-1``, ``route-15``,
       ``single-load-2`` and ``route-16``, and release 1.2's), and the
       structure items of the project's clock-tree check, seen failing on a
       copy with one clear put back on ``rst_n`` (``make clock-tree-fail``)
   * - "The same slack as release 1.1" was wrong: with a lighter first-stage
       load, the ff removal slack of the delay-cell structure fell to about
       +0.06 ns, a skew of 80 ps between the two flip-flops would fail it,
       and with D tied high a removal miss releases the domain one edge
       early.
     - minor
     - Superseded by the first row. The specification states that removal
       is the only guard at release, that the second stage keeps its clock
       leaf, and that the ss slack depends on the leaf's clock slew and is
       read from the tool before routing.
     - the ECO stage's check of run ``single-load-1`` in both modes at ss
       and ff, with placement estimates: worst removal +0.583 ns at ss and
       +0.155 ns at ff
   * - The plan called the assertion window a short-pulse case; a clock
       edge falls inside it on ordinary resets too.
     - minor
     - The specification states the later assertion of the second stage on
       every reset, about 0.4 ns at ss, which nothing depends on.
     - the specification's Reset synchronizer section (a timing figure, not
       checked by a run)

Release 1.1.1: the trial's outcome
----------------------------------

The trial's records (runs ``single-load-1`` and ``route-15`` and the pending
list of that time) were read against the plan's fallback, which kept
release 1.1's structure if the command rejected the single-load first
stage.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - The command rejects the single-load first stage, and the fallback
       then keeps release 1.1's structure. Its first stage drives a hold
       buffer on the second stage's D and the delay cell on its clear,
       which the documented rule forbids, so the released database kept a
       ``crossings`` failure of its own while the 'tool:' reason rested on
       a structure that was not released.
     - serious
     - The single-load structure is released as release 1.1.1, routed and
       checked in full, and the ``crossings`` row's reason is written of
       the released database. Release 1.1's structure would have stayed
       only if the routed single-load structure missed removal.
     - the ECO stage's check on the routed database at ss and ff in both
       modes, sign-off of the ECO configuration with ``crossings`` on the
       released database, and the clean ``make signoff`` of run
       ``route-16``
   * - The ff removal of the single-load structure was +0.155 ns before
       routing, half of release 1.1's +0.294 ns, and routing the first
       stage's output and the clock leaf can move the skew between the two
       flip-flops.
     - minor
     - The routed figure at ff in both modes is read before the clean run.
       A second stage below +0.05 ns is placed closer to its first stage on
       the same leaf, never given a delay cell. None was: the worst routed
       removal is +0.152 ns at ff and +0.574 ns at ss.
     - the ECO stage's check in runs ``single-load-2`` and ``route-16``
   * - The records did not say on which hosts the byte-identical clean runs
       were made, so repeatability across machines is not shown.
     - minor
     - Each run record gives the host's processor model, core count and
       memory and the thread counts used, written by
       ``scripts/run_record.py``.
     - ``runs/route-16/signoff.txt`` and the run index


Review of the stop handling of release 1.2
------------------------------------------

The change was given with the requirements and the plan, and worked
through channel periods from 12.048 to 40 ns against ``core_clk``, core
phases, synchronizers resolving a cycle early or late, stops of one edge
and longer, stops with the clock halted as lock falls, soft resets,
``rst_n``, back-to-back stops and the single step of the Gray count. Its
margins were recomputed by hand and held. The first two rows are the
faults that the change mends, the last two the review's findings on it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - A codeword that starts on the first locked sample, with the channel
       clock slower than ``core_clk`` (15.06 ns), was requested as not
       graded: its count reached the stop's closure two channel cycles
       before the status rise did, which a three-cycle delay of the count
       covered only at 12.048 ns.
     - serious
     - The count crosses as two steps of one Gray code, and a start that
       the datapath will take settles only 16 channel cycles after the
       status rises. The core takes the stop's count only while the status
       is low and six cycles after.
     - ``stop_restart +seed=2 +channel_ns=15.06 +channel1_ns=24.1``: the
       first codeword after ``rst_n`` and after every restart
   * - Lock low at one edge held the status low for about three channel
       cycles, which the core, needing three low cycles with the FIFO empty,
       could miss. The interrupted codeword was then closed only by a later
       header, never at the end of a burst, and in mid-burst the next
       codeword, complete and good, was discarded.
     - serious
     - The buffer manager latches every stop that the synchronized status
       shows and closes it once the FIFO has read empty for three cycles.
     - ``reset_lock``: one-edge stops in the last codeword of a burst and in
       mid-burst, each stop's codewords requested within 40 core cycles and
       the next codeword graded
   * - A start that the datapath would take, held back in the channel for
       its first 16 cycles, whose lock fell with the clock stopping at once,
       was requested only when the clock ran again, although a stop's
       requests must come while the channel is stopped.
     - serious
     - The core adds a tentative start to the stop once the channel's lock
       input, synchronized into ``core_clk``, has been low for four cycles.
       Lock rises at least 7 ns before a start of the next lock leaves the
       channel, so no such start is added.
     - ``reset_lock`` and ``reset_soft``: relocks that start a codeword on
       the first locked sample and stop the clock as lock falls 0 to 17
       edges later, each start requested within 40 core cycles with the
       clock still stopped
   * - A soft reset beat taken just after lock, while the core still saw the
       status low from the datapath's release, ended the soft reset after
       one core cycle, which a channel clock slower than ``core_clk`` could
       miss, so the codeword that it should have cut was graded.
     - minor
     - The core holds the soft reset until the channel returns its
       synchronized copy through a synchronizer of its own.
     - ``reset_soft +channel_ns=20 +channel1_ns=27`` and ``config
       +channel1_ns=40``: beats taken 2 to 5 core cycles after lock rises,
       each cutting the codeword on the first locked sample


Release 1.3: soft reset and stops
---------------------------------

The fault below was found in release 1.2 after layout. Its fix was not
reviewed before it was made as the changes above were: it was checked by
the bench cases that Regent-SOVA verification lists under Soft reset before
a stop. Two cases found by reasoning about the fix stayed open; release 1.4
below closes them.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - A soft reset that the channel had not taken when lock fell outlived
       the stop, in the core's hold or in the channel's synchronizer, and
       reached the datapath after the restart, so the first codeword after
       lock was requested as not graded.
     - serious
     - A stop ends the soft reset, as the specification's Soft reset
       section gives: the channel's synchronizer clears with lock low and
       opens 7 edges after lock rises, and the core drops a held or waiting
       soft reset on a status fall or on lock low for four cycles.
     - ``reset_lock`` and ``reset_soft +channel_ns=20 +channel1_ns=27``:
       seventeen beats per channel just before a stop, with the clock
       stopped or running, the first codeword after lock graded


Release 1.4: soft reset and short stops
---------------------------------------

The fault below was found in release 1.3 by reasoning about its fix and by
trials of the two open cases. Its fix was not reviewed before it was made:
it was checked by the bench cases that Regent-SOVA verification lists under
Soft reset before a short stop.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - A stop with the clock running and lock low at one to three edges,
       while the status was already low (a second beat waiting, a beat just
       after the previous one was returned, or a beat in the first cycles
       after lock rose), showed the core neither a status fall nor four
       cycles of lock low. The core kept the soft reset, and the channel
       took it 7 edges after lock rose, so the first codeword after lock
       was requested as not graded.
     - serious
     - Each channel edge that samples lock low after one that sampled it
       high toggles a stop flag, which crosses into the core; the core
       drops a held or waiting soft reset at each change, at most 4 core
       cycles after that edge and before the channel's synchronizer opens
       again (specification, Soft reset).
     - ``reset_lock`` and ``reset_soft +channel_ns=20 +channel1_ns=27``:
       nineteen steps per channel with a waiting beat and thirteen with a
       beat just after lock rises, each before a stop of one to three
       edges with the clock running, the first codeword after lock graded
