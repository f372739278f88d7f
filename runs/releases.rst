Release history
===============

This record holds the account of releases 1.0, 1.0.1 and 1.1 that the README
carried until the README was cut down to the released design, its figures
and its build commands, kept as it stood at commit ae66ab4 with the runs
that each figure names, and a short entry for each later release, whose
run record Runs lists.

Release 1.4
-----------

Release 1.4 is commit d135eb0, and its run is ``route-19``, ``make
signoff`` in a checkout cloned at 330d105 that built every stage through
antenna repair and was then moved to d135eb0, whose ECO script had
changed, and rebuilt from the ECO stage on (Release 1.4: a stop seen at any
edge ends a soft reset). It mends release 1.3's loss of the first codeword
after lock when a held or waiting soft reset met a stop of one to three
edges with the clock running while the status was already low: each
channel edge that first samples lock low toggles a stop flag, and the core
drops the soft reset at each change. Its layout is new. It is not signed
off by the specification's definition, because ``crossings`` stays open
under a 'tool:' reason, as in releases 1.1.1 to 1.3.

Release 1.3
-----------

Release 1.3 is commit fdccbb4, and its run is ``route-18``, ``make
signoff`` from a clean checkout of that commit (Release 1.3: a stop ends a
soft reset). It mends release 1.2's loss of the first codeword after lock
when a soft reset beat came just before a stop: the channel's soft reset
synchronizer clears while lock is low and for 7 edges after it rises, and
the core drops a held or waiting soft reset when it sees the stop. Its
layout is new. It is not signed off by the specification's definition,
because ``crossings`` stays open under a 'tool:' reason, as in releases
1.1.1 and 1.2.

Release 1.2
-----------

Release 1.2 is commit 879693b, and its run is ``route-17``, ``make
signoff`` from a clean checkout of that commit (Release 1.2: stop handling
at every channel period). It mends how the core learns of a channel stop,
holds each soft reset until the channel returns it, and builds release
1.1.1's single-load reset synchronizer from the RTL, so that its layout is
new and needs no reset ECO. It is not signed off by the specification's
definition, because ``crossings`` stays open under a 'tool:' reason, as in
release 1.1.1.

Release 1.1.1's reset ECO stays in the tree outside the build and CI
(``eco/``, ``flow/reset_eco*.tcl``, ``scripts/break_reset_eco.tcl``) and
runs at commit 8b68cf3, whose ``make signoff`` builds release 1.1.1.

Release 1.1.1
-------------

Release 1.1.1 is commit 8b68cf3. Its ECO gives each reset synchronizer
a second stage cleared by its first stage alone (Release 1.1.1: one load
on each reset synchronizer first stage), and its run is ``route-16``,
``make signoff`` from a clean checkout of that commit. It is not signed
off by the specification's definition, because the ECO configuration
gives SIGNOFF OPEN with ``crossings`` open under a 'tool:' reason.

Release 1.1's delay-cell synchronizer left the flow with release 1.1.1.
Its design is that of commit 745e562, and ``make signoff`` at commit
da2718e builds it, byte for byte as run ``route-13`` did (run
``route-15``).

Release 1.0.1 and release 1.1
------------------------------

The layout picture of release 1.0.1 is ``runs/route-9/layout.png``, the
GDS of run ``route-9``, the release run of release 1.0.1
(``scripts/layout_picture.py``).

Release 1.0.1 is commit 6171844, whose flow files are those of 05b6ced.
Its release run ``route-9`` is ``make signoff RUN_NAME=route-9`` from a clean
checkout of d9a1db1 through the antenna stage, after which the ECO stopped
on one net that its repair could not close. The ECO was fixed (05b6ced),
and ``make signoff`` went on in the same folder from the ECO
(``runs/release_1_0_1.rst``, Release run route-9). Its sign-off run gave
SIGNOFF FAIL on the record check alone, because the figure
``excepted_endpoints`` had moved from ``route-7``'s 656 to 672. ``signoff run
signoff/regent_sova.toml --record`` on the same database gave SIGNOFF PASS
(29 passed), and ``signoff run signoff/regent_sova.toml --release`` at
6171844 gave SIGNOFF PASS, 30 checks passed and none open
(``runs/route-9/release.txt``).

A clean ``make signoff RUN_NAME=route-12`` of 6171844 on a later machine
gave SIGNOFF PASS (30 passed) on the base configuration, with every
stage's timing summary equal to ``route-9``'s (``runs/release_1_1.rst``, Clean
make signoff of release 1.0.1). Release 1.0.1 is still not signed off by
the specification's definition, because the project's clock-tree check
fails on the three ``rst_n`` second stages, which release 1.1 closes.

Release 1.0 (commit 655fc25, run ``route-7``) is not signed off by the
specification's definition. A clean rebuild of its commit on another
machine (run ``review-1.0``) placed differently and ended in SIGNOFF FAIL on
three pins over the slew limit, which an undone ECO resize had put back,
and the project's clock-tree check failed in both runs on the three
``rst_n`` second stages (``runs/release_1_0_1.rst``).

Two builds of one commit are now the same: synthesis sorts the design
before it numbers nets, and two clean builds side by side (``twin-1``,
``twin-2``) wrote byte-identical checkpoints through detailed placement. The
release run and a second clean build of the same flow (``route-10``) wrote
byte-identical checkpoints through the antenna stage, after which
``route-10`` was stopped. A third clean build, ``route-12``, on a later
machine, wrote the same timing summaries as ``route-9`` at every stage
through the final extracted database and gave the same sign-off figures;
``route-9``'s checkpoints were not kept, so those two were not compared byte
for byte. ``route-13``, a clean ``make signoff`` of 745e562 on
``route-12``'s machine, wrote checkpoints byte-identical to ``route-12``'s at
every stage and an ECO database byte-identical to ``reset-eco-4``'s; the
GDS files differ only in their records' time stamps (``strmcmp`` found no
difference). No build of these commits on another machine was compared.

RTL freeze is declared at commit bb14ef8. The frozen RTL synthesizes to
36,464 cells by sign-off's count, and the plan's 46% starting utilization
at 1.2:1 gives a die of 2,441.22 x 2,034.56 um.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - channel clocks
     - 12.048 ns at ss, 0.362 ns setup uncertainty
     - routed and extracted: +0.413 ns (ch0), +0.467 ns (ch1)
     - ``route-9``
   * - core clock
     - 13.333 ns at ss, 0.400 ns setup uncertainty
     - routed and extracted: +0.588 ns
     - ``route-9``
   * - setup, sign-off
     - 0 ns at every corner
     - +0.429 ns at ss (``ch0_lock`` to the ch0 datapath reset synchronizer), +3.504 ns at tt, +4.529 ns at ff; shift +8.650 ns at ss
     - ``route-9`` sign-off
   * - hold
     - 0.05 ns uncertainty, every corner, both modes
     - worst +0.057 ns (shift, ff); func +0.253 / +0.133 / +0.084 ns at ss / tt / ff
     - ``route-9`` sign-off
   * - throughput
     - 1000 per mille on both channels
     - 1000
     - bench ``test=workload``
   * - rewrite latency
     - at most 12 core cycles
     - 7
     - bench, largest over all runs
   * - stop-restart
     - 6 stops per channel clock within 45,000 cycles, grades bit-exact
     - passes, two seeds, on the RTL and on the final netlist
     - bench ``test=stop_restart``, ``route-9`` sign-off gatesim
   * - cells
     - about 36,000
     - 36,464 after synthesis
     - ``route-9`` sign-off
   * - starting utilization
     - 46% at 1.2:1
     - 45.99%, die 2,441.22 x 2,034.56 um
     - ``route-9``
   * - skew and insertion
     - 0.5 / 3.5 ns channel, 0.7 / 4.0 ns core
     - ss, extracted: ch0 0.242 / 2.007 ns, ch1 0.190 / 1.956 ns, core 0.550 / 2.999 ns
     - ``route-9``
   * - recovery and removal
     - every reset endpoint, both corners
     - met wherever checked; the three ``rst_n`` second stages have no removal check, so the project's clock-tree check fails
     - ``route-9``
   * - recovery and removal, release 1.1
     - every reset endpoint, both corners
     - met on every reset endpoint but the five first stages, both modes; second stages' removal worst +0.884 ns at ss, +0.294 ns at ff (ch1 base); project's clock-tree check passes
     - ``reset-eco-4``, ``route-13``
   * - clock slew
     - 150 ps at tt at every clock pin
     - 104.22 ps, no pin over
     - ``route-9`` sign-off
   * - electrical
     - slew 0.75 ns, Liberty capacitance
     - no pin over at any corner in either mode
     - ``route-9`` sign-off
   * - static IR drop
     - 3% per rail
     - 0.0455% (0.819 mV) on VSS, 0.0371% (0.668 mV) on VDD, supplies ideal at the met5 pins
     - ``route-9`` sign-off
   * - power
     - estimate
     - 128.8 mW at tt on the workload, SRAMs from typical views
     - ``route-9`` sign-off
   * - routing and decks
     - clean
     - router 0 violations, DRC deck clean (density not checked), LVS clean, no antenna net
     - ``route-9`` sign-off
   * - port budgets
     - inputs 4.8 / 6.7 ns, outputs 6.0 / 7.3 ns
     - in the SDC of both modes
     - CI early sign-off
   * - CI time
     - aim of 20 minutes
     - 765 s; 1,469 s on a later, slower machine beside two sign-off runs, of which global placement took 1,262 s; 1,387 s on that machine beside ``route-13``'s flow, global placement 993 s
     - ``.ci/run`` at 05b6ced; at e726af0; at 745e562


Runs and their records are in ``runs/`` (Runs). What is still open stands in
``signoff/pending``.

Status
------

Closed: the specification and interface description, the reference model,
the RTL, and the testbench, whose twelve runs pass on the frozen RTL and on
the patched RTL of release 1.1 (sign-off ``bench``, ``coverage`` and
``mutants``). The flow builds the database stage by stage from synthesis to
GDS, ECOs included, and the hand-off views (GDS, LEF, Liberty and SDC for
each mode at ss, tt and ff, netlists, SPEF). The ECO stage repeats its
rounds until its own check on fresh extraction finds no slew,
capacitance, fanout, setup or hold violation in either mode, and it and
the finish stage fail the make otherwise (``make eco-fail`` shows it on a
copy with one violation restored). CI (``make ci``) took 765 s at commit
05b6ced, with the source checks beside the flow, and 1,469 s at e726af0 on
a later machine on which every flow stage ran 1.7 to 2.2 times slower,
with two sign-off runs beside it, and 1,387 s at 745e562 on that machine
with ``route-13``'s flow beside it: over the 20 minutes aimed at.

Still open, as rows in ``signoff/pending``: in release 1.0.1 the second
stages of the three reset synchronizers that ``rst_n`` clears have no
removal check, because ``rst_n`` has no clock (row ``rst_n-removal``), and the
project's clock-tree check fails on those three endpoints alone (row
``clock-tree``); its skew and insertion items pass. In release 1.1 the
sign-off command's ``crossings`` check can't take the new synchronizer (row
``regent_sova_reset_eco:crossings:reset/rst_n*``, a 'tool:' row), so the
ECO configuration gives SIGNOFF OPEN and can't pass ``--release``. The
DRC deck's density rules are not checked by the sign-off command. The sign-off command's equivalence of the final
netlist with the RTL compares with ``scan_en`` at 0 and leaves the scan
outputs out, and some of its compare points rest on 20,000 random cycles
instead of a proof. SRAM timing and power rest on typical-only views and
are estimates.

Release 1.1 is the reset synchronizer ECO, which clears each second stage
from its first stage through a delay cell, so that every reset endpoint
but the five first stages has its removal check. Its RTL patch, bench
cases, four-state check, ECO stage, views and sign-off configuration are
in place (``eco/``, ``flow/reset_eco*.tcl``, ``flow/reset_eco_splice.py``,
``signoff/regent_sova_reset_eco.toml``). The stage now routes the changed
nets in a session of their own with every other net held as special wires.
Run ``reset-eco-4`` built it on ``route-12``'s final database: 5 delay cells
in the place of 5 ``decap_8``, 14 nets rerouted, no routing, antenna,
electrical, setup, hold, recovery or removal violation in either mode at
ss and ff, and every item of the project's reset check, clock-tree check,
floorplan and scan check, utilization, four-state check and scan shift
passed on it. The sign-off command on it first gave SIGNOFF FAIL on
``crossings`` alone, 29 passed, and recorded its figures; with its pending row
in place it gives SIGNOFF OPEN, 30 passed, open ``crossings``. Its
``crossings`` check fails each first stage for feeding its own second
stage's clear as well as its D, which is the structure that the
specification asks for, so the row is open with a reason that starts with
'tool:', and the ECO check's own structure items stand in.

Release 1.1 is commit 745e562. Its release run ``route-13`` is ``make
signoff RUN_NAME=route-13`` from a clean checkout of that commit
(``runs/release_1_1.rst``, Clean make signoff of release 1.1). It rebuilt
``route-12``'s database of release 1.0.1 byte for byte, with SIGNOFF PASS on
the base configuration, and then the ECO: SIGNOFF OPEN on
``signoff/regent_sova_reset_eco.toml``, 30 passed, open ``crossings`` under
its 'tool:' row, goals 13 of 13, ``[frozen]`` 5 cells added, none removed,
resized or moved, 14 nets rerouted; setup +0.428 ns, hold +0.057 ns,
power 128.81 mW. Every project script passed on the ECO database: the
clock-tree and reset check (every recovery and removal endpoint checked
at ss and ff; the five second stages' removal worst +0.884 ns at ss and
+0.294 ns at ff), the ECO stage's own check in both modes, floorplan and
scan, utilization, four-state and scan shift, and the views read back.
No ``--release`` run was made, since ``--release`` allows nothing open.
Release 1.1 is therefore not signed off by the specification's
definition: only the sign-off command's ``crossings`` check, which can't
take the synchronizer that the specification gives, stands between it
and SIGNOFF PASS (``runs/route-13/signoff.txt``).
