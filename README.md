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

![Routed layout of regent_sova: channel regions on the west above the keep-out, SRAM rows A, B and C, core logic between the rows, under the met4 and met5 grid](runs/route-1/layout.png)

The picture is the GDS of run `route-1` (`scripts/layout_picture.py`).

The design is not signed off. RTL freeze is declared at commit bb14ef8:
after it, an RTL change needs a reason from a report, a review or a failing
test. The frozen RTL synthesizes to 36,471 cells and 381,272 um2 of
standard cells (2,091,563 um2 with the SRAMs), and the plan's 46% starting
utilization at 1.2:1 gives a die of 2,441.22 x 2,034.56 um (run
`route-1`). Figures of earlier runs, on the RTL before the freeze, name
their runs in `runs/`. A whole sign-off run of the routed design (run
`route-1`) ends in SIGNOFF FAIL, with routing, antenna, drc, lvs, slack,
clocks and electrical failed and the other 22 checks passed.

| target | specification | measured | run |
|---|---|---|---|
| channel clocks | 12.048 ns at ss, 0.362 ns setup uncertainty | routed and extracted: -2.386 ns (ch0, 106 endpoints), -4.748 ns (ch1, 169); after global route and repair of `groute-8`: +1.158 ns (ch0), +0.282 ns (ch1) | `route-1`, `groute-8` |
| core clock | 13.333 ns at ss, 0.400 ns setup uncertainty | routed and extracted: -1.377 ns (1 endpoint); after global route and repair of `groute-8`: -0.502 ns (34 endpoints) | `route-1`, `groute-8` |
| setup, sign-off | 0 ns at every corner | -4.851 ns at ss, 4,836 of 22,829 endpoints | `route-1` |
| hold | 0.05 ns uncertainty, every corner, both modes | functional mode passes (+0.047 ns at ff after extraction); shift mode -2.296 ns at ss, -0.909 ns at ff on paths between domains | `route-1` |
| throughput | 1000 per mille on both channels | 1000 | bench `test=workload` |
| rewrite latency | at most 12 core cycles | 7 | bench, largest over all runs |
| stop-restart | 6 stops per channel clock within 45,000 cycles, grades bit-exact | passes, two seeds | bench `test=stop_restart` |
| cells | about 36,000 | 36,471 after synthesis | `route-1` |
| starting utilization | 46% at 1.2:1 | 45.99%, die 2,441.22 x 2,034.56 um | `route-1` |
| skew and insertion | 0.5 / 3.5 ns channel, 0.7 / 4.0 ns core | ss: ch0 0.186 / 2.028 ns, ch1 0.230 / 2.097 ns, core 0.654 / 3.663 ns (wires estimated from placement); scan_clk port skew in shift mode 1.877 ns against sign-off's 1.2 ns | `route-1` |
| recovery and removal | every reset endpoint, both corners | positive on every checked endpoint (worst removal +0.099 ns at ff after the tree); three `rst_n` second stages unchecked | `route-1` |
| static IR drop | 3% per rail | 0.046% (VSS), supplies ideal at the met5 pins | `route-1` sign-off |
| power | estimate | 135 mW at tt on the workload, SRAMs from typical views | `route-1` sign-off |
| routing and decks | clean | 175 router violations, 34 deck violations (m1.2, m2.2), 15 shorts in LVS, 574 antenna nets | `route-1` sign-off |
| port budgets | inputs 4.8 / 6.7 ns, outputs 6.0 / 7.3 ns | in the SDC of both modes | `place-1` early sign-off |

Runs and their records are in `runs/` (Runs). What is still open stands in
`signoff/pending`.

## Status

Closed: the specification and interface description, the reference model,
the RTL, and the testbench, whose twelve runs pass on the frozen RTL
(sign-off `bench`, `coverage` with 100% of lines and 99.6% of branches, and
`mutants` with 28 of 30 and 19 of 20 caught, in the CI run of commit
821add6). The flow builds the database stage by stage from synthesis to
GDS and the hand-off views (GDS, LEF, Liberty at ss, tt and ff, netlist,
SPEF and the SDC of both modes), which were written from the routed design
of run `route-1`. The floorplan and scan check, the four-state check, the
scan shift check and the early sign-off pass in CI.

Open: the whole sign-off run of `route-1` fails on setup (-4.851 ns at ss),
on hold in shift mode between domains (-2.296 ns), on the scan clock's port
skew (1.877 ns), on slew and capacitance, on 574 antenna nets, and on the
175 violations that 30 passes of detailed routing left, which the decks
(34) and LVS (15 shorts) see as well. `route-1` was routed from a global
route with 371 overflows along the channel regions' east edge: the
timing-driven placement kept buffers that joined no group, the placer
pushed them out of the regions, and 3,455 nets crossed the edge. Its
antenna repair and its ECO were skipped, because the routes after them
would have taken hours more (`runs/routing.rst`). The flow now
drops those placement buffers and aligns row B with the router's GCells,
and run `groute-8` routes globally without overflow, with functional setup
of +1.158 ns (ch0), +0.282 ns (ch1) and -0.502 ns (core, on the rewrite
queue's 1.2 mm write path) after global route and repair. Its detailed
route had not ended when this was written. The locked limits state a
planned size of 72,000 cells, twice the specification's figure. The second
stages of the three reset synchronizers that `rst_n` clears have no removal
check, because `rst_n` has no clock. Each of these is a row of
`signoff/pending`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | units, detector arithmetic, clocks and resets, floorplan, test structure |
| `doc/interface.rst` | ports, word formats, latencies, slot rules, what happens where requests meet |
| `doc/integration.rst` | clocks, reset, lock and clock-stop sequence, scan, views |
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
| `make route` | on through the clock trees, global route and detailed route |
| `make antenna` | antenna repair on the routed database, each round routed again |
| `make finish` | on through the routed-timing repair, fill and the GDS |
| `make finish ANTENNA_ROUNDS=0 ECO_REPAIR=0` | the same, with the routed database passed through the antenna repair and the ECO unrepaired, as in run `route-1` |
| `make views` | the hand-off views under `build/regent_sova/views`: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and the SDC of both modes |
| `make picture` | a picture of the GDS |
| `make signoff` | the whole flow to GDS, the views, the sign-off command and the project's own checks |
| `make synth-trials` | synthesis at windows 12, 16 and 24 |

`build/` is not committed. CI runs `.ci/run`, which calls `make ci`.
