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

![Routed layout of regent_sova: channel regions on the west above the keep-out, SRAM rows A, B and C, core logic between the rows, under the met4 and met5 grid](runs/route-2/layout.png)

The picture is the GDS of run `route-2` (`scripts/layout_picture.py`).

The design is not signed off. RTL freeze is declared at commit bb14ef8:
after it, an RTL change needs a reason from a report, a review or a failing
test. The frozen RTL synthesizes to 36,471 cells and 381,272 um2 of
standard cells (2,091,563 um2 with the SRAMs), and the plan's 46% starting
utilization at 1.2:1 gives a die of 2,441.22 x 2,034.56 um (run
`route-1`). Figures of earlier runs, on the RTL before the freeze, name
their runs in `runs/`. The whole sign-off run of the routed design of run
`route-2`, which the committed flow builds, ends in SIGNOFF FAIL: 22
checks pass, clocks fails, and routing, antenna, drc, lvs, slack and
electrical stand open in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| channel clocks | 12.048 ns at ss, 0.362 ns setup uncertainty | routed and extracted: -0.225 ns (ch0, scan_en from core_clk), +0.005 ns (ch1) | `route-2` |
| core clock | 13.333 ns at ss, 0.400 ns setup uncertainty | routed and extracted: -0.512 ns (60 endpoints, rewrite queue write path) | `route-2` |
| setup, sign-off | 0 ns at every corner | -0.510 ns at ss, rewrite queue write path, 1,313 of 22,829 endpoints | `route-2` sign-off |
| hold | 0.05 ns uncertainty, every corner, both modes | functional mode passes (+0.057 ns at ff after extraction); shift mode -0.025 ns at ss, -0.092 ns at ff on paths between domains | `route-2` sign-off |
| throughput | 1000 per mille on both channels | 1000 | bench `test=workload` |
| rewrite latency | at most 12 core cycles | 7 | bench, largest over all runs |
| stop-restart | 6 stops per channel clock within 45,000 cycles, grades bit-exact | passes, two seeds | bench `test=stop_restart` |
| cells | about 36,000 | 36,471 after synthesis (sign-off counts 36,464) | `route-2` |
| starting utilization | 46% at 1.2:1 | 45.99%, die 2,441.22 x 2,034.56 um | `route-2` |
| skew and insertion | 0.5 / 3.5 ns channel, 0.7 / 4.0 ns core | ss, extracted: ch0 0.207 / 1.980 ns, ch1 0.180 / 1.959 ns, core 0.788 / 3.712 ns (core skew missed); scan_clk port skew in shift mode passes sign-off | `route-2` |
| recovery and removal | every reset endpoint, both corners | positive on every checked endpoint (worst removal +0.099 ns at ff after the tree); three `rst_n` second stages unchecked | `route-1` |
| static IR drop | 3% per rail | passes; 0.046% (VSS) in `groute-8`, supplies ideal at the met5 pins | `route-2`, `groute-8` sign-off |
| power | estimate | 125.6 mW at tt on the workload, SRAMs from typical views | `route-2` sign-off |
| routing and decks | clean | 13 violations after detailed routing (3 shorts, seen again by LVS); 5 m1.2 and 1 m4.2 in the deck; 88 antenna nets after the repair on the global routes | `route-2` sign-off |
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

Open: run `route-2` builds scan_en as one inverter tree per channel region
and one for the core, gives scan_clk a leg of its own to each clock mux
with delay buffers that balance the three domains in shift mode, repairs
shift-mode hold, and repairs antennas on the global routes. Its whole
sign-off run fails on setup at ss (-0.510 ns, the rewrite queue's write
path; the channels' scan_en crossings miss by up to -0.225 ns after
extraction), on hold in shift mode (-0.092 ns at ff), on clock slew at tt
(183.4 ps at 325 pins), on 39 slews, on 88 antenna nets, on 13 routing
violations with 3 shorts, and on 6 spacing violations in the deck. The
core clock skew measured by the project's script is 0.900 ns against
0.7 ns. The antenna repair on the routed wires and the ECO were skipped,
because the routes after them would have taken hours more
(`runs/routing.rst`). The second stages of the three
reset synchronizers that `rst_n` clears have no removal check, because
`rst_n` has no clock. Each sign-off failure is a row of `signoff/pending`.

Since `route-2` the functional SDC holds `scan_en` at 0 and the shift SDC
times it on `scan_clk` with the capture cycle (the early sign-off of the
constraints passes), the repair takes out the buffer chains that had slowed
the rewrite queue's write path, the core clock tree is rebuilt, antennas
on routed wires are repaired without moving other cells, the ECO stage has
a shift-mode round, and the views stand alone. Run `route-3` (commit
b59d882) reached global route with no overflow, the channels at +0.359 and
+0.286 ns and the core at -0.322 ns (5 endpoints) at ss, but its detailed
route slowed to passes of 5 to 20 minutes on one to three cores and was
stopped after 19 of 30 passes (223 violations), so it has no
sign-off run. The clock tree script
was fixed again after it (runs `cts-u1` to `cts-u4`, `runs/clock_tree.rst`)
and has not been routed in detail. The project's clock-tree check now reads
extracted parasitics: core skew 0.788 ns on `route-2`'s final database.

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
| `make route` | on through the clock trees, the scan clock legs with shift-mode hold repair, global route with antenna repair, and detailed route |
| `make antenna` | antenna repair on the routed database, each round routed again |
| `make finish` | on through the routed-timing repair, fill and the GDS |
| `make finish ANTENNA_ROUNDS=0 ECO_REPAIR=0` | the same, with the routed database passed through the antenna repair and the ECO unrepaired, as in runs `route-1` and `route-2`; a release run never uses it |
| `make views RUN_NAME=name` | the hand-off views under `build/regent_sova/views`, each naming the run and commit: GDS, LEF, Liberty and SDC for each mode at ss, tt and ff, netlists with and without supplies, SPEF |
| `make check-views` | reads each hand-off SDC back alone with the netlist and Liberty (`check-views-fail` shows it failing on an SDC that sources a file) |
| `make picture` | a picture of the GDS |
| `make signoff` | the whole flow to GDS, the views and their check, the sign-off command and the project's own checks |
| `make synth-trials` | synthesis at windows 12, 16 and 24 |

`build/` is not committed. CI runs `.ci/run`, which calls `make ci`.
