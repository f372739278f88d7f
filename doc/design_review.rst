Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan and who worked concrete cases through
it. Every finding below held for the plan as it then stood. The fixes are in
the specification and the interface description, and the last column names
the testbench run or flow run that covers each one (Regent-SOVA
verification lists the runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - A threshold beat landing while a codeword drained gave a count that
       depended on clock phase, so no model could match the grade.
     - serious
     - Each slot keeps a 16-bin reliability histogram, and the grader sums
       the bins at the report header with the thresholds in force there.
     - ``test=config``: threshold, weight and limit beats between and inside
       reports while both channels drain, grades bit-exact
   * - The configuration receiver sat on the channel reset, so every lock
       loss cleared the levels, and a soft reset on the request/acknowledge
       crossing cleared its own acknowledge.
     - serious
     - Receiver, levels and soft-reset synchronizer on the ``rst_n``-only
       reset. The soft reset is a level held by the core until the status
       shows the channel in reset. The core keeps a staging copy of the
       levels.
     - ``test=config`` (levels kept across a stop), ``test=reset_soft`` (soft
       reset in mid-traffic)
   * - Lock falling within about 46 cycles of a codeword start lost the
       codeword, and a start in the first cycles after lock was lost to the
       reset release.
     - serious
     - The input stage, outside the channel reset, delays samples and starts
       by the release latency and counts starts. Markers carry the 16-bit
       sequence number, and missing numbers are requested.
     - ``test=stop_restart``: stops just after starts, starts in the first
       cycles after lock
   * - The status fall and the last word's pointer update cross through
       separate synchronizers, so the outcome of a codeword depended on
       phase.
     - serious
     - Low status is a level. The buffer manager closes what is open only
       after the FIFO has read empty for three core cycles. Completion is
       fixed at the channel edge of the last FIFO write.
     - ``test=stop_restart``: lock dropped at and around the last word
   * - The plan relied on timing through the datapath's clear-to-Q arcs
       into the FIFO write side, which OpenSTA does not time.
     - serious
     - The FIFO write enable is gated by the raw lock and the synchronized
       soft reset as ordinary logic.
     - ``test=stop_restart`` (lock dropped at each offset in a packer word),
       sign-off ``slack`` of the release run ``route-7``, whose worst
       setup path starts at ``ch0_lock``
   * - SRAM address pins carry a 0.04 ns slew limit that no buffer meets at
       the slow corner.
     - serious
     - ``wmask0`` tied high. Each address pin has its own ``inv_8`` in the
       wrapper, placed beside the pin. Pins still over the limit are listed
       with the best slew reached.
     - release run ``route-7``: 0.054 to 0.061 ns at the 120 address pins
       at ss, all still over the pins' 0.04 ns, listed in
       ``runs/route-7/sram_address_slew.txt``
   * - The plan's cell estimate could not reach 36,000 anywhere in the
       window's range.
     - serious
     - Estimates corrected. The first synthesis counts cells at windows 12,
       16 and 24 and sets the window. The die follows the synthesized area.
     - run ``synth-windows``, counts by unit in runs/
   * - Alternating strictly between channels let an unlocked channel block
       the other.
     - minor
     - The decision output skips a channel with no complete codeword.
     - ``test=malformed`` (one channel never locks)
   * - The path-memory exchange is a one-cycle recurrence too.
     - minor
     - Named in the specification. Decision and difference registers are
       replicated per group of window positions.
     - extracted timing at ss of the release run ``route-7`` and its
       sign-off ``slack``
   * - The throughput figure counted per delivered codeword, so a lost
       codeword still gave 1000.
     - minor
     - The denominator is the channel cycles from the first start to the end
       of the last codeword sent.
     - ``test=workload``
   * - Malformed reports could read unwritten words or free a slot in use.
     - minor
     - Reports that match no waiting codeword and indices above 239 are
       dropped.
     - ``test=malformed``
   * - Three writers meet on the rewrite queue's write port.
     - minor
     - One register per writer, fixed priority, and a full queue holds
       ``rpt_ready`` low.
     - ``test=backpressure``
   * - Plain clock muxes and ``rst_n``-only flip-flops keep scan data after
       shift.
     - minor
     - The integration notes require ``rst_n`` low across every change of
       ``test_mode``.
     - integration notes
   * - Sign-off's utilization counts taps and the keep-out.
     - minor
     - The project's script reports utilization as the specification
       defines it.
     - floorplan and scan check in CI and on the final database of the
       release run ``route-7``
   * - The SRAM Liberty views already charge clock-pin energy.
     - minor
     - 5 mW per SRAM is added on top, so the drop estimate errs high.
     - sign-off ``ir`` of the release run ``route-7``
   * - The first floorplan drawing put row C beside the channel 1 region.
     - minor
     - Row C is in the bottom third beside the keep-out.
     - floorplan and scan check in CI and on the final database of the
       release run ``route-7``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - A codeword cut off inside the detector pipeline left no marker, so it
       was found only from a sequence gap at the next start, which never
       comes if the channel stays stopped.
     - serious
     - The start count crosses into the core in Gray code. The stop closure
       requests every counted number that never arrived, while the channel
       is stopped.
     - ``test=slots``: stop without restart, request seen while stopped
   * - A codeword that starts with all four slots occupied had no defined
       outcome, and one request register could not hold several.
     - serious
     - Such a codeword is drained and requested. A channel's pending
       requests are one run (first number and count), and while it is not
       empty, new codewords join it.
     - ``test=backpressure``, ``test=slots``
   * - Requests named a codeword only modulo 8 behind a 256-entry queue.
     - serious
     - Requests carry the 16-bit sequence number. Tags and reports keep its
       low three bits.
     - ``test=backpressure`` (more than eight requests queued)
   * - A report dropped as unmatched left its codeword waiting forever, and
       a later codeword with the same low bits then matched two slots.
     - serious
     - A waiting codeword is given up and requested when a new codeword with
       the same low three bits starts.
     - ``test=slots``, ``test=turns``
   * - Metric differences saturated to 4 bits without scaling, so a bit that
       nearly failed read as fully reliable.
     - serious
     - Branch metrics are defined as squared distance over 8, and the
       difference is shifted right by two before saturation, so the
       noise-free closest error event reads 18 and a bit 5 codes off reads 3.
     - ``test=grading``: a bit placed 5 codes off reads 3, checked through
       grades worked out by hand, independently of the model
