Release 1.1: reset synchronizer ECO
===================================

Clean make signoff of release 1.0.1
-----------------------------------

Run ``route-12`` is ``make signoff RUN_NAME=route-12`` from a clean
checkout of 6171844, the commit of release 1.0.1, with the flow's 6
threads and 7 in detailed routing, on a 15-core machine with nothing else
running for most of it. Its timing summary at every stage, from global
placement to the final extracted database, equals ``route-9``'s line for
line (``runs/route-12/timing.txt`` against ``runs/route-9/timing.txt``).
``route-9``'s checkpoints were not kept, so no byte compare was made;
``route-12``'s checksums are in ``runs/route-12/checkpoints.md5`` for the
next build to compare with.

.. list-table::
   :header-rows: 1

   * - stage
     - ``route-12``
     - ``route-9``
   * - synthesis
     - 72 s
     -
   * - floorplan, power, scan
     - 94 s, 24 s, 6 s
     -
   * - global placement
     - 1,207 s
     - 713 s
   * - stitch, detailed placement
     - 9 s, 801 s
     - 368 s (detailed placement)
   * - clock tree, clock delay, scan clock
     - 601 s, 403 s, 250 s
     -
   * - global route
     - 614 s
     - 310 s
   * - detailed route
     - 2,152 s
     - 1,137 s
   * - antenna
     - 2,077 s
     - 956 s
   * - ECO
     - 2,402 s, one round
     - 1,326 s, one round

Every stage took 1.7 to 2.2 times as long as in ``route-9`` with the same
thread counts, so this machine is slower than ``route-9``'s; for the first
20 minutes the sign-off command's function checks of the ECO configuration
ran beside it.

The sign-off command on the base configuration gave SIGNOFF PASS, 30
passed, with the record check within its bounds and every figure equal to
``route-9``'s: setup +0.42881 ns, hold +0.056561 ns, power 128.81 mW,
36,464 cells, a cell area of 5.9135e+05 um2 as printed (591,347 recorded
for ``route-9``), 672 excepted endpoints
(``runs/route-12/signoff.txt``). The project's clock-tree check failed on
the three ``rst_n`` second stages alone, as in ``route-9``, with skew and
insertion as ``route-9``'s (core 0.550 / 2.999 ns at ss), and the make would exit
with an error for it. The views were written and all six SDC files read
back alone; the floorplan and scan check (67 of 67), utilization
(45.99%), the four-state check and the scan shift passed. The make then
started its ``signoff-reset-eco`` part with the reset ECO scripts of
6171844, the ones that stopped on ``route-9``'s antenna violation and
that the stage described below replaces; it was stopped there after about
7 minutes of processor time, to free the machine.

Reset synchronizer ECO: ``reset-eco-4``
---------------------------------------

The stage (``make reset-eco``, ``eco/flow.mk``) now runs in three sessions
on the final database:

#. ``flow/reset_eco.tcl`` finds the five synchronizers by query, places one
   ``dlygate4sd3_1`` in the place of fill of exactly its width beside each
   pair (inside the channel's group for the four channel synchronizers),
   reconnects the five second-stage clears, strips the wires of the nets
   that changed and writes ``placed.def``.
#. ``flow/reset_eco_route.tcl`` reads that DEF into a session of its own,
   turns the wires of every other net into special wires, so that the
   router can neither move nor rip them, and routes the changed nets with
   antenna repair by jumpers, then diodes, and writes ``routed.def``.
#. ``flow/reset_eco_splice.py`` takes the changed nets' wires from
   ``routed.def`` into ``placed.def``, and ``flow/reset_eco_load.tcl``
   reads the result, checks placement and antennas and writes the
   database. Extraction and the stage's own check in both modes at ss and
   ff follow.

This replaces one session that rerouted with the detailed router on the
whole database, which moved nine neighbouring nets on ``route-7``'s
database (23 nets rerouted against the goal of 14, ``reset-eco-3``) and
stopped on one antenna violation of the ``rst_n`` net after two diode
rounds on ``route-9``'s (Release 1.0.1: repeatable builds and an ECO that
closes what it finds).

Run ``reset-eco-4`` is ``make reset-eco eco-synth views-reset-eco
RUN_NAME=reset-eco-4`` at c7c41a7, in a build folder whose stage folders
are those of ``route-12``, so that its start is ``route-12``'s final
database. The session held 42,907 nets as 728,664 special shapes and
routed the 14 changed nets. Global routing found two antenna violations
and closed both with jumpers; the detailed route ended with 0 violations,
no diode was added, and the loaded database had no antenna violation. The
placing session took 61 s, the routing session about 2 minutes (48 s of it
detailed routing), the splice 9 s and the load 36 s, with the base flow's
last stages of ``route-12`` running beside them. The check was then rerun
at e726af0 with its new structure items
(``runs/reset-eco-4/reset_check.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-12`` final (release 1.0.1)
     - ``reset-eco-4`` (release 1.1)
   * - cells added
     -
     - 5 ``dlygate4sd3_1`` (``runs/reset-eco-4/changed_cells.txt``)
   * - fill removed
     -
     - 5 ``decap_8``
   * - nets rerouted
     -
     - 14 by the stage's list (``runs/reset-eco-4/changed_nets.txt``);
       14 by the sign-off command's ``frozen`` figure too
   * - removal of the second stages, ss / ff, both modes
     - core, ch0 base, ch1 base: unchecked; ch0 datapath +1.884 / +0.582,
       ch1 datapath +1.716 / +0.549 (from lock and the soft reset)
     - core +0.972 / +0.325, ch0 base +0.934 / +0.313, ch1 base +0.884 /
       +0.294, ch0 datapath +0.985 / +0.329, ch1 datapath +0.988 / +0.330
   * - recovery of the second stages, ss / ff, ``func``
     - core +10.824 / +11.536, ch0 base +10.854 / +11.550, ch1 base
       +11.440 / +11.751 (all from ``rst_n``); ch0 datapath +3.381 /
       +5.671, ch1 datapath +3.517 / +5.699 (from lock)
     - core +11.488 / +12.430, ch0 base +10.305 / +11.203, ch1 base
       +10.321 / +11.205, ch0 datapath +10.244 / +11.183, ch1 datapath
       +10.224 / +11.178 (all from the first stage)
   * - recovery of the second stages, ss / ff, ``shift``
     - as ``func`` for the three ``rst_n`` stages; ch0 datapath +8.653 /
       +10.823, ch1 datapath +9.388 / +11.069
     - +37.338 to +37.435 / +38.292 to +38.319
   * - worst setup, ss, ch0 / ch1 / core
     - +0.413 / +0.467 / +0.588
     - +0.413 / +0.466 / +0.588
   * - worst setup, ff, ch0 / ch1 / core
     - +4.744 / +4.873 / +4.549
     - +4.744 / +4.872 / +4.549
   * - worst hold, ss, ch0 / ch1 / core
     - +0.727 / +0.771 / +0.656
     - +0.727 / +0.772 / +0.656
   * - worst hold, ff, ch0 / ch1 / core
     - +0.195 / +0.197 / +0.169
     - +0.195 / +0.197 / +0.169
   * - ``scan_clk`` setup / hold, ss and ff (``shift``)
     - +15.628 / +0.209, +17.424 / +0.053
     - +15.628 / +0.213, +17.424 / +0.054

``runs/reset-eco-4/layout.png`` is the ECO's GDS, drawn by
``scripts/layout_picture.py``; at that scale it cannot be told from
``route-9``'s picture.

Both columns come from ``flow/reset_eco_check.tcl`` at e726af0 on the
extracted databases: on the ECO's, and with ``CHECK_STAGE=final`` on a copy
of ``route-12``'s final database, where it fails, as it must, on the
unchecked removal, the recovery paths from ``rst_n`` and lock, and the
structure items (``runs/reset-eco-4/reset_check_before.txt``). Setup and
hold per clock leave reset checks out. A copy of the ECO database with
the core second stage's clear put back on the first stage's clear net,
which is what a patch that leaves the clear on ``clear_n`` would build,
failed the check on its structure and removal items.

Sign-off of the ECO configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/regent_sova_reset_eco.toml --record`` from the
checkout at c7c41a7 on ``reset-eco-4``'s database gave SIGNOFF FAIL, 29
passed, failed ``crossings``, with ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable (``runs/reset-eco-4/signoff.txt``). It wrote
the configuration's first 15 rows of ``runs/signoff.csv``. Every layout,
deck, timing and function check passed: ``frozen`` 5 of 5 (5 cells added,
none removed, resized or moved, 14 nets rerouted), ``drc``, ``lvs``,
``routing``, ``antenna``, ``slack`` (48 items, recovery and removal
included), ``electrical``, ``equiv`` and ``rtl`` against the patched RTL,
``gatesim`` (24 items), ``bench``, ``coverage`` and ``mutants`` on the
patched RTL, ``power`` and ``ir``. Its figures: setup +0.428268 ns, hold
+0.05668 ns, power 128.813 mW, 36,469 cells, 591,397 um2 of cells, 652
excepted endpoints against release 1.0.1's 672 (the second stages' clears
no longer come from ``rst_n``, whose paths the constraints except; the
20 endpoints were not traced one by one).

``crossings`` failed its two ``rst_n`` reset items, one for each mode::

    fail reset/rst_n: rst_n to u_ch0.u_base_reset_sync.sync_stage1: stage 1 of 2
      (u_ch0.u_base_reset_sync.sync_stage1) must feed one flip-flop of its own clock
      and nothing else, and feeds u_ch0.u_base_reset_sync.sync_stage2, ... and 2 more

Each first stage reaches its own second stage and nothing else, at D and,
through the delay cell, at its clear, which is the synchronizer that the
specification gives for release 1.1. The check's own message names only
that one flip-flop, so the sign-off command cannot take this structure,
and the item stands in ``signoff/pending`` under a reason that starts with
'tool:'. The ECO stage's check stands in for it with its structure items
(Reset synchronizer ECO above), which failed on both bad inputs and
passed here.

Worst setup moved by 0.5 ps against release 1.0.1. The worst path is the
same path from ``ch0_lock`` into the channel 0 crossing FIFO, ending at
``entries[250]`` instead of ``entries[271]``; along it the extracted loads
of ``u_ch0.cell_2``, ``max_cap12002``, ``wire12001`` and the ``ch0_clk``
root and hub inverters differ by 0.02 to 0.3 fF, the coupling to the new
wires of the rerouted nets beside them. The configuration's goals now hold
release 1.0.1's figures with 1 ps on the slacks, the five cells' area and
0.1% on power.

With those goals and the ``crossings`` row in place, ``signoff run ...
--only size,placement,slack,power,frozen,crossings,goals`` at e726af0 on
the same database (``runs/reset-eco-4/signoff_goals.txt``) passed
``size``, ``placement``, ``slack``, ``power`` and ``frozen``, showed
``crossings`` open under its row, and passed every goal but the locked
bench goals, which had no figure because the bench was not in the run.

The whole configuration, run again at 5d5b8fb (only records changed since)
on the same database, gave SIGNOFF OPEN, 30 passed, open: ``crossings``,
with ``rebuilt``, ``levels`` and ``faults`` not applicable: ``goals`` 13
of 13 and ``record`` 17 of 17 passed, and DRC took 3,444 s
(``runs/reset-eco-4/signoff_open.txt``).

Clean make signoff of release 1.1: ``route-13``
-----------------------------------------------

Run ``route-13`` is ``make signoff RUN_NAME=route-13`` from a clean
checkout of 745e562, with the flow's 6 threads and 7 in detailed routing,
on the machine of ``route-12``, with ``.ci/run`` beside it for its first
23 minutes. From 745e562 on, ``make signoff`` runs the reset synchronizer
ECO part (the ECO stage, its synthesis of the patched RTL, its views, the
ECO configuration's sign-off and the project's scripts on the ECO
database) beside the release's sign-off once the final GDS stands.

Every stage's checkpoint, from the floorplan to the final database, and
the ECO's database have the same md5 as ``route-12``'s and
``reset-eco-4``'s (``runs/route-13/checkpoints.md5`` against
``runs/route-12/checkpoints.md5``), and so do the stages' timing files.
The two final GDS files and the two ECO GDS files differ only in the time
stamps of their records: ``strmcmp`` reported no difference in either
pair. Two clean builds of the same flow on this machine thus wrote the
same databases; no build on another machine was compared.

.. list-table::
   :header-rows: 1

   * - stage
     - ``route-13``
     - ``route-12``
   * - synthesis
     - 65 s
     - 72 s
   * - floorplan, power, scan
     - 79 s, 21 s, 4 s
     - 94 s, 24 s, 6 s
   * - global placement
     - 993 s
     - 1,207 s
   * - stitch, detailed placement
     - 8 s, 689 s
     - 9 s, 801 s
   * - clock tree, clock delay, scan clock
     - 554 s, 386 s, 214 s
     - 601 s, 403 s, 250 s
   * - global route
     - 525 s
     - 614 s
   * - detailed route
     - 2,417 s
     - 2,152 s
   * - antenna
     - 1,833 s
     - 2,077 s
   * - ECO
     - 2,004 s, one round
     - 2,402 s, one round
   * - reset synchronizer ECO
     - 59 s placing session, 42 s detailed routing
     - ``reset-eco-4``: 61 s, 48 s
   * - from the final GDS to the make's end
     - 75 minutes, both parts side by side; DRC 3,106 s (base) and
       2,963 s (ECO)
     - base part alone over an hour, DRC 3,833 s

The make took 4 h 3 min, from 04:05 to 08:09 UTC. Its verdicts, all in
``runs/route-13/signoff.txt``:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0.1, final database
     - release 1.1, ECO database
   * - sign-off command
     - ``signoff/regent_sova.toml``: SIGNOFF PASS, 30 passed
     - ``signoff/regent_sova_reset_eco.toml``: SIGNOFF OPEN, 30 passed,
       open ``crossings`` (its 'tool:' row); ``goals`` 13 of 13,
       ``record`` 17 of 17, ``frozen`` 5 of 5
   * - project's clock-tree and reset check
     - fails ss and ff removal on the three ``rst_n`` second stages, as
       in ``route-9`` and ``route-12``
     - CLOCK-TREE PASS: every recovery and removal endpoint checked at ss
       and ff
   * - the ECO stage's own check, both modes, ss and ff
     -
     - passes, with the structure items; the same figures as
       ``reset-eco-4`` (table above)
   * - floorplan and scan, utilization
     - 67 of 67, 45.99%
     - 67 of 67, 45.99%
   * - four-state, scan shift
     - pass, pass
     - pass (patched RTL), pass
   * - views, six SDC files read back alone
     - written, pass
     - written, pass

The sign-off figures equal ``route-12``'s and ``reset-eco-4``'s: on the
base configuration setup +0.428813 ns, hold +0.056561 ns, power
128.814 mW, 36,464 cells, 672 excepted endpoints; on the ECO
configuration setup +0.428268 ns, hold +0.05668 ns, power 128.813 mW,
36,469 cells, 591,397 um2 of cells, 652 excepted endpoints, and
``[frozen]`` cells added 5, removed 0, resized 0, moved 0, nets rerouted
14. The make exits with an error, since the base part's clock-tree check
fails; every other step passed.

No ``--release`` run of the ECO configuration was made: the command's
``--release`` allows nothing open, and ``crossings`` stays open under its
'tool:' row. The row was tried again in this session with signoff 1.6d on
``reset-eco-4``'s database, and with the five first stages listed under
``gated_by`` of both reset entries in a scratch copy of the configuration;
both gave the same failure.

``runs/reset-eco-4/layout.png`` stands for ``route-13``'s ECO layout too,
whose GDS has the same content.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* No ``--release`` run of the ECO configuration, which can't pass while
  its crossings row is open.
* No build of release 1.1 on another machine: ``route-12`` and
  ``route-13`` ran on the same one.
* The bench cannot tell a second stage cleared from ``clear_n`` from one
  cleared through the delay cell (Regent-SOVA verification); the layout
  checks above tell them apart.
* The DRC deck's density rules, as for release 1.0.1.
