Release 1.3: a stop ends a soft reset
=====================================

Release 1.3 mends one fault of release 1.2: a soft reset beat taken just
before a loss of lock outlived the stop and cut the first codeword after
lock.

* The core held each soft reset until the channel returned it, and a
  channel whose clock had stopped could not return it, so the core held
  it for the whole stop. A beat that waited for the last one to be
  returned was held the same way.
* The channel's soft reset synchronizer was cleared by ``rst_n`` alone, so
  a first stage that had captured the soft reset at the last edge before
  the clock stopped kept it through the stop.

Either way the soft reset reached the datapath after the restart, up to
the third edge after lock rose, and held the datapath in reset over the
first locked sample. The first codeword after lock was then requested as
not graded. On release 1.2's RTL the new bench steps gave 42 such errors
in ``reset_lock`` and 22 in ``reset_soft +channel_ns=20 +channel1_ns=27``
(``runs/route-18/soft_reset_before_stop.txt``).

The mend (Regent-SOVA specification, Soft reset) ends a soft reset with a
stop on both sides of the crossing. The channel's synchronizer
(``sova_gated_sync``) clears both stages while its lock input is low and
for 7 channel edges after lock rises, so a soft reset that meets a stop
never reaches the datapath after it. The core drops a held or waiting
soft reset when it sees the channel's status fall while the soft reset
is not returned, or its lock input low for four core cycles. A beat
whose channel is locked and running still takes effect as before.

Development
-----------

The mend was made at bcdbc2b and its bench steps at fdccbb4, with short
runs through ``signoff run signoff/regent_sova.toml --only design,bench``.
Seventeen beats per channel, in ``reset_lock`` at 12.048 ns and in
``reset_soft`` at 20 and 27 ns, let lock fall 0 to 3 channel cycles after
the beat, stop the clock after one or two edges (thirteen beats) or keep
it running with lock low for one or two edges (four), restart it 1.5 to
4 us later, raise lock after one to three edges and start a codeword on
the first locked sample or one of the next two edges. Each such codeword
must be graded, and the codeword in progress at the beat must be
requested with reason 2 within 40 core cycles of lock falling. The steps
fail on release 1.2's RTL and on three altered copies of the mended RTL:
without the core's drop on a status fall, without the channel's hold-off
of 7 edges, and with the second stage taking the first ungated
(``runs/route-18/soft_reset_before_stop.txt``). The sign-off mutants check
caught 26 of 30 and 19 of 20; the new draw's mutant that holds the
second stage's gate open survived the bench before these steps and is
caught by them.

A first layout run, ``trial-a``, was started at bcdbc2b to judge the
change at placement and stopped there: its synthesized netlist passed the
twelve runs at gate level with the new steps, and the sign-off command's
``crossings`` check on its stitched database passed 12 of 14 items, the
new synchronizer with them, and failed only the five reset synchronizer
first stages, the 'tool:' row of release 1.2. The first start of
``route-18`` at fdccbb4 ended at the placement stage when its machine
stopped, and ``route-18`` was started again from a clean checkout.

Run route-18
------------

``make signoff RUN_NAME=route-18`` from a clean checkout of fdccbb4 in a
folder of its own took 13,287 s and exited with status 2, because the
sign-off command gave SIGNOFF FAIL on its ``record`` check alone
(``runs/route-18/signoff.txt``)::

    OPEN  crossings    12 of 14 items passed, 162 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 748, recorded as 652 (within 0.02)
    SIGNOFF FAIL regent_sova (not signed off): 27 passed; failed: record; open: crossings; not applicable: lock, frozen, rebuilt, levels, faults

The rise of ``excepted_endpoints`` comes from the antenna repair, not from
the RTL. The figure counts each endpoint that each exception covers, and
the ``set_max_delay`` and ``set_false_path -hold`` from ``rst_n`` cover
every pin on the ``rst_n`` net in both modes. In route-18 that net carries
25 antenna diodes, whose pins count as endpoints: ``report_checks -from
[get_ports rst_n]`` on the final database at ss lists the five first
stages' clears and 25 ``diode_2`` pins (``rst_n_endpoints.txt``). Each
diode adds 4 endpoints (two exceptions, two modes), so 24 more diodes give
the 96 more; route-17's figure of 652 fits one diode on that net, but its
database was not kept to show it. The crossing exceptions cover 59
endpoints from each channel to the core and 98 from the core to each
channel, as the early sign-off of CI also counts on the placed database
(648 there, before any diode). ``signoff run signoff/regent_sova.toml
--record`` on the same database then gave SIGNOFF OPEN (28 passed,
``crossings`` open, ``record`` not applicable while it writes, ``lock``
passed from a checkout of fdccbb4 beside the locked limits) and renewed
``runs/signoff.csv`` (``runs/route-18/record.txt``).

Every project script passed on the final database: the clock-tree check
with its structure items (``rst_n`` reaches the five first-stage clears
and no other register pin), the same check failing on the altered copy,
the floorplan and scan check, 46.02% utilization, the four-state check
and the scan shift check through all eight chains (``signoff.txt``). The
checkout lay in a folder with no locked limits beside it, so ``lock`` was
not applicable there; the ``--record`` run, from a checkout of the same
commit beside the locked limits, passed it.

The run took 13,287 s against route-17's 7,499 s. Of it, detailed
routing took 2,235 s, antenna repair 1,203 s, the ECO 2,661 s for one
round, and the sign-off command's DRC deck 2,549 s against route-17's
1,310 s. A CI run and the bench on altered copies shared the machine in
the first 40 minutes; the cause of the rest was not looked into. CI on
a clean clone of b136ef3 with an empty HOME, alone on the same machine,
then took 1,198 s (669 s at 4e42e99 for release 1.2), 1,084 s of it in
the flow through global placement. The ECO needed one round: the func repair resized 38 cells and
added 2 buffers for 46 slew misses, and the shift repair mended a hold
miss of -0.031 ns. Setup at ss was +0.200 / +0.180 / +0.497 ns (ch0, ch1,
core) on the extracted database.

.. list-table:: Release 1.2 (run ``route-17``) against release 1.3 (run
   ``route-18``)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - synthesized cells (sign-off)
     - 36,682
     - 36,721
   * - cells by the size check
     - 34,304
     - 34,355
   * - cell area
     - 591,700 um2
     - 593,770 um2
   * - utilization at the start
     - 46.01%
     - 46.02%
   * - setup, ss, func (sign-off)
     - +0.213 ns, at ``ch1_lock`` into the start count
     - +0.200 ns, at ``ch0_lock`` into the start count
   * - hold, worst (sign-off)
     - +0.063 ns
     - +0.040 ns (shift, ff)
   * - second stages' removal, ss / ff
     - +0.535 / +0.138 ns
     - +0.596 / +0.163 ns
   * - core clock skew / insertion, ss
     - 0.398 / 2.938 ns
     - 0.428 / 2.908 ns
   * - power, tt, workload
     - 128.6 mW
     - 128.8 mW
   * - clock slew, tt
     - 105.66 ps
     - 102.64 ps
   * - scan chains, channel / core
     - 997 / 866 and 867
     - 998 and 999 / 868
   * - excepted endpoints
     - 652
     - 748
   * - mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The gate-level runs passed 24 of 24 items. In each of the four start
states, the summary lines of ``stop_restart`` (both runs), ``reset_lock``
and ``reset_soft`` equal the RTL run's in the same sign-off
(``gatesim_stop_restart.txt``): every first codeword after lock in the
new steps was graded, and each codeword in progress at a beat was
requested at most 10 core cycles after lock fell. The five second stages'
recovery and removal are in ``second_stages.txt``
(``scripts/second_stage_timing.tcl``), the chains in ``chains.txt`` and
the SRAM address slew (0.054 to 0.062 ns at ss) in
``sram_address_slew.txt``. The reset synchronizer copies at fdccbb4 fail
the same runs as at release 1.2 (``altered_copies.txt``).

Not checked: DRC density (the kit's deck), repetition of this layout on
another machine, timing simulation of the stops, and the two soft reset
cases that Regent-SOVA verification lists under Not covered as found by
reasoning.
