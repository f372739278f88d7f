Release 1.4: a stop seen at any edge ends a soft reset
======================================================

Release 1.4 mends one fault of release 1.3: a soft reset that the core
held, or a beat that waited, outlived a short stop with the clock running
and cut the first codeword after lock.

Release 1.3's core dropped a held or waiting soft reset at a stop only when
it saw the channel's status fall while the soft reset was not returned, or
its synchronized lock low for four core cycles. A stop with the clock
running and lock low at one to three edges at 12.048 ns is shorter than
four core cycles, and the status is already low during and just after
every soft reset and in the first edges after lock rises. So a second beat
waiting for the first to be returned, a beat taken just after the previous
one was returned, or a beat taken in the first cycles after lock rose,
followed by such a stop, was kept. The channel's synchronizer, which clears
at the edges with lock low, opened again 7 edges after lock rose and took
it, 8 or 9 edges into a codeword that started on the first locked samples,
which was then requested as not graded.

The mend (ec2daf7, Regent-SOVA specification, Soft reset) gives each
channel a stop flag, ``stop_toggle`` in the configuration receiver, which
toggles at each edge that samples lock low after one that sampled it high.
The core takes it through a two-stage synchronizer and drops a held or
waiting soft reset, and a beat of the same cycle, at each change, at most
4 core cycles (53.3 ns) after that edge; the channel's synchronizer first
takes an input at the eighth edge after it (96.4 ns at 12.048 ns). The
drops of release 1.3 stay for a stop whose clock halts before an edge
samples lock low. A beat taken after the core has seen the stop acts as
before.

Development
-----------

The mend was made at ec2daf7 and its bench steps at 330d105 and 972db60,
with short runs through ``signoff run signoff/regent_sova.toml --only
design,bench``. ``reset_lock`` at 12.048 ns and ``reset_soft`` at 20 and
27 ns take, per channel, nineteen steps with two beats 2 to 6 core cycles
apart, the second waiting, and lock low at 1 to 3 edges 0 to 5 channel
cycles after it, and thirteen steps with a beat about 1 to 3 channel cycles
after lock rises and lock low at 1 to 3 edges within one channel cycle of
the beat, each with a start on the first locked sample or one of the next
two edges, whose codeword must be graded (Regent-SOVA verification, Soft
reset before a short stop). The last step of each series is the exact case
of a waiting beat 5 core cycles after the first with lock launched low 1 ps
after an edge for one edge, and of a beat about 36 ns after lock rose with
lock low for two edges. On release 1.3's RTL the steps fail: ``reset_lock``
with 42 error lines and the watchdog, ``reset_soft`` with 26, and
``reset_soft`` with both channels at 12.048 ns with 41; on the mended RTL
all three pass with every first codeword graded
(``runs/route-19/soft_reset_short_stop.txt``, written by
``scripts/short_stop_old_rtl.sh``, which exits with an error when given its
own commit as the earlier one). CI on a clean clone with an empty HOME
passed 6 of 6 in 1,320 s at 25b942c beside the layout run, and in 1,515 s
at 36ed7a8 beside the ``--record`` run.

Run route-19
------------

``make signoff RUN_NAME=route-19`` started from a clean checkout of
330d105 (the mended RTL and the first bench series) in a folder of its own.
It built every stage through antenna repair, and its ECO stage then
stopped after 7,817 s with exit status 2 (``runs/route-19/eco_attempt_1.txt``).
The first ECO round's functional repair left setup at +0.119 ns at ss and
cleared the slew misses; its shift-mode hold repair inserted 56 hold
buffers for 67 endpoints, the worst the removal of channel 0's datapath
reset synchronizer first stage from ``ch0_lock`` (-0.141 ns at ff). The
functional check then read -0.279 ns at ss on 15 endpoints of channel 0's
start count, and the second round's setup repair stopped with RSZ-0074 on
the start count's hold net, after which make deleted the round's database.
The shift session does not load the functional constraints, so its repair
chose where to delay by shift timing alone. On the antenna stage's
database with the shift constraints, an own probe showed its removal buffer
going onto ``ch0_lock``'s buffer chain, which also feeds the start count's
hold, the closest functional setup path.

The fix (d135eb0, ``flow/eco.tcl``) marks the nets from each lock port
through its buffers dont_touch around the shift-mode hold repair. On the
same database the repair then puts one ``dlygate4sd3_1`` between the gate
that joins lock to the other clear terms and the first stage's clear
(removal +0.339 ns at ff) and leaves the chain alone. The checkout moved
to d135eb0 (the ECO script, the bench's exact cases and summary line, and
documents), and ``make signoff RUN_NAME=route-19`` in it rebuilt from the
ECO stage on, since the earlier stages' inputs had not changed. The ECO
was clean after one round: setup +0.099 ns at ss, shift hold +0.049 ns at
ff in the flow's check. The second make took 4,615 s and exited with
status 2, because the sign-off command gave SIGNOFF FAIL on its ``record``
check alone (``runs/route-19/signoff.txt``)::

    OPEN  crossings    13 of 15 items passed, 150 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 724, recorded as 748 (within 0.02)
    SIGNOFF FAIL regent_sova (not signed off): 27 passed; failed: record; open: crossings; not applicable: lock, frozen, rebuilt, levels, faults

The fall of ``excepted_endpoints`` comes from antenna repair and the new
crossing: 18 diodes on ``rst_n`` against route-18's 25 give 28 endpoints
fewer, and the stop flag's crossing adds 4, as CI's early sign-off shows
on the placed database before any diode (652 at 25b942c against 648 at
release 1.3) (``rst_n_endpoints.txt``). ``crossings`` passed the stop
flag's synchronizer and failed only the five reset synchronizer first
stages, the 'tool:' row of releases 1.1.1 to 1.3. ``signoff run
signoff/regent_sova.toml --record`` on the same database then gave
SIGNOFF OPEN (28 passed, ``crossings`` open, ``record`` not applicable
while it writes, ``lock`` passed from a checkout of d135eb0 beside the
locked limits) in 2,353 s and renewed ``runs/signoff.csv``
(``runs/route-19/record.txt``).

Every project script passed on the final database: the clock-tree check
with its structure items, the same check failing on the altered copy, the
floorplan and scan check, 46.02% utilization, the four-state check and the
scan shift check through all eight chains (``signoff.txt``). The checkout
lay in a folder with no locked limits beside it, so ``lock`` was not
applicable there; the ``--record`` run, from a checkout of the same commit
beside the locked limits, passed it.

.. list-table:: Release 1.3 (run ``route-18``) against release 1.4 (run
   ``route-19``)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - synthesized cells (sign-off)
     - 36,721
     - 36,739
   * - cells by the size check
     - 34,355
     - 34,370
   * - cell area
     - 593,770 um2
     - 593,730 um2
   * - utilization at the start
     - 46.02%
     - 46.02%
   * - setup, ss, func (sign-off)
     - +0.200 ns, at ``ch0_lock`` into the start count
     - +0.068 ns, at ``ch1_lock`` into the start count
   * - hold, worst (sign-off)
     - +0.040 ns (shift, ff)
     - +0.056 ns (shift, ff)
   * - second stages' removal, ss / ff
     - +0.596 / +0.163 ns
     - +0.595 / +0.163 ns
   * - core clock skew / insertion, ss
     - 0.428 / 2.908 ns
     - 0.419 / 2.922 ns
   * - power, tt, workload
     - 128.8 mW
     - 128.5 mW
   * - clock slew, tt
     - 102.64 ps
     - 103.11 ps
   * - scan chains, channel / core
     - 998 and 999 / 868
     - 999 / 868 and 869
   * - excepted endpoints
     - 748
     - 724
   * - mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines / branches
     - 99.30% / 98.58%
     - 100% / 99.30%

The gate-level runs passed 24 of 24 items. In each of the four start
states, the summary lines of ``stop_restart`` (both runs), ``reset_lock``
and ``reset_soft`` equal the RTL run's in the same sign-off
(``gatesim_stop_restart.txt``): every first codeword after lock in the
short-stop steps was graded (64 in each run, the two exact cases among
them, at 12.048 ns in ``reset_lock`` and at 20 and 27 ns in ``reset_soft``),
and each codeword in progress at a beat before a stop was requested at
most 10 core cycles after lock fell. The five second stages' recovery and
removal are in ``second_stages.txt`` (``scripts/second_stage_timing.tcl``),
the chains in ``chains.txt`` and the SRAM address slew (0.054 to 0.062 ns
at ss) in ``sram_address_slew.txt``. The bench's twelve runs took 32.1 s of
processor time in this sign-off, against 15.3 s at release 1.3, most of the
rise in the two reset runs' new steps.

The functional setup margin fell from +0.200 to +0.068 ns at ss, on the
same kind of path (a lock input into the start count); the cause in the
new placement was not looked into.

Not checked: DRC density (the kit's deck), repetition of this layout on
another machine, a build of release 1.4 from a clean checkout of d135eb0 in
one go, and timing simulation of the stops.
