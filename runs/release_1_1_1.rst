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
in the old one's place, and routed 32 nets
(``changes.txt``). The sign-off command counted 5 cells added, 10 removed
and 37 nets rerouted. The ``[frozen]`` table lists the 15 changed cells
under ``except`` with the reason, and the goals were set to these counts
and to the 36,474 cells that synthesis of the patched RTL gives (two tie
cells for each new flip-flop, which the layout takes from the first
stage's tie cell). The sign-off of the ECO configuration then failed only
on those two goals, with ``crossings`` open, and every project script
passed on the database (``signoff.txt``, ``project_checks.txt``).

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
