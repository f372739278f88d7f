Stop-restart results
====================

The stop-restart run of the testbench stops each channel clock six times
and restarts it at a random phase, within about 36,000 cycles of each
channel clock (the requirement allows 45,000). Lock falls before each stop,
at points chosen to test the completion rule: just after a codeword start,
at and around the edge of a codeword's last word (``E + 1958``), and at
each offset within a packer word. Each restart is followed by a codeword
start in the first cycles after lock rises. The reference model predicts
every grade, request and hard-decision word, and the run fails on any
difference, on a sequence number that is graded or requested twice or
never, and on a stop whose requests are still missing when lock rises again.

The results below come from the CI run of commit 6ded07a on a clean
checkout (Verilator, RTL). Both seeds passed with no errors.

.. list-table::
   :header-rows: 1

   * - run
     - channel
     - clock edges
     - codewords counted
     - graded
     - interrupted
     - requests (reason 0, 1, 2)
     - hard-decision words
   * - ``+test=stop_restart +seed=1``
     - 0
     - 36,204
     - 20
     - 13
     - 7
     - 9, 0, 7
     - 780
   * -
     - 1
     - 35,900
     - 20
     - 13
     - 7
     - 8, 2, 7
     - 780
   * - ``+test=stop_restart +seed=2``
     - 0
     - 36,498
     - 20
     - 13
     - 7
     - 9, 0, 7
     - 780
   * -
     - 1
     - 36,314
     - 20
     - 13
     - 7
     - 7, 1, 7
     - 780

Every graded codeword's hard decisions and grade matched the model bit for
bit, and every interrupted codeword was requested once with reason 2. After
each restart the channel graded again from the first codeword that started
after lock. The largest rewrite latency without contention was 7 core
cycles in both runs.

Final netlist
-------------

The sign-off command's gate-level check in the release run of
``route-7`` (``signoff run signoff/regent_sova.toml --release``, commit
655fc25) ran both seeds on the final routed netlist of ``route-7`` (built
from commit b5ccee5), compiled by Verilator with the kit's functional cell
models, each seed four times, from the four start states that the sign-off
command draws (``ones``, ``seed1`` to ``seed3``). All eight runs passed
with no errors, with the same counts as on the RTL
(``runs/route-7/gatesim_stop_restart.txt``).

.. list-table::
   :header-rows: 1

   * - run
     - channel
     - clock edges
     - graded
     - interrupted
     - requests (reason 0, 1, 2)
     - hard-decision words
   * - ``+test=stop_restart +seed=1``
     - 0
     - 36,204
     - 13
     - 7
     - 9, 0, 7
     - 780
   * -
     - 1
     - 35,900
     - 13
     - 7
     - 8, 2, 7
     - 780
   * - ``+test=stop_restart +seed=2``
     - 0
     - 36,498
     - 13
     - 7
     - 9, 0, 7
     - 780
   * -
     - 1
     - 36,314
     - 13
     - 7
     - 7, 1, 7
     - 780

The gate-level runs use zero-delay cell models, so they check the netlist's
function across the stops and not its timing. The clock stops are placed
by the testbench at random phases of the channel clock, so a stop that
cuts a pulse short, which only timing simulation of the clock tree would
show, is not exercised.

Release 1.1.1 netlist
---------------------

The sign-off command's gate-level check of the ECO configuration ran both
seeds on release 1.1.1's netlist, whose five second stages are
``dfbbp_1`` cleared by their first stages, each seed from the same four
start states, in run ``route-16`` (``make signoff`` from a clean
checkout). Every run passed with no errors, with the same counts as on the
RTL and in the table above (``runs/route-16/gatesim_stop_restart.txt``).
These runs are zero-delay too, with cell models made from the Liberty
view, so the second stages' removal is not seen here; it is in the run
record of release 1.1.1.

Release 1.1's netlist, with the five reset delay cells, passed the same
runs in runs ``reset-eco-4`` and ``route-15``
(``runs/reset-eco-4/gatesim_stop_restart.txt``).
