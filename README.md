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

The design is not signed off. The figures below come from commit
0711c7f (RTL, flow and placement), 6ded07a (CI run), 139e139 (first clock
trees and global route) and e07527e (second placement, clock trees and
global route) and 05cd895 (global route with antenna repair after detailed
routing). RTL freeze has not been declared.

| target | specification | measured | run |
|---|---|---|---|
| channel clocks | 12.048 ns at ss, 0.362 ns setup uncertainty | +0.510 ns (ch0), +0.071 ns (ch1) after placement with ideal clocks; +0.362 ns (ch0), -0.005 ns (ch1) after the tree; -2.045 ns (ch0, 22 endpoints), +0.063 ns (ch1) after global route and repair | `groute-2`, `groute-3` |
| core clock | 13.333 ns at ss, 0.400 ns setup uncertainty | +0.609 ns after placement with ideal clocks; +0.379 ns after the tree; +0.014 ns after global route and repair | `groute-2`, `groute-3` |
| throughput | 1000 per mille on both channels | 1000 | bench `test=workload` |
| rewrite latency | at most 12 core cycles | 7 | bench, largest over all runs |
| stop-restart | 6 stops per channel clock within 45,000 cycles, grades bit-exact | passes, two seeds | bench `test=stop_restart` |
| cells | about 36,000 | 34,812 (window 24, the largest) | `synth-windows` |
| starting utilization | 46% at 1.2:1 | 46.00%, die 2,434.78 x 2,029.12 um | `place-1` |
| skew and insertion | 0.5 / 3.5 ns channel, 0.7 / 4.0 ns core | ss: ch0 0.156 / 2.023 ns, ch1 0.224 / 2.083 ns, core 0.662 / 3.550 ns (wires estimated from placement) | `cts-1` |
| recovery and removal | every reset endpoint, both corners | positive on every checked endpoint (worst removal +0.057 ns at ff); three `rst_n` second stages unchecked | `cts-1` |
| static IR drop | 3% per rail | not measured yet |  |
| port budgets | inputs 4.8 / 6.7 ns, outputs 6.0 / 7.3 ns | in the SDC of both modes | `place-1` early sign-off |

Runs and their records are in `runs/` (Runs). What is still open stands in
`signoff/pending`.

## Status

Closed: the specification and interface description, the reference model,
the RTL, and the testbench, whose twelve runs pass on the RTL (sign-off
`bench`, `coverage` with 100% of lines and 99.6% of branches, and `mutants`
with 28 of 30 and 19 of 20 caught). The flow reaches detailed placement
with positive setup and hold slack at ss and ff on ideal clocks, and the
floorplan and scan check, the four-state check, the scan shift check and
the early sign-off pass in CI.

Open: setup at ss misses after global route and repair by 2.045 ns on 22
endpoints (run `groute-3`), on the add-compare-select path into the
survivor's difference copies in channel 0. The `scan_en` paths that the
functional SDC timed as crossings in run `cts-1` are no longer timed by the
flow. Detailed routing, GDS, the hand-off views and a whole sign-off run
have not been completed, so the block is not signed off, and RTL freeze has
not been declared. The cell count
is 1,188 short of the planned 36,000 at the largest window, and is reported
rather than padded. The locked limits state a planned size of 72,000 cells,
twice the specification's figure. The second stages of the three reset
synchronizers that `rst_n` clears have no removal check, because `rst_n` has
no clock. Each of these is a row of `signoff/pending`. The clock-domain
crossings are listed in the sign-off configuration, and the sign-off
`crossings` check passed 8 of 8 items on the global-route database of run
`cts-1`.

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
| `make signoff` | the whole flow to GDS, the views, the sign-off command and the project's own checks |
| `make synth-trials` | synthesis at windows 12, 16 and 24 |

`build/` is not committed. CI runs `.ci/run`, which calls `make ci`.
