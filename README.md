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

![Placed layout of regent_sova: channel regions on the west above the keep-out, SRAM rows A, B and C, core logic between the rows](runs/place-1/layout.png)

The picture is the placed design of run `place-1` (`scripts/placement_picture.py`).

The design is not signed off. RTL freeze is declared at commit bb14ef8:
after it, an RTL change needs a reason from a report, a review or a failing
test. The frozen RTL synthesizes to 36,471 cells and 381,272 um2 of
standard cells (2,091,563 um2 with the SRAMs), and the plan's 46% starting
utilization at 1.2:1 gives a die of 2,441.22 x 2,034.56 um (run
`route-1`). Figures of earlier runs, on the RTL before the freeze, name
their runs in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| channel clocks | 12.048 ns at ss, 0.362 ns setup uncertainty | +0.067 ns (ch0), +0.325 ns (ch1) after placement with ideal clocks; +0.027 ns (ch0), +0.201 ns (ch1) after the tree; -2.065 ns (ch0, 91 endpoints), -3.851 ns (ch1, 163 endpoints) after global route and repair | `route-1` |
| core clock | 13.333 ns at ss, 0.400 ns setup uncertainty | +1.246 ns after placement; +1.066 ns after the tree; -1.162 ns (1 endpoint) after global route and repair | `route-1` |
| hold | 0.05 ns uncertainty, ss and ff | +0.336 ns at ss, +0.059 ns at ff after global route | `route-1` |
| throughput | 1000 per mille on both channels | 1000 | bench `test=workload` |
| rewrite latency | at most 12 core cycles | 7 | bench, largest over all runs |
| stop-restart | 6 stops per channel clock within 45,000 cycles, grades bit-exact | passes, two seeds | bench `test=stop_restart` |
| cells | about 36,000 | 36,471 after synthesis | `route-1` |
| starting utilization | 46% at 1.2:1 | 45.99%, die 2,441.22 x 2,034.56 um | `route-1` |
| skew and insertion | 0.5 / 3.5 ns channel, 0.7 / 4.0 ns core | ss: ch0 0.186 / 2.028 ns, ch1 0.230 / 2.097 ns, core 0.654 / 3.663 ns (wires estimated from placement) | `route-1` |
| recovery and removal | every reset endpoint, both corners | positive on every checked endpoint (worst removal +0.099 ns at ff); three `rst_n` second stages unchecked | `route-1` |
| static IR drop | 3% per rail | not measured yet |  |
| port budgets | inputs 4.8 / 6.7 ns, outputs 6.0 / 7.3 ns | in the SDC of both modes | `place-1` early sign-off |

Runs and their records are in `runs/` (Runs). What is still open stands in
`signoff/pending`.

## Status

Closed: the specification and interface description, the reference model,
the RTL, and the testbench, whose twelve runs pass on the frozen RTL
(sign-off `bench`, `coverage` with 100% of lines and 99.6% of branches, and
`mutants` with 28 of 30 and 19 of 20 caught, in the CI run of commit
821add6). The flow builds the database stage by stage from synthesis to
GDS and the hand-off views; its finishing stages (fill, stream, LEF, SDC of
both modes, timing models) ran on a placed database. The floorplan and scan
check, the four-state check, the scan shift check and the early sign-off
pass in CI.

Open: setup at ss after global route and repair, on both channels' paths
from the path metrics to the survivor's difference copies and on one core
path (run `route-1`). Global route leaves 371 overflows, mostly along the
east edge of the channel regions, and detours some channel nets by
millimetres, which the repair turns into chains of buffers. Three changes
to the floorplan and placement were tried at global route (runs `route-1`,
`groute-5`, `groute-6` in `runs/`); the first, which moves row A east, is
kept. Detailed routing of `route-1` was stopped after 28 optimization passes
with 189 violations left and no checkpoint written, so no whole sign-off run
of a routed database has been made, and the routing, antenna, decks, power,
drop and extracted timing checks have no result. On the global-route
database, equivalence, gate-level simulation, crossings, structure,
placement and macros pass (`runs/routing.rst`). The locked limits state a planned size of 72,000 cells, twice
the specification's figure. The second stages of the three reset
synchronizers that `rst_n` clears have no removal check, because `rst_n` has
no clock. Each of these is a row of `signoff/pending`.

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
| `make views` | the hand-off views under `build/regent_sova/views`: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and the SDC of both modes |
| `make picture` | a picture of the GDS |
| `make signoff` | the whole flow to GDS, the views, the sign-off command and the project's own checks |
| `make synth-trials` | synthesis at windows 12, 16 and 24 |

`build/` is not committed. CI runs `.ci/run`, which calls `make ci`.
