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

![Routed layout of regent_sova: channel regions on the west above the keep-out, SRAM rows A, B and C, core logic between the rows, under the met4 and met5 grid](runs/route-7/layout.png)

The picture is the GDS of run `route-7`, the release run
(`scripts/layout_picture.py`).

Release 1.0 is commit 655fc25, and it is signed off:
`signoff run signoff/regent_sova.toml --release` on the final database of
run `route-7` gives SIGNOFF PASS, 30 checks passed and none open
(`runs/route-7/release.txt`). Run `route-7` is `make signoff
RUN_NAME=route-7` from a clean checkout of commit b5ccee5, which built
every stage from synthesis to GDS, both ECO rounds included, in 1 h 46
min, and then the views, their check, the picture, the sign-off command
and the project's own checks (8,348 s in all). That sign-off run ended in
SIGNOFF FAIL only because five pending rows had nothing left under them and
the figures had moved from those recorded for `route-6`; with the rows
removed (commit e9111e0, no flow file changed) `signoff run
signoff/regent_sova.toml --record` on the same database gave SIGNOFF PASS
with 29 checks passed, and its figures are in `runs/signoff.csv` (commit
655fc25). RTL freeze is declared at commit bb14ef8. The frozen RTL
synthesizes to 36,464 cells by sign-off's count, and the plan's 46%
starting utilization at 1.2:1 gives a die of 2,441.22 x 2,034.56 um.

| target | specification | measured | run |
|---|---|---|---|
| channel clocks | 12.048 ns at ss, 0.362 ns setup uncertainty | routed and extracted: +0.263 ns (ch0), +0.257 ns (ch1) | `route-7` |
| core clock | 13.333 ns at ss, 0.400 ns setup uncertainty | routed and extracted: +0.414 ns | `route-7` |
| setup, sign-off | 0 ns at every corner | +0.250 ns at ss (`ch0_lock` to a ch0 crossing FIFO entry), +3.145 ns at tt, +4.218 ns at ff; shift +8.767 ns at ss | `route-7` sign-off |
| hold | 0.05 ns uncertainty, every corner, both modes | worst +0.055 ns (shift, ff); func +0.244 / +0.124 / +0.074 ns at ss / tt / ff | `route-7` sign-off |
| throughput | 1000 per mille on both channels | 1000 | bench `test=workload` |
| rewrite latency | at most 12 core cycles | 7 | bench, largest over all runs |
| stop-restart | 6 stops per channel clock within 45,000 cycles, grades bit-exact | passes, two seeds, on the RTL and on the final netlist | bench `test=stop_restart`, `route-7` sign-off |
| cells | about 36,000 | 36,464 after synthesis | `route-7` sign-off |
| starting utilization | 46% at 1.2:1 | 45.99%, die 2,441.22 x 2,034.56 um | `route-7` |
| skew and insertion | 0.5 / 3.5 ns channel, 0.7 / 4.0 ns core | ss, extracted: ch0 0.244 / 2.013 ns, ch1 0.164 / 1.951 ns, core 0.518 / 3.025 ns | `route-7` |
| recovery and removal | every reset endpoint, both corners | worst recovery +3.502 ns (ss), worst removal +0.074 ns (ff), extracted; three `rst_n` second stages unchecked | `route-7` |
| clock slew | 150 ps at tt at every clock pin | 105.62 ps, no pin over | `route-7` sign-off |
| electrical | slew 0.75 ns, Liberty capacitance | no pin over at any corner in either mode | `route-7` sign-off |
| static IR drop | 3% per rail | 0.0455% (0.819 mV) on VSS, 0.0371% on VDD, supplies ideal at the met5 pins | `route-7` sign-off |
| power | estimate | 129.0 mW at tt on the workload, SRAMs from typical views | `route-7` sign-off |
| routing and decks | clean | router 0 violations, DRC deck clean (236 rules; density not checked), LVS clean, no antenna net | `route-7` sign-off |
| port budgets | inputs 4.8 / 6.7 ns, outputs 6.0 / 7.3 ns | in the SDC of both modes | `place-1` early sign-off |

Runs and their records are in `runs/` (Runs). What is still open stands in
`signoff/pending`.

## Status

Closed: the specification and interface description, the reference model,
the RTL, and the testbench, whose twelve runs pass on the frozen RTL
(sign-off `bench`, `coverage` with 100% of lines and 99.6% of branches, and
`mutants`). The flow builds the database stage by stage from synthesis to
GDS, ECOs included, and the hand-off views (GDS, LEF, Liberty and SDC for
each mode at ss, tt and ff, netlists, SPEF), which `make signoff
RUN_NAME=route-7` wrote from `route-7` and read back with `make
check-views`. Every check of the sign-off command passes on `route-7`:
setup and hold in both modes at every corner, clock slew, electrical,
routing, DRC, LVS, antennas, crossings, gatesim on the final netlist, IR
drop and power. The floorplan and scan check (67 items), the four-state
check, the scan shift through all eight chains and the utilization pass on
its final database, and they and the early sign-off pass in CI.

Still open, as the project's own rows in `signoff/pending`: the second
stages of the three reset synchronizers that `rst_n` clears have no
removal check, because `rst_n` has no clock (row `rst_n-removal`), and the
project's clock-tree check fails on those three endpoints alone (row
`clock-tree`); its skew and insertion items pass. The DRC deck's density
rules are not checked by the sign-off command. The sign-off command's
equivalence of the final netlist with the RTL compares with `scan_en` at
0 and leaves the scan outputs out, and 30 of its 23,488 compare points
(`u_core.u_rewrite_queue.writer_data` bits among them) rest on 20,000
random cycles instead of a proof. SRAM timing and power rest on
typical-only views and are estimates.

What closed the last misses (`runs/routing.rst`, Tracing route-6's misses
and Runs route-7 and route-8): the floorplan stage takes synthesis's
buffers out so that wide nets are buffered as trees (the core's worst
path had run through 18 buffers in series), SRAM inputs on long nets get
a buffer beside the pin before the global route, the clock delay stage
sizes clock-tree leaves up on global routes, the ECO undoes resizes that
legalizing moved more than 3 um (whose reroutes had detoured up to
200 um), and the finish stage keeps decap cells off the padded cells'
sides (npc.2).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | units, detector arithmetic, clocks and resets, floorplan, test structure |
| `doc/interface.rst` | ports, word formats, latencies, slot rules, what happens where requests meet |
| `doc/integration.rst` | clocks, pins, port budgets, reset, lock and clock-stop sequence, scan, measured figures, views |
| `doc/verification.rst` | testbench runs, reference model, what is not covered |
| `doc/design_review.rst` | findings of the plan reviews and the runs that cover them |

## Tools

You need the `signoff` command (1.6d), which is the project's sign-off, and
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Magic and Netgen, with the sky130A PDK in `$PDK_ROOT` (default `/opt/pdk`)
and its SRAM macros. Only SIGNOFF PASS from `signoff` counts as signed off.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants), the four-state reset check, the flow through global placement with the floorplan and scan check, the scan shift check and the early sign-off |
| `make place` | synthesis through detailed placement, one checkpoint per stage under `build/regent_sova` |
| `make route` | on through the clock trees, the clock delay stage on global routes, the scan clock legs with shift-mode hold repair, global route with antenna repair, and detailed route |
| `make antenna` | antenna repair on the routed database, each round routed again |
| `make finish` | on through the routed-timing repair, fill and the GDS |
| `make finish ANTENNA_ROUNDS=0 ECO_REPAIR=0` | the same, with the routed database passed through the antenna repair and the ECO unrepaired, as in runs `route-1` and `route-2`; a release run never uses it |
| `make views RUN_NAME=name` | the hand-off views under `build/regent_sova/views`, each naming the run and commit: GDS, LEF, Liberty and SDC for each mode at ss, tt and ff, netlists with and without supplies, SPEF |
| `make check-views` | reads each hand-off SDC back alone with the netlist and Liberty (`check-views-fail` shows it failing on an SDC that sources a file) |
| `make picture` | a picture of the GDS |
| `make signoff` | the whole flow to GDS, the views and their check, the sign-off command and the project's own checks |
| `make synth-trials` | synthesis at windows 12, 16 and 24 |

`build/` is not committed. CI runs `.ci/run`, which calls `make ci`.
