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

![Routed layout of regent_sova: channel regions on the west above the keep-out, SRAM rows A, B and C, core logic between the rows, under the met4 and met5 grid](runs/route-6/layout.png)

The picture is the GDS of run `route-6` (`scripts/layout_picture.py`).

The design is not signed off, and release 1.0 has not been made. RTL
freeze is declared at commit bb14ef8: after it, an RTL change needs a
reason from a report, a review or a failing test. The frozen RTL
synthesizes to 36,464 cells by sign-off's count, and the plan's 46%
starting utilization at 1.2:1 gives a die of 2,441.22 x 2,034.56 um. The
latest whole sign-off run, `signoff run signoff/regent_sova.toml -j 12
--record` on the final database of run `route-6` (commit be9daa2), ends in
SIGNOFF FAIL, with 22 checks passed, slack failed, and antenna, drc,
clocks and electrical open. Routing and LVS pass and fail only because
their pending rows have nothing left under them. Every miss is a row of `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| channel clocks | 12.048 ns at ss, 0.362 ns setup uncertainty | routed and extracted: +0.565 ns (ch0), +0.630 ns (ch1) | `route-6` |
| core clock | 13.333 ns at ss, 0.400 ns setup uncertainty | routed and extracted: -0.474 ns (43 endpoints, buffer manager 1 slot select) | `route-6` |
| setup, sign-off | 0 ns at every corner | -0.509 ns at ss, `update_slot[1]` to `histogram[1][118]`, 48 of 15,375 endpoints; ff passes | `route-6` sign-off |
| hold | 0.05 ns uncertainty, every corner, both modes | passes in both modes at every corner | `route-6` sign-off |
| throughput | 1000 per mille on both channels | 1000 | bench `test=workload` |
| rewrite latency | at most 12 core cycles | 7 | bench, largest over all runs |
| stop-restart | 6 stops per channel clock within 45,000 cycles, grades bit-exact | passes, two seeds, on the RTL and on the final netlist | bench `test=stop_restart`, `route-6` sign-off |
| cells | about 36,000 | 36,464 after synthesis | `route-6` sign-off |
| starting utilization | 46% at 1.2:1 | 45.99%, die 2,441.22 x 2,034.56 um | `route-6` |
| skew and insertion | 0.5 / 3.5 ns channel, 0.7 / 4.0 ns core | ss, extracted: ch0 0.338 / 2.053 ns, ch1 0.184 / 1.972 ns, core 0.586 / 3.225 ns | `route-6` |
| recovery and removal | every reset endpoint, both corners | worst recovery +4.201 ns (ss), worst removal +0.072 ns (ff), extracted; three `rst_n` second stages unchecked | `route-6` |
| clock slew | 150 ps at tt at every clock pin | 180.74 ps at 112 of 7,564 pins | `route-6` sign-off |
| electrical | slew 0.75 ns, Liberty capacitance | 285 pins over at ss behind two nets that the ECO's reroute lengthened | `route-6` sign-off |
| static IR drop | 3% per rail | 0.0455% (0.819 mV), supplies ideal at the met5 pins | `route-6` sign-off |
| power | estimate | 128.2 mW at tt on the workload, SRAMs from typical views | `route-6` sign-off |
| routing and decks | clean | routing clean (0 violations), LVS clean; 2 npc.2 in the deck at two and2_0 in the ch0 region; 1 antenna net (ratio 438.7 against 400) | `route-6` sign-off |
| port budgets | inputs 4.8 / 6.7 ns, outputs 6.0 / 7.3 ns | in the SDC of both modes | `place-1` early sign-off |

Runs and their records are in `runs/` (Runs). What is still open stands in
`signoff/pending`.

## Status

Closed: the specification and interface description, the reference model,
the RTL, and the testbench, whose twelve runs pass on the frozen RTL
(sign-off `bench`, `coverage` with 100% of lines and 99.6% of branches, and
`mutants`). The flow builds the database stage by stage from synthesis to
GDS, ECOs included, and the hand-off views (GDS, LEF, Liberty and SDC for
each mode at ss, tt and ff, netlists, SPEF), which `make views
RUN_NAME=route-6` wrote from `route-6` and `make check-views` read back.
The floorplan and scan check, the four-state check, the scan shift check
and the early sign-off pass in CI, and all four passed on `route-6`'s final
database.

Since `route-2`, global placement pads every cell by one site, and the
detailed route of `route-5` and `route-6` ended clean after 13 and 14
passes (32 and 36 minutes on 7 threads), where route-3's had stalled. A
clock delay stage puts buffers in front of the core tree's early branches
on global routes, which brought the core skew from 0.822 ns (`route-5`) to
0.586 ns. Routing, LVS, hold in shift mode and the reset crossings now
pass sign-off. Open: setup at ss on the core (-0.509 ns, a buffer chain on
buffer manager 1's slot select that synthesis and the repair strung), 285
slews behind two nets that the ECO's reroute lengthened, clock slew at tt
(180.74 ps), one antenna net and two npc.2 markers in the deck. The second stages of the three reset
synchronizers that `rst_n` clears have no removal check, because `rst_n`
has no clock. `make signoff` has not been run from a clean checkout, and
`route-6` took `route-5`'s checkpoints up to the clock tree
(`runs/routing.rst`), so no release run exists.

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
