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

![Routed layout of regent_sova: channel regions on the west above the keep-out, SRAM rows A, B and C, core logic between the rows, under the met4 and met5 grid](runs/route-15/layout.png)

The picture is the GDS of the released database, release 1.1's reset
synchronizer ECO, from run `route-15` (`scripts/layout_picture.py`).

## Release

The released design is release 1.1: release 1.0.1's layout with the reset
synchronizer ECO, which clears each synchronizer's second stage from its
first stage through a delay cell, so that every reset endpoint but the
five first stages has its removal check. Its design is that of commit
745e562 (run `route-13`). Run `route-15` is `make signoff` from a clean
checkout of da2718e, which builds the same database byte for byte and
also builds and judges the single-load synchronizer tried for release
1.1.1. No release 1.1.1 was made.

**Release 1.1 is not signed off by the specification's definition.** The
sign-off command gives SIGNOFF OPEN on `signoff/regent_sova_reset_eco.toml`
(30 passed, `crossings` open), so no `--release` run was made. Its
`crossings` check fails each synchronizer first stage, and it fails them
too in the revision tried for release 1.1.1, whose first stage's only load
is the next flip-flop's clear, which meets the command's documented rule.
The row stays open with a reason that starts with 'tool:', release 1.1's
structure stays, and the structure items of the ECO stage's own check
stand in (Regent-SOVA specification, Reset synchronizer revision tried for
release 1.1.1). Every project script passes on the released database.

## Targets

Figures of the released database unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| channel clocks | 12.048 ns at ss, 0.362 ns setup uncertainty | setup +0.428 ns at ss (sign-off, all clocks); extracted +0.413 ns (ch0), +0.466 ns (ch1) | `route-15` |
| core clock | 13.333 ns at ss, 0.400 ns setup uncertainty | extracted +0.588 ns | `route-15` |
| setup, every corner | 0 ns | +0.428 / +3.504 / +4.529 ns at ss / tt / ff (func); +10.434 ns at ss (shift) | `route-15` sign-off |
| hold, every corner, both modes | 0.05 ns uncertainty | worst +0.057 ns (shift, ff); func +0.656 / +0.309 / +0.167 ns at ss / tt / ff | `route-15` sign-off |
| recovery and removal | every reset endpoint, both corners | checked and met on every endpoint but the five first stages, both modes; worst removal +0.253 / +0.084 ns at ss / ff (func); the five second stages' removal worst +0.884 ns at ss, +0.294 ns at ff | `route-15` sign-off and clock-tree check |
| throughput | 1000 per mille on both channels | 1000 | bench `test=workload` |
| rewrite latency | at most 12 core cycles | 7 | bench, largest over all runs |
| stop-restart | 6 stops per channel clock within 45,000 cycles, grades bit-exact | passes, two seeds, on the RTL and on the ECO netlist | bench, `route-15` gatesim |
| cells | about 36,000 | 36,469 by sign-off's count | `route-15` sign-off |
| starting utilization | 46% at 1.2:1 | 45.99%, die 2,441.22 x 2,034.56 um | `route-15` |
| skew and insertion | 0.5 / 3.5 ns channel, 0.7 / 4.0 ns core | ss, extracted: ch0 0.242 / 2.007 ns, ch1 0.190 / 1.957 ns, core 0.550 / 2.999 ns | `route-15` clock-tree check |
| clock slew | 150 ps at tt | 104.22 ps, no pin over | `route-15` sign-off |
| electrical | slew 0.75 ns, Liberty capacitance | no pin over at any corner in either mode | `route-15` sign-off |
| static IR drop | 3% per rail | 0.0455% on VSS, 0.0371% on VDD, supplies ideal at the met5 pins | `route-15` sign-off |
| power | estimate | 128.8 mW at tt on the workload, SRAMs from typical views | `route-15` sign-off |
| routing and decks | clean | router 0 violations, DRC deck clean (density not checked), LVS clean, no antenna net | `route-15` sign-off |
| port budgets | inputs 4.8 / 6.7 ns, outputs 6.0 / 7.3 ns | in the SDC of both modes | CI early sign-off |
| CI time | aim of 20 minutes | 923 s on a clean clone with an empty HOME; 1,076 s at f29eed0 beside `route-15`'s flow; 1,668 s at da2718e on the previous machine, beside `route-14`'s | `.ci/run` at e450fa0 |

## Closed and open

At commit da2718e, closed: the RTL and its testbench (twelve runs,
coverage and mutants, on the released patch), the flow from synthesis to
GDS with its ECOs and hand-off views, release 1.0.1 (SIGNOFF PASS with
`--release` at 6171844) and every project script on release 1.1's
database. `make signoff` ends with each part's verdict, the released
design's last, and exits by the released design's verdict.

Open, as rows in `signoff/pending`: the `crossings` 'tool:' row above;
release 1.0.1's three `rst_n` second stages, which have no removal check
and fail the project's clock-tree check there (rows `rst_n-removal` and
`clock-tree`; closed in release 1.1). Not checked by the sign-off command:
the DRC deck's density rules. Its equivalence compares with `scan_en` at
0, leaves the scan outputs out and rests some compare points on 20,000
random cycles. SRAM timing and power rest on typical-only views. Runs
`route-13`, `route-14` and `route-15`, each in a session of its own, wrote
byte-identical databases, but their hosts were not recorded, so the build
is not shown to repeat on another machine. CI took 923 s at e450fa0,
within the 20 minutes aimed at, and 1,668 s at da2718e.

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
| `make reset-eco` | release 1.1.1's reset synchronizer ECO on the final database, its extraction, its check in both modes and its GDS, under `build/regent_sova/reset_eco` |
| `make views-reset-eco RUN_NAME=name` | the hand-off views of the released database, read back |
| `make signoff RUN_NAME=name` | all of the above from a clean checkout: both databases, their views, both configurations' sign-off, the project's scripts on both databases, the ECO check on a broken copy, and the verdicts |
| `make eco-fail`, `make reset-eco-structure-fail`, `make check-views-fail`, `make four-state-fail`, `make scan-shift-fail`, `make check-floorplan-fail` | each project check shown failing on a bad input |

`build/` is not committed. CI runs `.ci/run`, which calls `make ci`.
