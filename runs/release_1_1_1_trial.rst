Release 1.1.1 trial: one load on each reset synchronizer first stage
======================================================================

Release 1.1.1 later released this structure, routed (Release 1.1.1: one
load on each reset synchronizer first stage). The patch name, the
structure switch and the make target named below are those of commit
ef5ac94, and they left the flow with that release.

Release 1.1 (commit 745e562, run ``route-13``) meets recovery and removal
on every reset endpoint but the five first stages, and every project
script passes on its database, but the sign-off command's ``crossings``
check fails each first stage: "stage 1 of 2 must feed one flip-flop of its
own clock and nothing else, and feeds <its own second stage>". There the
first stage drives its second stage's D, through a hold buffer, and the
delay cell in front of its clear. The command's rule for a synchronizer is
that every stage but the last feeds the next flip-flop and nothing else
(``signoff help logic``, section crossings), so the row's 'tool:' reason
was not shown until a structure that meets the rule as written had been
tried. This record is that trial and its outcome: the structure meets the
rule, its removal is met at both corners in both modes, and the command
still fails each first stage, so release 1.1's structure stays.

The structure
-------------

The second stage becomes ``sky130_fd_sc_hd__dfbbp_1`` with D and SET_B tied
high and RESET_B driven straight from the first stage's output
(``eco/reset_sync_single_load.patch``; the specification's Reset
synchronizer revision tried for release 1.1.1 section). The ECO stage
builds it with ``RESET_ECO_STRUCTURE=single_load`` in
``build/regent_sova/reset_eco_trial``: on the final database of release
1.0.1 it removes each old second stage (``dfrtp_1``) and the hold buffer
(``dlygate4sd3_1``) that fed its D, places the new flip-flop in the old
one's place where that and the fill beside it give 26 sites, else in a
run of fill beside the first stage, inside the synchronizer's placement
group, ties its D and SET_B to the first stage's own tie cell, keeps its
clock net, and refills the vacant sites. It then writes the placed DEF and
reads it into a database with the 24 changed nets unrouted. The make
target is ``make reset-eco-trial``, and every ``make signoff`` runs it in
its ECO part.

Run single-load-1
-----------------

``make reset-eco-trial`` on a copy of ``route-13``'s final database (the
flow files of f07be71; the check was run again at a489637, with the same
figures). Records: ``runs/single-load-1/``.

Placement. Three second stages went beside their first stages, 2.9 to
19.0 um from the old second stage's clock pin, and one (channel 1 base)
in the old one's place; each took fill cells and, for the core, the
vacant site of its hold buffer (``placement.txt``, ``changes.txt``). The
placement session counts 24 cells added (5 ``dfbbp_1`` and 19 refill
decap and fill cells) and 24 removed (5 ``dfrtp_1``, 5 hold buffers and
14 fill cells), and 24 nets to route again: per synchronizer the first
stage's output, the tie net, the clock net, the second stage's output,
and the nets that fed the old clears (four, one shared).

Timing before routing, worst of the five second stages (ns), from the
stage's check in each mode with every net estimated from placement
(``check.txt``); the placement session's figures with the release's
extraction on the unchanged nets are within 0.05 ns of these
(``placement.txt``).

.. list-table::
   :header-rows: 1

   * - mode
     - recovery, ss
     - removal, ss
     - recovery, ff
     - removal, ff
   * - ``func``
     - +10.860
     - +0.583 (ch1 base)
     - +11.420
     - +0.155 (ch1 base)
   * - ``shift``
     - +37.974
     - +0.583 (ch1 base)
     - +38.534
     - +0.155 (ch1 base)

The same check found no slew, capacitance or fanout violation and no
failing endpoint at ss or ff in either mode. Its routing and antenna items
were not run, since the changed nets are not routed. Its structure items
passed: each first stage's output reaches one pin, its second stage's
RESET_B, and each second stage's D and SET_B are tied high.

``crossings``. ``signoff run signoff/regent_sova_reset_eco.toml --only
crossings -D eco_stage=reset_eco_trial`` on that database gave ``OPEN
crossings 9 of 11 items passed``, failing ``reset/rst_n`` and
``reset/rst_n#2`` (``crossings.txt``):

    rst_n to u_ch0.u_base_reset_sync.sync_stage1: stage 1 of 2
    (u_ch0.u_base_reset_sync.sync_stage1) must feed one flip-flop of its
    own clock and nothing else, and feeds
    u_ch0.u_base_reset_sync.sync_stage2_reg, [the same for
    u_ch0.u_datapath_reset_sync and u_ch1.u_base_reset_sync] and 2 more

and the same in mode ``shift``. Each named first stage feeds exactly the
flip-flop that the message names, through its clear and with no other
load, so the structure meets the rule as the command documents it, and
the rejection is the command's. The ``crossings`` row of
``signoff/pending`` now names both structures and their runs, and its
reason starts with 'tool:'.

RTL. The four-state check on the single-load patch, with the kit's model
of ``dfbbp_1``, passed: every register known after reset, each channel's
datapath out of reset three channel cycles after lock, as with release
1.1's patch (``four_state.txt``). The bench, coverage, mutants, equivalence
and the gate-level runs were not run on this structure, since it is not
released.

Structure items seen failing. ``make reset-eco-structure-fail`` ran the
single-load items on release 1.1's ECO database, where each first stage
reaches the hold buffer and the delay cell and each second stage's D and
SET_B are not tied (15 failures), and the delay-cell items on the trial's
database, which has no delay cell (5 failures); both runs failed as they
must (``structure_fail.txt``).

Clean runs route-14 and route-15
--------------------------------

Run ``route-14`` was ``make signoff RUN_NAME=route-14`` from a clean
checkout of da2718e. Every checkpoint from the floorplan to the final
database, and the ECO database, had the md5 of ``route-13``'s, and the
base configuration gave SIGNOFF PASS with 30 checks passed. The machine
stopped while the ECO configuration's sign-off ran, so the run has no
verdict of the released design and did not reach the trial
(``runs/route-14/checkpoints.md5``).

Run ``route-15`` is the same command from a clean checkout of the same
commit, in 3 h 02 min. Its checkpoints and both databases again have
``route-13``'s md5 (``runs/route-15/checkpoints.md5``). The two GDS files
differ in md5. A GDS file carries the time that it was written, and
``route-13``'s GDS files were not kept, so they were not compared further.
Its last lines, from ``scripts/signoff_verdict.py``, wrapped here
(``runs/route-15/signoff.txt``):

::

    release 1.0.1 (final database, the ECO's start): OPEN, not signed off:
      clock_tree open; sign-off of signoff/regent_sova.toml: SIGNOFF PASS
      regent_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults
    single-load synchronizer structure tried for release 1.1.1 (not
      released): four_state pass; check pass; crossings open
    released design, release 1.1 (reset synchronizer ECO database): OPEN,
      not signed off: signoff open; sign-off of
      signoff/regent_sova_reset_eco.toml: SIGNOFF OPEN regent_sova_reset_eco
      (not signed off): 30 passed; open: crossings; not applicable: rebuilt,
      levels, faults
    make signoff: exit 0, following the released design's verdict and
      release 1.0.1's unlisted failures

The trial part repeated ``single-load-1``'s figures to the picosecond
(worst second stage removal +0.583 ns at ss and +0.155 ns at ff, before
routing), and its ``crossings`` check again failed ``reset/rst_n`` and
``reset/rst_n#2`` with the lines quoted above. On the released database,
every project script passed, the ECO stage's own check gave the second
stages' removal below, and the sign-off command's gate-level check passed
all twelve bench runs on the synthesized and the final netlist from each
of four start states.

.. list-table::
   :header-rows: 1

   * - second stage
     - removal, ss (ns)
     - removal, ff (ns)
   * - ``u_core_reset_sync``
     - +0.972
     - +0.325
   * - ``u_ch0.u_base_reset_sync``
     - +0.934
     - +0.313
   * - ``u_ch1.u_base_reset_sync``
     - +0.884
     - +0.294
   * - ``u_ch0.u_datapath_reset_sync``
     - +0.985
     - +0.329
   * - ``u_ch1.u_datapath_reset_sync``
     - +0.988
     - +0.330

These are release 1.1's figures in mode ``func`` with extracted
parasitics. The trial's, before routing, are in Run single-load-1.

What was not done
-----------------

Since the trial structure is not released, its ECO stage was not routed,
and the configuration's ``[frozen]`` table and goals, the bench, coverage,
mutants, equivalence and the gate-level runs were not run on it. No
``--release`` run was made, because the released design's verdict is
SIGNOFF OPEN. The DRC deck's density rules are not checked.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - 
     - release 1.0.1 (``route-13``'s final database)
     - release 1.1, delay cell (``route-13``'s ECO, released)
     - single-load trial (``single-load-1``, not routed)
   * - cells added
     - 
     - 5 ``dlygate4sd3_1``
     - 5 ``dfbbp_1``, 19 refill cells
   * - cells removed
     - 
     - 5 ``decap_8``
     - 5 ``dfrtp_1``, 5 hold buffers, 14 fill cells
   * - nets routed again
     - 
     - 14
     - 24 to route (not routed)
   * - second stages' removal, ss / ff (ns, worst)
     - unchecked on the three ``rst_n`` second stages; the two datapath
       second stages checked only from ``ch*_lock`` and the soft reset
     - +0.884 / +0.294 (extracted)
     - +0.583 / +0.155 (placement estimates)
   * - second stages' recovery, ss / ff (ns, worst, ``func``)
     - checked on all five, from ``rst_n`` and the other clears
     - +10.224 / +11.178 (extracted)
     - +10.860 / +11.420 (placement estimates)
   * - worst setup, ss: ch0 / ch1 / core (ns)
     - +0.413 / +0.467 / +0.588 (extracted)
     - +0.413 / +0.466 / +0.588 (extracted)
     - +0.291 / +0.418 / +0.337 (placement estimates)
   * - worst hold, ff: ch0 / ch1 / core (ns, ``func``)
     - +0.195 / +0.197 / +0.169 (extracted)
     - +0.195 / +0.197 / +0.169 (extracted)
     - +0.199 / +0.202 / +0.197 (placement estimates)
   * - ``crossings``
     - passes
     - fails each first stage ('tool:' row)
     - fails each first stage

Release 1.0.1's column comes from the ECO stage's check run on its final
database (``release_1_0_1_timing.txt``), and release 1.1's from the
check of ``route-13``'s ECO. The trial's setup and hold figures come from placement estimates on every
net of a routed design, so they are not comparable with the extracted
ones beside them; they show only that nothing failed.
