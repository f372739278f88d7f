Release 1.2: stop handling at every channel period
==================================================

Release 1.2 mends two faults in how the core learns of a channel stop, and
builds the single-load reset synchronizer of release 1.1.1 from the RTL, so
that the layout needs no reset ECO.

* A codeword that started on the first locked sample was requested as not
  graded when the channel clock was slower than the core clock. The start's
  count changed at that edge and the status rose two edges later, and the
  two crossed through separate synchronizers, so at a slow channel clock
  the count reached the core's stop closure while the status still showed
  the stop. A three-cycle delay of the count covered the gap only near
  12.048 ns.
* A stop whose status the core saw low for fewer than three cycles, as lock
  low at one edge can give, was closed only by the next header. At the end
  of a burst its codeword was never requested, and in mid-burst the next
  codeword, complete and good, was discarded and requested too.

The mend (Regent-SOVA specification, Buffer manager) counts each start in
two steps of one Gray code, so that a start that the datapath will take
settles only 16 channel cycles after the status rises. The buffer manager
latches every stop, takes its count through a window that ends six core
cycles after the status rises, and adds a tentative start once the
channel's lock input, synchronized into the core, has been low for four
cycles, since the clock may have stopped before the start settled. A
review of the change found two more faults, both mended before layout: a
start held back in its first 16 cycles was requested only after its clock
ran again (hence the lock input), and a soft reset beat taken just after
lock, while the core still saw the status low, could end the soft reset
after one core cycle and be lost at a slow channel clock. The core now
holds a soft reset until the channel returns it.

Development
-----------

The mend and its tests were made against the project's bench with short
runs (``signoff run signoff/regent_sova.toml --only design,bench``, about
30 s). The tests fail on the RTL before each step of the mend:

* ``stop_restart +seed=2 +channel_ns=15.06 +channel1_ns=24.1`` on the RTL of
  1386ac1: the first codewords after ``rst_n`` and after a restart
  requested as not graded, for example ``channel 1 codeword 6, first
  codeword after lock at edge 9712, requested as not graded (rw_data
  00050006) 7 core cycles after its start``.
* ``reset_lock`` on 1386ac1: 132 errors, one-edge stops at the end of a
  burst left unrequested (``lock sampled low at edge 19959, 1 interrupted
  codewords below 43 still unrequested 40 core cycles later``) and the
  codeword after a mid-burst one-edge stop discarded.
* ``reset_lock`` on 6485d10, the first form of the mend: every start held
  back after relock and stopped with its clock went unrequested while the
  clock was stopped (``channel 0 codeword 78, started at edge 75368 on the
  first sample after lock, lock falling 0 edges later with the clock
  stopped: not requested with reason 2 within 40 core cycles``).
* ``reset_soft +channel_ns=20 +channel1_ns=27`` and ``config
  +channel1_ns=40`` on e697d50, before the soft reset handshake: 5 of 12 and
  1 of 6 soft resets taken just after lock were lost.

A directed scratch bench of the review swept 630 one-edge stops (channel
periods 12.048 to 40 ns, 9 core phases, lock 0.3 and 4.8 ns after the edge,
2 to 39 edges after a start) and held starts stopped 1 to 25 edges after
relock at 12.048, 20 and 40 ns; every stop requested the old codeword once
and graded the next. The sign-off mutants check failed on the first
complete bench (24 and then 25 of 30 caught, at least 85% needed); a soft
reset sweep with a graded codeword after each early probe, and six more
probes, killed the survivor in the two-step count (26 of 30). The four
left are listed in Regent-SOVA verification, Not covered.

Three attempts of ``route-17`` were stopped before the one that ran
through: at 6485d10 when the review's first finding changed the RTL, at
ed739df when the project's clock-tree check, run by hand on its
scan-clock database, found a hold buffer between each first stage and its
second stage's clear (the shift mode's hold margin of 0.2 ns is above the
ff removal slack), and at 909a098 when ``repair_hold``'s new guard matched
the three soft reset synchronizers too and stopped the clock tree stage.
The flow now keeps hold repair off the five first-stage nets
(``flow/open.tcl``).

Run route-17
------------

``make signoff RUN_NAME=route-17`` from a clean checkout of 879693b in the
project's folder took 7,499 s and exited with status 2, because the
sign-off command gave SIGNOFF FAIL on its ``record`` check alone::

    OPEN  crossings    12 of 14 items passed, 87 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 652, recorded as 672 (within 0.02)
    SIGNOFF FAIL regent_sova (not signed off): 28 passed; failed: record; open: crossings; not applicable: frozen, rebuilt, levels, faults

The new layout excepts 652 endpoints where release 1.1.1's had 672, and
its other figures moved less than 2%. ``signoff run
signoff/regent_sova.toml --record`` on the same database then gave
SIGNOFF OPEN (28 passed, ``crossings`` open, ``record`` not applicable while it writes) and renewed ``runs/signoff.csv``
(``runs/route-17/record.txt``). Every project script passed on the final
database: the clock-tree check with its structure items, the same check
failing on the altered copy (4 failures), the floorplan and scan check (67
checks), 46.01% utilization, the four-state check and the scan shift check
through all eight chains (``signoff.txt``). ``lock`` passed (2 of 2), since
the checkout lay beside the locked limits.

The ECO stage needed three rounds. After the first, one net broke the
slew limit: the scan input of chain 6, from a ``buf_6`` 610 um to the
chain's first flip-flop with 33 antenna diodes, at 0.84 ns against 0.75.
The second round left it at 0.76 ns, and the third closed it; the split
of unrepaired nets did not take it, because each round resized its driver
and then undid the resize. The routed checks then passed in both modes.

.. list-table:: Release 1.1.1 (run ``route-16``, ECO database) against
   release 1.2 (run ``route-17``)
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.2
   * - synthesized cells (sign-off)
     - 36,474
     - 36,682
   * - cells by the size check
     - 34,100
     - 34,304
   * - cell area
     - 591,337 um2
     - 591,700 um2
   * - utilization at the start
     - 45.99%
     - 46.01%
   * - setup, ss, func (sign-off)
     - +0.428 ns
     - +0.213 ns, at ``ch1_lock`` into the start count
   * - hold, worst (sign-off)
     - +0.057 ns
     - +0.063 ns
   * - second stages' removal, ss / ff
     - +0.574 / +0.152 ns
     - +0.535 / +0.138 ns
   * - core clock skew / insertion, ss
     - 0.550 / 2.999 ns
     - 0.398 / 2.938 ns
   * - power, tt, workload
     - 128.82 mW
     - 128.6 mW
   * - clock slew, tt
     - 104.22 ps
     - 105.66 ps
   * - bench runs, processor time
     - 7.0 s
     - 8.4 s
   * - mutants caught
     - 28 of 30, 19 of 20
     - 26 of 30, 19 of 20

The worst setup path is new: ``ch1_lock``, with its 4.8 ns input budget,
decides whether a start settles in the core's copy of the count, whose
increment then ends at ``u_ch1.u_input_stage.settled_count[14]``.

The gate-level runs passed 24 of 24 items, the two stop-restart runs with
the same counts as on the RTL (``gatesim_stop_restart.txt``). The bench's
summary line of ``reset_soft`` gives the slowest stop request as -1 core
cycles after lock was sampled low, because a stop whose clock halts as
lock falls has no such edge; its held starts were requested at most 11
core cycles after lock fell, which the run checks.

Not checked: DRC density (the kit's deck), repetition of this layout on
another machine, and timing simulation of the stops.
