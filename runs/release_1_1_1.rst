Release 1.1.1: one load on each reset synchronizer first stage
==============================================================

Release 1.1.1 releases the single-load reset synchronizer that the trial
of release 1.1.1 placed and judged before routing (Release 1.1.1 trial).
Each second stage is ``sky130_fd_sc_hd__dfbbp_1`` with D and SET_B tied
high and RESET_B driven by its first stage alone (Regent-SOVA
specification, Reset synchronizer of release 1.1.1). Release 1.1's
first stage drove a hold buffer on the second stage's D and a delay cell
on its clear, so its ``crossings`` failure was the design's own. In
release 1.1.1 the first stage's only load is the next flip-flop's clear,
which meets the command's documented rule, and the command still fails
each first stage, so the ``crossings`` row keeps a reason that starts with
'tool:', now written of the released database.

The ECO
-------

``make reset-eco`` starts from release 1.0.1's final database, which make
rebuilds unchanged. The placement session removes each old second stage
(``dfrtp_1``) and the hold buffer that fed its D, places the new
flip-flop in the old one's place where that and the fill beside it give
26 sites, else in a run of fill beside the first stage, inside the
synchronizer's placement group, ties its D and SET_B to the first stage's
tie cell, keeps its clock net and refills the vacant sites. It then
strips the wires of the changed nets and of every net whose li1 or met1
wires cross a new flip-flop. The routing session routes those nets alone,
with every other net held as fixed special wires. Where the router leaves
a violation against a held net, the session names the net and stops, and
the next attempt routes it too, up to five attempts. The routed nets are
spliced into the placed DEF, the database is read from it and extracted,
and the stage's check runs in both modes at ss and ff. It fails on any
routing, antenna, electrical, setup, hold, recovery or removal violation
and on any structure item.

Release 1.1's delay-cell structure left the flow with this release. It is
built by ``make signoff`` at commit da2718e (run ``route-15``), and its
design is that of commit 745e562 (Release history).

Run single-load-2
-----------------

``make reset-eco`` and the ECO configuration's sign-off on a copy of
``route-15``'s build folder, whose final database is byte-identical to
``route-13``'s, with the working tree that became commit 8b68cf3. Records:
``runs/single-load-2/``. Three faults were found and fixed before the
clean run.

The first routing attempt ended with three router violations against held
nets, two shorts on met1 between ``net19099`` and the core first stage's
output and a spacing violation between a rerouted channel 1 clock net and
``net16358``. Held wires cannot move, so the routing session now frees
the nets that its violations touch and routes again. Attempts 1 and 2
freed ``net16358``, ``net19099`` and ``u_ch1.u_crossing_fifo.cell_357``, and
attempt 3 routed clean.

The sign-off command's ``routing`` check then found nine shorts on met1
between two new flip-flops and held wires, which the router had not
reported because it took those wires as fixed shapes::

    fail rules/Short/met1: 9 in .../routing/violations.txt: inst:u_ch1.u_datapath_reset_sync.sync_stage2_reg and u_ch1.metric[69] at 264.265 1002.830 um, ...
    fail shorts: 1 shorts: net17750 to u_core_reset_sync.cell_0 on met1 at 1231.690 1228.590 um

Fill cells hold no metal but their rails, so the release's wires crossed
them on li1 and met1, where ``dfbbp_1`` has its pins and obstructions. The
placement session now frees every net whose li1 or met1 wires cross a
new flip-flop (six nets), and the next sign-off run passed ``routing``.

The project's clock-tree check failed because it counted the five tied
SET_B pins of the new flip-flops as reset endpoints without a check. A
clear or preset that a tie cell holds never switches, so the check now
lists such pins apart, and it passes on the ECO database.

With these fixes the stage placed four second stages beside their first
stages, 2.9 to 19.0 um from the old clock pin, and the channel 1 base one
in the old one's place, and routed 32 nets with one antenna diode on a
freed net (``changes.txt``). The sign-off command counted 5 cells added,
10 removed and 37 nets rerouted. The ``[frozen]`` table lists the 15
changed cells under ``except`` with the reason, and the goals were set to
these counts and to the 36,474 cells that synthesis of the patched RTL
gives (two tie cells for each new flip-flop, which the layout takes from
the first stage's tie cell). The sign-off of the ECO configuration then
failed only on those two goals, with ``crossings`` open, and every project
script passed on the database (``signoff.txt``, ``project_checks.txt``).

``crossings`` fails each first stage in both modes, before routing as in
the trial, and on the routed database::

    OPEN  crossings    9 of 11 items passed
            fail reset/rst_n: rst_n to u_ch0.u_base_reset_sync.sync_stage1: stage 1 of 2 (u_ch0.u_base_reset_sync.sync_stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_ch0.u_base_reset_sync.sync_stage2_reg, ... and 2 more
            fail reset/rst_n#2: in mode shift, rst_n to u_ch0.u_base_reset_sync.sync_stage1: ...

An entry with the five first stages under ``gated_by``, each being the
clear of its second stage, was tried once in a scratch copy of the
configuration and failed in the same way, so it was not kept. No entry
that misstates the structure was tried.

Twelve bench runs on altered copies of the patched RTL show which
alterations the bench sees (``altered_copies.txt``, Regent-SOVA
verification, Reset synchronizers). The same probe found that the kit's
Verilog model of ``dfbbp_1`` releases one edge early under Verilator, so
the unaltered copy built from it fails four runs. Sign-off's bench and
gate-level runs use Liberty-derived models and pass.

Run route-16
------------

``make signoff RUN_NAME=route-16`` from a clean checkout of 8b68cf3
rebuilt every stage from synthesis, and every checkpoint from the
floorplan to the final database is byte-identical to ``route-15``'s. The
ECO database and netlist are byte-identical to ``single-load-2``'s
(``runs/route-16/checkpoints.md5``). The run took 8,602 s and exited
with status 0, and its report lines and verdict are in
``runs/route-16/signoff.txt``.

* Base configuration, release 1.0.1's final database: SIGNOFF PASS, 29
  passed. The project's clock-tree check fails only on the three listed
  ``rst_n`` second stages (rows ``rst_n-removal`` and ``clock-tree``).
* ECO configuration, release 1.1.1: SIGNOFF OPEN, 29 passed, ``crossings``
  open, with the goals met. Every project script passes on its database:
  the clock-tree check, the floorplan and scan check (67 checks), 45.99%
  utilization, the four-state check on the patched RTL and the scan shift
  check. The ECO check failed on its broken copy as it must (6
  failures, two of them structure items), the views were written and all
  six SDC files read back, and the gate-level runs passed 24 of 24 items
  (``gatesim_stop_restart.txt``).
* ``make signoff``'s last lines give both verdicts, release 1.1.1's last,
  and its exit status 0 follows release 1.1.1's verdict.
* The ECO configuration's ``record`` check passed against release 1.1's
  figures, which lie within 2%. ``signoff run --record`` of the checks
  whose figures moved then renewed them in ``runs/signoff.csv``
  (``runs/route-16/record.txt``).

The clean checkout lay outside the folder beside which the
specification's locked limits are kept, so ``lock`` was not applicable in
both sign-off runs (no locked limits found, so nothing was compared), and
each gave one check fewer than ``route-15``. ``signoff run ... --only
lock`` of both configurations from the project's own checkout, whose
limits and configurations are those of 8b68cf3, then passed (2 of 2 and
1 of 1 items).

Release 1.1 against release 1.1.1
---------------------------------

Release 1.1 is run ``route-15``'s ECO database, release 1.1.1 run
``route-16``'s. Cell and net counts and the sign-off figures are the
sign-off command's, and the rest are from the ECO stage's check and the
project's clock-tree check on the extracted database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1.1
   * - cells added, removed (sign-off ``frozen``)
     - 5, 0
     - 5, 10
   * - fill and decap cells displaced, added (the stage's list)
     - 5, 0
     - 15, 19
   * - antenna diodes added (the stage's list)
     - 0
     - 1, on ``net17750``, one of the nets freed because it crossed a new
       flip-flop
   * - nets rerouted (sign-off ``frozen``)
     - 14
     - 37
   * - cells by sign-off's count (synthesized patched RTL)
     - 36,469
     - 36,474
   * - cell area (um2)
     - 591,397
     - 591,337
   * - worst setup, sign-off, ss / tt / ff (func, ns)
     - +0.428 / +3.504 / +4.529
     - +0.428 / +3.504 / +4.529
   * - worst hold, sign-off, ss / tt / ff (func, ns)
     - +0.253 / +0.133 / +0.084
     - +0.558 / +0.264 / +0.150
   * - worst setup and hold, sign-off, ss / ff (shift, ns)
     - +8.697 / +0.057 at ff
     - +8.695 / +0.057 at ff
   * - worst recovery, ss, ch0 / ch1 / core (ns)
     - +7.049 / +6.437 / +5.142
     - +6.712 / +6.112 / +4.809
   * - worst removal, ss, ch0 / ch1 / core (ns)
     - +0.252 / +0.290 / +0.449
     - +0.557 / +0.574 / +0.604
   * - worst removal, ff, ch0 / ch1 / core (ns)
     - +0.083 / +0.098 / +0.129
     - +0.171 / +0.152 / +0.165
   * - power at tt (mW)
     - 128.81
     - 128.82

The worst func hold in both releases is a removal check on a register
that a base synchronizer's second stage clears (the channel 0 FIFO
entries). ``dfbbp_1`` has a longer clock-to-output than ``dfrtp_1``, so
every path from a second stage gains removal slack and loses as much
recovery slack, and the setup and hold of data paths do not change.

Setup and hold by capturing clock from the ECO stage's check, extracted
(ns), are equal in both releases to within 1 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - setup
     - hold
   * - ss
     - ``ch0_clk``
     - +0.413
     - +0.727
   * - ss
     - ``ch1_clk``
     - +0.465 (release 1.1: +0.466)
     - +0.772
   * - ss
     - ``core_clk``
     - +0.588
     - +0.656
   * - ff
     - ``ch0_clk``
     - +4.744
     - +0.195
   * - ff
     - ``ch1_clk``
     - +4.872
     - +0.197
   * - ff
     - ``core_clk``
     - +4.549
     - +0.169
   * - ss
     - ``scan_clk`` (shift)
     - +15.629 (release 1.1: +15.628)
     - +0.213
   * - ff
     - ``scan_clk`` (shift)
     - +17.424
     - +0.054

The five second stages' recovery and removal (ns) at ss and ff. Removal
is the same in both modes. Recovery is given for ``func``; in ``shift``
it is about 26 to 27 ns larger.

.. list-table::
   :header-rows: 1

   * - second stage
     - release 1.1, ss recovery / removal
     - release 1.1, ff recovery / removal
     - release 1.1.1, ss recovery / removal
     - release 1.1.1, ff recovery / removal
   * - core
     - +11.488 / +0.972
     - +12.430 / +0.325
     - +12.155 / +0.604
     - +12.681 / +0.165
   * - channel 0 base
     - +10.305 / +0.934
     - +11.203 / +0.313
     - +10.890 / +0.620
     - +11.428 / +0.171
   * - channel 1 base
     - +10.321 / +0.884
     - +11.205 / +0.294
     - +10.898 / +0.574
     - +11.431 / +0.152
   * - channel 0 datapath
     - +10.244 / +0.985
     - +11.183 / +0.329
     - +10.877 / +0.631
     - +11.424 / +0.175
   * - channel 1 datapath
     - +10.224 / +0.988
     - +11.178 / +0.330
     - +10.860 / +0.647
     - +11.420 / +0.178

Every second stage is above the +0.05 ns at which it would have been
placed closer to its first stage, so none was moved.

Host
----

The run record's host lines, written on the machine that made the run:
an AMD EPYC processor with 15 cores and 47.2 GiB of memory. The flow's
stages run 6 threads in placement and the trees and 7 in routing, the
antenna stage and the ECO rounds, the reset synchronizer ECO and its
checks run 4, and the clock-tree check 3. ``runs/route-16/signoff.txt``
holds the same lines.

Not done or unchecked
---------------------

* ``crossings`` stays open with its 'tool:' reason, so no ``--release``
  run was made, and release 1.1.1 is not signed off by the specification's
  definition.
* The DRC deck's density rules are not checked by the sign-off command.
  The kit's density deck (``met_min_ca_density.lydrc``) takes every
  ``prBoundary`` shape as the chip boundary, and each standard cell in
  this GDS carries one, so its figures do not describe the block and it
  was not used.
* The zero-delay bench cannot see the second stage's D taken from the
  first stage in place of 1, which differs only when removal is missed.
* The kit's Verilog model of ``dfbbp_1`` releases one edge early under
  Verilator, and a failing bench run exits with status 0.
* The hosts of runs before ``route-16`` were not recorded, so the build is
  not shown to repeat on another machine.
