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

![Routed layout of regent_sova: channel regions on the west above the keep-out, SRAM rows A, B and C, core logic between the rows, under the met4 and met5 grid](runs/groute-8/layout.png)

The picture is the GDS of run `groute-8` (`scripts/layout_picture.py`).

The design is not signed off. RTL freeze is declared at commit bb14ef8:
after it, an RTL change needs a reason from a report, a review or a failing
test. The frozen RTL synthesizes to 36,471 cells and 381,272 um2 of
standard cells (2,091,563 um2 with the SRAMs), and the plan's 46% starting
utilization at 1.2:1 gives a die of 2,441.22 x 2,034.56 um (run
`route-1`). Figures of earlier runs, on the RTL before the freeze, name
their runs in `runs/`. The whole sign-off run of the routed design of run
`groute-8`, which the committed flow builds, ends in SIGNOFF FAIL: 22
checks pass, clocks fails, and routing, antenna, drc, lvs, slack and
electrical stand open in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| channel clocks | 12.048 ns at ss, 0.362 ns setup uncertainty | routed and extracted, scan_en paths left out: +1.568 ns (ch0), +0.511 ns (ch1) | `groute-8` |
| core clock | 13.333 ns at ss, 0.400 ns setup uncertainty | routed and extracted, scan_en paths left out: -0.299 ns (6 endpoints) | `groute-8` |
| setup, sign-off | 0 ns at every corner | -3.527 ns at ss, worst from scan_en against its 4.8 ns functional budget, 5,049 of 22,829 endpoints | `groute-8` sign-off |
| hold | 0.05 ns uncertainty, every corner, both modes | functional mode passes (+0.077 ns at ff after extraction); shift mode -2.767 ns at ss, -1.121 ns at ff on paths between domains | `groute-8` sign-off |
| throughput | 1000 per mille on both channels | 1000 | bench `test=workload` |
| rewrite latency | at most 12 core cycles | 7 | bench, largest over all runs |
| stop-restart | 6 stops per channel clock within 45,000 cycles, grades bit-exact | passes, two seeds | bench `test=stop_restart` |
| cells | about 36,000 | 36,471 after synthesis | `groute-8` |
| starting utilization | 46% at 1.2:1 | 45.99%, die 2,441.22 x 2,034.56 um | `groute-8` |
| skew and insertion | 0.5 / 3.5 ns channel, 0.7 / 4.0 ns core | ss: ch0 0.186 / 2.028 ns, ch1 0.230 / 2.097 ns, core 0.654 / 3.663 ns (wires estimated from placement); scan_clk port skew in shift mode 1.724 ns against sign-off's 1.2 ns | `route-1`, `groute-8` sign-off |
| recovery and removal | every reset endpoint, both corners | positive on every checked endpoint (worst removal +0.099 ns at ff after the tree); three `rst_n` second stages unchecked | `route-1` |
| static IR drop | 3% per rail | 0.046% (VSS), supplies ideal at the met5 pins | `groute-8` sign-off |
| power | estimate | 126 mW at tt on the workload, SRAMs from typical views | `groute-8` sign-off |
| routing and decks | clean | 1 short after detailed routing, seen again by LVS; 2 npc.2 in the deck; 324 antenna nets unrepaired | `groute-8` sign-off |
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

Open: run `route-1` routed from a global route with 371 overflows along
the channel regions' east edge, because the timing-driven placement kept
buffers that joined no group and the placer pushed them out of the regions.
The flow now drops those buffers and aligns row B with the router's
GCells, and run `groute-8` routes globally without overflow and in detail
to one violation. Its whole sign-off run fails on setup from scan_en
(-3.527 ns), on hold in shift mode between domains (-2.767 ns), on the
scan clock's port skew (1.724 ns) and clock slew at tt, on 11 SRAM input
slews, on 324 antenna nets, on one short and on two npc.2 violations. Its
antenna repair and its ECO were skipped, because the routes after them
would have taken hours more (`runs/routing.rst`). The locked limits state a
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
| `make route` | on through the clock trees, the scan clock legs with shift-mode hold repair, global route with antenna repair, and detailed route |
| `make antenna` | antenna repair on the routed database, each round routed again |
| `make finish` | on through the routed-timing repair, fill and the GDS |
| `make finish ANTENNA_ROUNDS=0 ECO_REPAIR=0` | the same, with the routed database passed through the antenna repair and the ECO unrepaired, as in run `route-1` |
| `make views` | the hand-off views under `build/regent_sova/views`: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and the SDC of both modes |
| `make picture` | a picture of the GDS |
| `make signoff` | the whole flow to GDS, the views, the sign-off command and the project's own checks |
| `make synth-trials` | synthesis at windows 12, 16 and 24 |

`build/` is not committed. CI runs `.ci/run`, which calls `make ci`.
