Stop-restart results
====================

The stop-restart run of the testbench stops each channel clock six times
and restarts it at a random phase, within about 30,000 cycles of each
channel clock (the requirement allows 45,000). Lock is low when ``rst_n``
rises, and the first codeword starts on the first sample taken with lock
high. Lock falls before each stop, anywhere in the 4.8 ns input budget, at
points chosen to test the completion rule: just after a codeword start, at
and around the edge of a codeword's last word (``E + 1958``), and at each
offset within a packer word. Each restart is followed by a codeword start
on the first locked sample or a few edges later. The reference model
predicts every grade, request and hard-decision word, and the run fails on
any difference, on a sequence number that is graded or requested twice or
never, on a stop whose requests are not out within 40 core cycles of the
edge that samples lock low, and on a first codeword after lock or
``rst_n`` that is not graded.

The run is made at two sets of clock periods: seed 1 with both channel
clocks at 12.048 ns, and seed 2 with channel 0 at 15.06 ns and channel 1 at
24.1 ns, slower than ``core_clk`` at 13.333 ns. The results below come from
``signoff run signoff/regent_sova.toml --only design,bench`` at commit
f136eab, whose bench and RTL are those of release 1.2 (Verilator, RTL).
Both runs passed with no errors.

.. list-table::
   :header-rows: 1

   * - run
     - channel
     - period
     - codewords counted
     - graded
     - interrupted
     - requests (reason 0, 1, 2)
     - hard-decision words
   * - ``+test=stop_restart +seed=1``
     - 0
     - 12.048 ns
     - 20
     - 14
     - 6
     - 8, 1, 6
     - 840
   * -
     - 1
     - 12.048 ns
     - 20
     - 13
     - 7
     - 6, 1, 7
     - 780
   * - ``+test=stop_restart +seed=2 +channel_ns=15.06 +channel1_ns=24.1``
     - 0
     - 15.06 ns
     - 20
     - 13
     - 7
     - 9, 1, 7
     - 780
   * -
     - 1
     - 24.1 ns
     - 20
     - 13
     - 7
     - 6, 0, 7
     - 780

Every graded codeword's hard decisions and grade matched the model bit for
bit, and every interrupted codeword was requested once with reason 2, the
slowest 11 core cycles after lock was sampled low in both runs. After
``rst_n`` and after each restart the channel graded again from the first
full codeword after lock. The largest rewrite latency without contention
was 7 core cycles in both runs.

Final netlist
-------------

The sign-off command's gate-level check in run ``route-17`` (``make
signoff`` from a clean checkout of 879693b, release 1.2) ran both runs on
the final routed netlist, compiled by Verilator with cell models made from
the Liberty view, each four times, from the four start states that the
sign-off command draws (``ones``, ``seed1`` to ``seed3``). All eight runs
passed with no errors, with the same counts as on the RTL in the table
above and the slowest stop request 11 core cycles after lock was sampled
low (``runs/route-17/gatesim_stop_restart.txt``).

The gate-level runs use zero-delay cell models, so they check the netlist's
function across the stops and not its timing. The clock stops are placed
by the testbench at random phases of the channel clock, so a stop that
cuts a pulse short, which only timing simulation of the clock tree would
show, is not exercised. The reset synchronizers' removal, which decides
the edge at which each domain leaves reset, is judged by the timing checks
of sign-off and of the project's clock-tree check instead.
