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
the bench check of run ``route-19``, the release run of release 1.4, at
commit d135eb0, whose bench and RTL are those of release 1.4 (Verilator,
RTL). Both runs passed with no errors, with the same counts as at releases
1.2 and 1.3.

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

Soft reset before a stop
------------------------

A soft reset beat taken just before lock falls must not reach the datapath
after the restart. The last part of ``reset_lock`` (both channels at 12.048
ns) and of ``reset_soft`` (channel 0 at 20 ns, channel 1 at 27 ns) takes a
soft reset beat in a codeword, launches lock low 0 to 3 channel cycles
later, and either stops the clock after one or two edges with lock low for
1.5 to 4 us (thirteen steps per channel) or keeps it running with lock low
at one or two edges (four steps), with a codeword starting on the first
locked sample or one of the next two edges (Regent-SOVA verification, Soft
reset before a stop). The results come from the same run.

.. list-table::
   :header-rows: 1

   * - run
     - steps
     - codeword in progress requested with reason 2
     - first codeword after lock
   * - ``+test=reset_lock``
     - 34, 17 per channel
     - all 34; the 26 with the clock stopped 8 to 10 core cycles after lock
       fell, before the restart; the 8 with the clock running 9 to 10
     - all 34 graded
   * - ``+test=reset_soft +channel_ns=20 +channel1_ns=27``
     - 34, 17 per channel
     - all 34; the 26 with the clock stopped 6 to 10 core cycles after lock
       fell, before the restart; the 8 with the clock running 9 to 10
     - all 34 graded

On the RTL of release 1.2 the same steps fail: the first codeword after
lock is requested as not graded, because the soft reset reached the
datapath after the restart.

Soft reset before a short stop
------------------------------

A soft reset that the core holds, or a beat that waits, while the status
is already low must also end at a stop with the clock running and lock low
at one to three edges. The same two runs take, per channel, nineteen steps
with a second beat waiting for the first to be returned and thirteen with a
beat taken about 1 to 3 channel cycles after lock rises, each followed by
such a stop, with a codeword starting on the first locked sample or one of
the next two edges (Regent-SOVA verification, Soft reset before a short
stop). The results come from the same run.

.. list-table::
   :header-rows: 1

   * - run
     - steps with a waiting beat
     - steps with a beat just after lock rose
     - first codeword after lock
   * - ``+test=reset_lock``
     - 38, 19 per channel
     - 26, 13 per channel
     - all 64 graded
   * - ``+test=reset_soft +channel_ns=20 +channel1_ns=27``
     - 38, 19 per channel
     - 26, 13 per channel
     - all 64 graded

On the RTL of release 1.3 the same steps fail: ``reset_lock`` with 42
error lines, ``reset_soft`` with 26, and ``reset_soft`` with both channels
at 12.048 ns with 41, in each the first codeword after lock requested as
not graded, because the core kept the soft reset and the channel took it
7 edges after lock rose (``runs/route-19/soft_reset_short_stop.txt``).

Final netlist
-------------

The sign-off command's gate-level check in run ``route-19`` (``make
signoff``, release 1.4, at commit d135eb0) ran both stop-restart runs,
``reset_lock`` and ``reset_soft +channel_ns=20 +channel1_ns=27`` on the
final routed netlist, compiled by Verilator with cell models made from the
Liberty view, each four times, from the four start states that the
sign-off command draws (``ones``, ``seed1`` to ``seed3``). All sixteen runs
passed with no errors, and their summary lines equal those of the RTL runs
in the same sign-off: the counts in the tables above, the slowest stop
request 11 core cycles after lock was sampled low in the stop-restart
runs, each codeword in progress at a soft reset beat before a stop
requested at most 10 core cycles after lock fell, and every first codeword
after lock of the short-stop steps graded
(``runs/route-19/gatesim_stop_restart.txt``).

The gate-level runs use zero-delay cell models, so they check the netlist's
function across the stops and not its timing. The clock stops are placed
by the testbench at random phases of the channel clock, so a stop that
cuts a pulse short, which only timing simulation of the clock tree would
show, is not exercised. The reset synchronizers' removal, which decides
the edge at which each domain leaves reset, is judged by the timing checks
of sign-off and of the project's clock-tree check instead.
