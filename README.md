# Regent-SOVA

Regent-SOVA is a two-channel soft-output Viterbi detector and read-after-write
margin grader for a tape drive controller. Each channel turns 6-bit equalized
samples into one hard decision and one 4-bit reliability every cycle of its
83 MHz clock, through an 8-state EPR4 trellis with register-exchange
survivors of depth 32 and Hagenauer reliability updates over a 24-step
window. The core, on a 75 MHz clock, buffers each 1,920-bit codeword in
SRAM, sends its hard decisions to the inner decoder, grades it when the
decoder reports its corrections, and queues a rewrite request for every
codeword that fails. The block is one flat level, `regent_sova`, in
sky130hd with seven SRAMs.

![Routed layout of regent_sova: channel regions on the west above the keep-out, SRAM rows A, B and C, core logic between the rows, under the met4 and met5 grid](runs/route-19/layout.png)

The picture is the GDS of the released database, release 1.4, from run
`route-19` (`scripts/layout_picture.py`).

## Release

The released design is release 1.4, commit d135eb0. Its core closes every
channel stop, however short, at every channel period from 12.048 ns up;
every stop ends a soft reset that the channel has not yet taken, including
a stop of one edge with the clock running while the channel's status is
already low, so a soft reset beat taken before a loss of lock never cuts
the first codeword after lock; and its reset synchronizers clear each
second stage from the first stage alone, built from the RTL. Later commits
change only documents, run records, the run-record script and the reason
text of the pending `crossings` row.

Run `route-19` is `make signoff RUN_NAME=route-19` in a checkout cloned at
330d105 (the RTL of release 1.4 and its first bench), which built every
stage through antenna repair. Its first ECO stopped with a tool error
(RSZ-0074) after the shift-mode hold repair had cost the functional setup
0.4 ns; the checkout then moved to d135eb0, whose ECO script keeps that
repair off the lock inputs, and `make signoff` rebuilt from the ECO stage
on and judged the result with the bench of d135eb0. No run has built
release 1.4 from a clean checkout of d135eb0 in one go (run record Release
1.4: a stop seen at any edge ends a soft reset). The earlier releases and
their runs are in `runs/releases.rst`. Release 1.1.1's reset synchronizer
ECO (`eco/`, `flow/reset_eco*.tcl`, `scripts/break_reset_eco.tcl`) is
kept outside the build and CI, and runs at its own commit, 8b68cf3.

**Release 1.4 is not signed off by the specification's definition.** `make
signoff` gave SIGNOFF FAIL on the `record` check alone, because the new
layout excepts 724 endpoints where the recorded figure was 748: antenna
repair put 18 diodes on the `rst_n` net where route-18 had 25, each diode
pin counting under the two `rst_n` exceptions in both modes, and the stop
flag's crossing adds 4 (`runs/route-19/rst_n_endpoints.txt`).
`signoff run --record` on the same database, from a checkout of the same
commit beside the locked limits, then gave SIGNOFF OPEN (28 passed,
`crossings` open, `lock` passed) and renewed
`runs/signoff.csv`. The sign-off command's `crossings` check fails each
reset synchronizer first stage, whose only load is the next flip-flop's
clear, which meets the command's documented rule for a synchronizer; it
passes the new stop flag's crossing. The row stays open with a reason that
starts with 'tool:', and the structure items of the project's clock-tree
check stand in (Regent-SOVA specification, Reset synchronizer). Every
project script passes on the released database.

## Targets

Figures of the released database, from run `route-19`, unless the row
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| channel clocks | 12.048 ns at ss, 0.362 ns setup uncertainty | setup +0.068 ns at ss (sign-off, all clocks, `ch1_lock` into the start count); extracted +0.348 ns (ch0), +0.099 ns (ch1) | `route-19` |
| core clock | 13.333 ns at ss, 0.400 ns setup uncertainty | extracted +0.418 ns | `route-19` |
| setup, every corner | 0 ns | +0.068 / +3.201 / +4.248 ns at ss / tt / ff (func); +9.141 ns at ss (shift) | `route-19` sign-off |
| hold, every corner, both modes | 0.05 ns uncertainty | worst +0.056 ns (shift, ff); func +0.651 / +0.341 / +0.192 ns at ss / tt / ff | `route-19` sign-off |
| recovery and removal | every reset endpoint, both corners | checked and met on every endpoint but the five first stages, both modes; worst removal +0.382 / +0.163 ns at ss / ff; the five second stages' removal worst +0.595 ns at ss, +0.163 ns at ff | `route-19` sign-off and clock-tree check |
| stops | the interrupted codeword requested, the first full codeword after lock graded, channel clocks from 12.048 ns up | every stop's codewords requested within 40 core cycles of the edge that samples lock low (slowest 14), one-edge stops, stops with the clock halted, soft reset beats just before a stop and waiting or just-after-lock beats before a short stop included; the first full codeword after lock and after `rst_n` graded at channel periods of 12.048, 15.06 and 24.1 ns; soft resets and stops also at 20, 27 and 40 ns | bench, on the RTL and the final netlist |
| throughput | 1000 per mille on both channels | 1000 | bench `test=workload` |
| rewrite latency | at most 12 core cycles | 7 | bench, largest over all runs |
| stop-restart | 6 stops per channel clock within 45,000 cycles, grades bit-exact | passes at 12.048 ns and at 15.06 / 24.1 ns, on the RTL and on the final netlist | bench, `route-19` gatesim |
| cells | about 36,000 | 34,370 by the size check's count, buffers and ties aside (36,000 planned, at most 54,000); 36,739 synthesized | `route-19` sign-off |
| starting utilization | 46% at 1.2:1 | 46.02%, die 2,442.14 x 2,034.56 um | `route-19` |
| skew and insertion | 0.5 / 3.5 ns channel, 0.7 / 4.0 ns core | ss, extracted: ch0 0.197 / 1.986 ns, ch1 0.170 / 1.932 ns, core 0.419 / 2.922 ns | `route-19` clock-tree check |
| clock slew | 150 ps at tt | 103.11 ps, no pin over | `route-19` sign-off |
| electrical | slew 0.75 ns, Liberty capacitance | no pin over at any corner in either mode | `route-19` sign-off |
| static IR drop | 3% per rail | 0.0455%, supplies ideal at the met5 pins | `route-19` sign-off |
| power | estimate | 128.5 mW at tt on the workload, SRAMs from typical views | `route-19` sign-off |
| routing and decks | clean | router 0 violations, DRC deck clean (density not checked), LVS clean, no antenna net | `route-19` sign-off |
| port budgets | inputs 4.8 / 6.7 ns, outputs 6.0 / 7.3 ns | in the SDC of both modes | CI early sign-off |
| CI time | aim of 20 minutes | 1,320 s on a clean clone with an empty HOME at 25b942c, beside the layout run, of which 1,189 s in the flow through global placement; 1,515 s at 36ed7a8 beside the `--record` sign-off run (1,375 s in that flow); later commits change only the README and run records | `.ci/run` |

## Closed and open

At commit d135eb0, closed: the RTL and its testbench (twelve runs, with
channel clocks from 12.048 to 40 ns, coverage, and mutants at 26 of 30
caught), the flow from synthesis to GDS with its ECO and hand-off views,
and every project script on release 1.4's database. `make signoff` ends
with its verdict and exits by it.

Open, as a row in `signoff/pending`: the `crossings` 'tool:' row above.
Not checked by the sign-off command: the DRC deck's density rules. Its
equivalence compares with `scan_en` at 0, leaves the scan outputs out and
rests some compare points on 20,000 random cycles. SRAM timing and power
rest on typical-only views. Four mutants survive the bench: the reset of
the FIFO entries and bin 15 of the histogram, which no port can show, and
two timing margins of the stop handling that zero-delay simulation cannot
reach (Regent-SOVA verification, Not covered). The core's drop of a soft
reset after four core cycles of lock low never acts in the bench, because
the stop flag or a status fall drops it first, so that drop is not checked
in simulation. A soft reset beat taken just after lock rises from a stop
of four core cycles or less, before the core has seen that stop, is
dropped with it rather than acting (Regent-SOVA interface description,
Stops and soft resets). The kit's Verilog model of `dfbbp_1` releases one
edge early under Verilator, so a bench built by hand must use sign-off's
Liberty-derived models; a failing bench run prints `BENCH FAIL` and still
exits with status 0. The build is shown to repeat only on one machine
(runs `route-15` and `route-16`), not on another, and release 1.4's
layout was built in two parts (Release, above).

The release history and every run are in `runs/` (Runs, and Release
history).

## Tools

You need the `signoff` command (1.6d), which is the project's sign-off, and
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Magic and Netgen, with the sky130A PDK in `$PDK_ROOT` (default `/opt/pdk`)
and its SRAM macros. Only SIGNOFF PASS from `signoff` counts as signed off.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants), the four-state reset check, the verdict script's test, the flow through global placement with the floorplan and scan check, the scan shift check and the early sign-off |
| `make place`, `make route`, `make finish` | the flow to detailed placement, to detailed route, and to the GDS, one checkpoint per stage under `build/regent_sova` |
| `make views RUN_NAME=name`, `make check-views`, `make picture` | the hand-off views of the final database, each naming the run and commit, read back; a picture of the GDS |
| `make signoff RUN_NAME=name` | all of the above from a clean checkout: the final database, its views, the sign-off command, the project's scripts on the database, the clock-tree check on an altered copy, and the verdict |
| `make eco-fail`, `make clock-tree-fail`, `make check-views-fail`, `make four-state-fail`, `make scan-shift-fail`, `make check-floorplan-fail` | each project check shown failing on a bad input |

`build/` is not committed. CI runs `.ci/run`, which calls `make ci`.
