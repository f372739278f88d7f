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

![Routed layout of regent_sova: channel regions on the west above the keep-out, SRAM rows A, B and C, core logic between the rows, under the met4 and met5 grid](runs/route-16/layout.png)

The picture is the GDS of the released database, release 1.1.1, from run
`route-16` (`scripts/layout_picture.py`).

## Release

The released design is release 1.1.1: release 1.0.1's layout with the reset
synchronizer ECO, in which each synchronizer's second stage is a
flip-flop with set and clear whose clear is driven by its first stage
alone, so that every reset endpoint but the five first stages has its
recovery and removal checks. Its commit is 8b68cf3, and run `route-16` is
`make signoff` from a clean checkout of it. Release 1.1 (design 745e562,
delay-cell synchronizer) is built by `make signoff` at da2718e (run
`route-15`); the releases are in `runs/releases.rst`.

**Release 1.1.1 is not signed off by the specification's definition.** The
sign-off command gives SIGNOFF OPEN on `signoff/regent_sova_reset_eco.toml`
(29 passed, `crossings` open; `lock`, which finds no locked limits beside
a checkout outside the project's folder, passed when run from it), so no
`--release` run was made. Its
`crossings` check fails each synchronizer first stage, whose only load is
the next flip-flop's clear, which meets the command's documented rule for
a synchronizer. The row stays open with a reason that starts with 'tool:',
and the structure items of the ECO stage's own check stand in (Regent-SOVA
specification, Reset synchronizer of release 1.1.1). Every project script
passes on the released database.

## Targets

Figures of the released database, from run `route-16`, unless the row
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| channel clocks | 12.048 ns at ss, 0.362 ns setup uncertainty | setup +0.428 ns at ss (sign-off, all clocks); extracted +0.413 ns (ch0), +0.465 ns (ch1) | `route-16` |
| core clock | 13.333 ns at ss, 0.400 ns setup uncertainty | extracted +0.588 ns | `route-16` |
| setup, every corner | 0 ns | +0.428 / +3.504 / +4.529 ns at ss / tt / ff (func); +8.695 ns at ss (shift) | `route-16` sign-off |
| hold, every corner, both modes | 0.05 ns uncertainty | worst +0.057 ns (shift, ff); func +0.558 / +0.264 / +0.150 ns at ss / tt / ff | `route-16` sign-off |
| recovery and removal | every reset endpoint, both corners | checked and met on every endpoint but the five first stages, both modes; worst removal +0.557 / +0.152 ns at ss / ff; the five second stages' removal worst +0.574 ns at ss, +0.152 ns at ff | `route-16` clock-tree and ECO checks |
| throughput | 1000 per mille on both channels | 1000 | bench `test=workload` |
| rewrite latency | at most 12 core cycles | 7 | bench, largest over all runs |
| stop-restart | 6 stops per channel clock within 45,000 cycles, grades bit-exact | passes, two seeds, on the RTL and on the ECO netlist | bench, `route-16` gatesim |
| cells | about 36,000 | 36,474 by sign-off's count of the synthesized patched RTL (36,464 for the frozen RTL) | `route-16` sign-off |
| starting utilization | 46% at 1.2:1 | 45.99%, die 2,441.22 x 2,034.56 um | `route-16` |
| skew and insertion | 0.5 / 3.5 ns channel, 0.7 / 4.0 ns core | ss, extracted: ch0 0.242 / 2.007 ns, ch1 0.190 / 1.957 ns, core 0.550 / 2.999 ns | `route-16` clock-tree check |
| clock slew | 150 ps at tt | 104.22 ps, no pin over | `route-16` sign-off |
| electrical | slew 0.75 ns, Liberty capacitance | no pin over at any corner in either mode | `route-16` sign-off |
| static IR drop | 3% per rail | 0.0455%, supplies ideal at the met5 pins | `route-16` sign-off |
| power | estimate | 128.8 mW at tt on the workload, SRAMs from typical views | `route-16` sign-off |
| routing and decks | clean | router 0 violations, DRC deck clean (density not checked), LVS clean, no antenna net | `route-16` sign-off |
| port budgets | inputs 4.8 / 6.7 ns, outputs 6.0 / 7.3 ns | in the SDC of both modes | CI early sign-off |
| CI time | aim of 20 minutes | 778 s on a clean clone with an empty HOME at eed4284; 715 s at 8b68cf3 beside `route-16`'s flow | `.ci/run` |

## Closed and open

At commit 8b68cf3, closed: the RTL and its testbench (twelve runs,
coverage and mutants, on the released patch), the flow from synthesis to
GDS with its ECOs and hand-off views, release 1.0.1 (SIGNOFF PASS with
`--release` at 6171844) and every project script on release 1.1.1's
database. `make signoff` ends with each part's verdict, the released
design's last, and exits by the released design's verdict.

Open, as rows in `signoff/pending`: the `crossings` 'tool:' row above;
release 1.0.1's three `rst_n` second stages, which have no removal check
and fail the project's clock-tree check there (rows `rst_n-removal` and
`clock-tree`; closed in release 1.1.1). Not checked by the sign-off
command: the DRC deck's density rules. Its equivalence compares with
`scan_en` at 0, leaves the scan outputs out and rests some compare points
on 20,000 random cycles. SRAM timing and power rest on typical-only views.
The kit's Verilog model of `dfbbp_1` releases one edge early under
Verilator, so a bench built by hand for release 1.1.1 must use sign-off's
Liberty-derived models (Regent-SOVA verification); a failing bench run
prints `BENCH FAIL` and still exits with status 0. Run records give
their host from `route-16` on; the hosts of the earlier byte-identical
clean builds were not recorded, so the build is not shown to repeat on
another machine.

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
