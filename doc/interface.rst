Regent-SOVA interface
=====================

This page gives what you see at the ports of ``regent_sova``: the signals, the
word formats, the latencies and the outcome of every case in which two
requests meet. The testbench and the reference model are written from it.

Ports
-----

Every port is a plain wire, active high unless its name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - port
     - width
     - direction
     - clock
     - function
   * - ``ch0_clk``, ``ch1_clk``
     - 1
     - in
     -
     - channel clocks from the read channel's timing recovery, 12.048 ns at
       the fastest, slower as the tape slows
   * - ``chc_sample``
     - 6
     - in
     - ``chc_clk``
     - equalized sample, two's complement (-32 to 31), one every cycle
   * - ``chc_cw_start``
     - 1
     - in
     - ``chc_clk``
     - high with the first sample of a codeword
   * - ``chc_lock``
     - 1
     - in
     - ``chc_clk``
     - timing recovery is locked; low holds the channel datapath in reset
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 13.333 ns
   * - ``rst_n``
     - 1
     - in
     - async
     - chip reset, asserted asynchronously, released synchronously in each domain
   * - ``hd_data``
     - 32
     - out
     - ``core_clk``
     - hard-decision word
   * - ``hd_tag``
     - 10
     - out
     - ``core_clk``
     - ``{channel, sequence[2:0], word[5:0]}``
   * - ``hd_valid`` / ``hd_ready``
     - 1 / 1
     - out / in
     - ``core_clk``
     - handshake of the hard-decision stream
   * - ``rpt_data``
     - 32
     - in
     - ``core_clk``
     - report beat
   * - ``rpt_type``
     - 2
     - in
     - ``core_clk``
     - beat type: 0 configuration, 1 header, 2 correction, 3 last
   * - ``rpt_valid`` / ``rpt_ready``
     - 1 / 1
     - in / out
     - ``core_clk``
     - handshake of the report stream
   * - ``rw_data``
     - 32
     - out
     - ``core_clk``
     - rewrite request
   * - ``rw_valid`` / ``rw_ready``
     - 1 / 1
     - out / in
     - ``core_clk``
     - handshake of the rewrite stream
   * - ``scan_clk``
     - 1
     - in
     -
     - scan shift clock, 40 ns, used only while ``test_mode`` is high
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - selects the scan path of every scan flip-flop
   * - ``test_mode``
     - 1
     - in
     - static
     - replaces the functional clocks by ``scan_clk`` and holds resets inactive
   * - ``scan_in``, ``scan_out``
     - 8 / 8
     - in / out
     - ``scan_clk``
     - chain inputs and outputs, chains 0 and 1 in channel 0, 2 and 3 in
       channel 1, 4 to 7 in the core

Here ``c`` is 0 or 1. A transfer on a valid/ready port takes place at a rising
edge of ``core_clk`` at which both valid and ready are high. Once valid is
high, the data holds and valid stays high until the transfer. Every output is
driven straight from a flip-flop, and no path runs from an input port to an
output port. While ``rst_n`` is low, ``hd_valid``, ``rw_valid`` and
``rpt_ready`` are low, and ``scan_out`` carries no meaning outside ``test_mode``.

Channel input
-------------

Samples carry no valid. While ``chc_lock`` is high, the channel takes one
sample at every rising edge of ``chc_clk``. ``chc_lock`` and ``chc_cw_start``
are launched on ``chc_clk`` like the samples. A codeword is 1,920 samples, and
``chc_cw_start`` is high with its first one. Codeword starts should be at
least 1,920 cycles apart. A start that comes earlier cuts the codeword in
progress short, which is then requested as interrupted. Starts closer than 40
cycles are outside the specification.

Every start seen with ``chc_lock`` high counts, from 0 after ``rst_n``, and
the count before the start is the codeword's sequence number (16 bits,
wrapping). Starts are counted whether or not the datapath can take them, so
a codeword that starts during a soft reset still gets its number, and a
request.

Detector
--------

The detector is described in the specification, section Detector. The
figures you need at the ports are these.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - bits and reliabilities per codeword
     - 1,920 of each, bit 0 from the sample flagged by ``chc_cw_start``
   * - hard-decision word ``w`` (0 to 59)
     - bit ``j`` of the word is bit ``32w + j`` of the codeword
   * - reliability word ``r`` (0 to 239)
     - bits ``4j+3:4j`` hold the reliability of bit ``8r + j``
   * - reliability range
     - 0 (least reliable) to 15

Channel latencies
~~~~~~~~~~~~~~~~~

Let ``E`` be the rising edge of ``chc_clk`` that captures the first sample
of a codeword. Each FIFO write happens at a rising edge at which ``chc_lock``
is still sampled high.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - datapath reset released after ``chc_lock`` rises
     - 2 edges after the first edge that samples ``chc_lock`` high
   * - first sample taken by the detector
     - the one captured at that first edge
   * - codeword header written to the FIFO
     - ``E + 38`` (``E + 39`` to ``E + 40`` if it meets words of the
       previous codeword)
   * - reliability word ``r`` written
     - ``E + 8r + 45``
   * - hard-decision word ``w`` written
     - ``E + 32w + 70``
   * - last word of the codeword (hard-decision word 59)
     - ``E + 1958``

A codeword is complete when its last word is written. It is complete if and
only if ``chc_lock`` is high at every edge from ``E`` to ``E + 1958``, and no
other codeword start, soft reset or ``rst_n`` cut in. The detector needs the
38 samples that follow the codeword, so keep lock high after the last
codeword of a burst.

Words reach the core domain through an 8-entry FIFO, whose read side takes
one entry every core cycle. The FIFO cannot overflow, because the core drains
it whether or not it keeps the words.

Hard-decision output
--------------------

Each complete codeword goes out once as 60 words, word 0 first, with
``hd_tag = {channel, sequence[2:0], word}``. The 60 words of a codeword are
sent back to back, with no word of another codeword between them. A channel's
codewords go out in the order of their sequence numbers. The two channels
take turns codeword by codeword, starting with channel 0 after ``rst_n``, and
a channel with no complete codeword is skipped, so a channel that never locks
never holds the other back. ``hd_valid`` can fall between words of a codeword
while the next word is read. After its last word is transferred, the
codeword waits for its report.

Report stream
-------------

A report is a header beat, any number of correction beats and a last beat.
Configuration beats can stand anywhere in the stream, inside a report too.

.. list-table::
   :header-rows: 1

   * - ``rpt_type``
     - beat
     - fields of ``rpt_data`` (bits not named are ignored)
   * - 0
     - configuration
     - ``[31:28]`` opcode, see the next table
   * - 1
     - header
     - ``[3]`` channel, ``[2:0]`` sequence number bits 2 to 0
   * - 2
     - correction
     - ``[7:0]`` index of a corrected byte (0 to 239)
   * - 3
     - last
     - ``[0]`` decoder failure

.. list-table::
   :header-rows: 1

   * - opcode
     - register
     - fields
     - value after ``rst_n``
   * - 1
     - branch levels
     - ``[27]`` channel, ``[26]`` commit, ``[25:24]`` group ``g``, ``[6i+5:6i]``
       level ``4g + i`` for ``i`` = 0 to 3
     - the EPR4 levels of the specification, section Detector
   * - 2
     - thresholds and count weights
     - ``[15:12]`` ``wl1``, ``[11:8]`` ``wl0``, ``[7:4]`` ``thr1``, ``[3:0]`` ``thr0``
     - ``wl1`` 0, ``wl0`` 1, ``thr1`` 8, ``thr0`` 4
   * - 3
     - correction weights
     - ``[23:16]`` ``wc2``, ``[15:8]`` ``wc1``, ``[7:0]`` ``wc0``
     - ``wc2`` 16, ``wc1`` 4, ``wc0`` 1
   * - 4
     - grade limit
     - ``[15:0]`` ``limit``
     - 400
   * - 5
     - soft reset
     - ``[1]`` channel 1, ``[0]`` channel 0
     -
   * - others
     - none
     - the beat is accepted and ignored
     -

Grading
~~~~~~~

A header names a channel and the low three bits of a sequence number. It
matches the codeword of that channel that waits for its report with those
bits. At most one codeword can match, because a codeword that would alias a
waiting one is handled first (see Slots, steps 4 and 5). The header takes
the thresholds, weights and limit in force when it is accepted, and they
serve the whole report, so a configuration beat acts on every report whose header follows it.

For the matched codeword, let ``h[b]`` be the number of its bits whose
reliability is ``b``. Then

* ``n0`` is the sum of ``h[b]`` for ``b < thr0``, and ``n1`` the sum for ``b < thr1``;
* every correction beat with an index up to 239 classes its byte by the
  smallest reliability ``m`` of the byte's eight bits: class 0 if
  ``m < thr0``, else class 1 if ``m < thr1``, else class 2. A byte named
  twice counts twice;
* ``grade = wl0 * n0 + wl1 * n1 + wc0 * k0 + wc1 * k1 + wc2 * k2``, with
  ``k0``, ``k1`` and ``k2`` the numbers of corrections in each class.

At the last beat, a request is queued if ``grade > limit`` (reason 0) or if
the decoder failure bit is set (reason 1, whatever the grade), and the
codeword's slot is freed either way.

Malformed reports are dropped without effect: a header that matches no
waiting codeword discards the report up to its last beat, a correction with
an index above 239 is ignored, and a correction or last beat outside a report
is ignored. A header that comes before the last beat of the report before it
abandons that report, and its codeword goes on waiting.

``rpt_ready`` is low during ``rst_n``, for one cycle after an unmatched
header and for 17 after a matched one (while the grader sums the
histogram), for two cycles when the grader loads its request register, and
longer while the rewrite queue is full. A header accepted ``g`` cycles
after the last beat of a matched report, with ``g`` from 1 to 5, is also
held until the grader has finished that report, which adds ``6 - g``
cycles. Beats are taken in order and none is dropped.

Rewrite requests
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - sequence number of the codeword
   * - ``[16]``
     - channel
   * - ``[18:17]``
     - reason: 0 grade over the limit, 1 decoder failure, 2 not graded
   * - ``[31:19]``
     - grade, held at 8,191 when larger; 0 for reason 2

Reason 2 covers a codeword that was interrupted by a stop or a soft reset,
started while it could not be buffered, or was still waiting for its report
when it had to give its slot up. Every sequence number that a channel counts
is either graded or requested as not graded, exactly once.

With the queue empty, ``rw_ready`` high and no other request pending,
``rw_valid`` rises at most 12 core cycles after the edge that accepts the
last beat (7 cycles in the present design). The queue holds 256 requests in an SRAM, with one more in the
output register. Three writers feed it, each through a register of its own:
buffer manager 0 first, then buffer manager 1, then the grader. While the
grader's register is full, ``rpt_ready`` is low, so a full queue stops the
report stream and no request is lost.

Slots
-----

Each channel has four codeword slots. A slot is free, filling, complete
(its hard decisions still to be sent), or waiting for its report. When a
header for sequence number ``S`` reaches the core, the buffer manager does
the following, in this order.

1. If a codeword is filling, it is closed as interrupted and requested.
2. Every number from the next expected one up to ``S - 1`` was counted but
   never arrived, and is requested. A header whose number was already
   requested is dropped with its words, without a second request.
3. If requests of this channel are waiting to enter the rewrite queue,
   from earlier headers or from steps 1 and 2, the codeword is discarded and
   requested too, so the channel's pending requests stay one run of
   consecutive numbers. A header that closes a filling codeword therefore
   always costs two codewords.
4. Otherwise, a waiting codeword with the same low three bits is given up
   and requested, and ``S`` takes its slot. The request waits in the buffer
   manager's given-up register and moves on to its writer register of the
   rewrite queue as soon as that is free. ``S`` is discarded and requested
   instead only while both registers hold a request.
5. Otherwise, if a complete codeword whose words are not yet all sent has
   the same low three bits, ``S`` is discarded and requested, because both
   would later wait for a report under one tag.
6. Otherwise, ``S`` takes a free slot, or, with none free, is discarded
   and requested.

A slot freed by the grader in the same cycle as a header is offered to the
next header, not to that one. A buffer manager sends its given-up register
to the queue ahead of its pending run.

A discarded codeword is drained from the FIFO and never sent or graded.
The pending run of a channel is held as a first number and a count, so a
stalled formatter loses no request.

Stops and soft resets
---------------------

A stop is ``chc_lock`` falling, after which the channel clock may stop. A
soft reset (configuration opcode 5) resets the channel datapath in the same
way with lock high. The core holds the soft reset until the channel returns
it through a synchronizer, then releases it. A soft reset beat that comes
while the last one is still returned waits until it has fallen. The
datapath reset clears a status bit, which the core samples through a
synchronizer.

The channel takes a soft reset only while lock is high and has been for 7
channel cycles, and its synchronizer clears at every edge that samples lock
low. A stop ends a soft reset that the channel has not returned, and a beat
that waits. Each edge that samples lock low after one that sampled it high
toggles a stop flag, and the core drops the soft reset and the waiting beat
at most 4 core cycles after that edge, before the channel's synchronizer can
open again. Where the clock halts before an edge samples lock low, the core
drops them when it sees the channel's status fall, or its lock low for four
core cycles. A soft reset beat taken before lock falls therefore never
reaches the datapath after lock rises again, whatever the length of the stop
and whether or not the clock stops; the stop resets the datapath and
requests the codeword in progress. A beat accepted while lock is low is
dropped, unless the core had already seen the stop (lock low for more than
four core cycles) and sees lock high again, through its two-stage lock
synchronizer, within four core cycles of the beat; it then acts like a beat
taken just after lock rises. A beat taken just after lock rises is kept and
acts once lock has been high for 7 channel cycles, so it cuts a codeword
that started on the first locked samples. After a stop of four core cycles
or less, a beat taken before the core has seen that stop, up to 4 core
cycles after the edge that first sampled lock low, is dropped with it.

The buffer manager latches every stop that the status shows, however
short. Once the FIFO has read empty for three core cycles, it closes the
filling codeword, if any, as interrupted, and requests every number that the
channel counted and that never arrived, up to the count as it stood when
lock fell. Requests of one stop are queued in order of sequence number and
come while the channel clock is still stopped. A codeword that is complete
when lock falls is sent and graded as usual.

A stop's requests enter the rewrite queue within 100 core cycles of lock
falling when the queue has room. At 12.048 ns, with lock high for the 7
cycles before, a soft reset holds the datapath from about 3 to about 10
channel cycles after the beat is accepted, depending on the phase of the
two clocks. A codeword that starts more than 40 channel cycles after the
beat is graded as usual.

After lock rises, the detector starts from its reset state on the first
sample, and the channel grades again from the first codeword that starts
after lock, including one that starts with the first locked sample, at
every channel period from 12.048 ns up.

Branch levels from opcode 1 are kept in a staging copy for each channel,
which the beat's channel bit selects. A beat with the commit bit set writes
its group and then sends the staging copy to the channel. The channel
applies it at the first codeword start that it sees after the copy arrives,
from that start's own sample on. The copy arrives at most 8 channel cycles
after the commit beat is accepted, unless the previous commit has not been
applied yet. The staging copy is then taken, and sent, when that one is
applied, so level beats that arrive in between are included. Levels are
kept through stops and soft resets, and only ``rst_n`` restores the
defaults.

Reset of each domain
--------------------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_n``
     - everything: slots, queue, configuration, levels, sequence counts
     -
   * - ``chc_lock`` low
     - the channel datapath (detector, packer, status)
     - the sequence count, levels, FIFO pointers, the core
   * - soft reset of channel ``c``
     - as ``chc_lock`` low
     - as ``chc_lock`` low

No port accepts a transfer while the logic behind it is in reset. The
report, hard-decision and rewrite ports belong to the core and are held idle
by ``rst_n`` alone. A channel reset keeps them running. Samples taken while
the datapath is in reset are not graded, except that the datapath reset is
released in time for the first sample that is captured with lock high.

Every reset is asserted without a clock edge. While ``rst_n`` is low the
core outputs are low even with ``core_clk`` stopped, and a channel whose
clock stops as its lock falls has its interrupted codeword requested while
it is still stopped. Each domain leaves reset at the second rising edge of
its own clock after ``rst_n`` rises, and its ports act from the third.

.. list-table::
   :header-rows: 1

   * - domain
     - first rising edge after ``rst_n`` rises at which the port acts
   * - core
     - edge 3 of ``core_clk``: ``rpt_ready`` rises there unless a rule of
       Report stream holds it low, so a beat already waiting is taken at
       edge 4
   * - channel ``c``
     - edge 3 of ``chc_clk``: a start seen there with lock high is counted
       as sequence number 0, and one seen at edge 1 or 2 is not counted

Decoder latency
---------------

With codewords back to back, a report must end within 5,000 core cycles of
the last hard-decision word of its codeword. The next four codewords then
always find a free slot. A report that comes later may find that its
codeword has given its slot up (step 4 above). Its codeword is then
requested as not graded, and the report is dropped as unmatched. A report
later than seven codewords can match a newer codeword with the same low
three bits, which is outside the specification.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - who meets there
     - outcome
   * - rewrite queue write port
     - buffer manager 0, buffer manager 1, grader
     - fixed priority in that order, one write per cycle
   * - a buffer manager's pending run
     - interrupted, missing, discarded codewords
     - appended in sequence order, see Slots
   * - SRAM ports
     - buffer manager writes port 0, decision output or grader reads port 1
     - never the same slot, because a slot is read only after it is
       complete and written only after it is freed
   * - rewrite queue SRAM
     - write port 0, read port 1
     - a word is read only after it is written; an empty queue passes a
       request straight to the output register
   * - decision output
     - channels 0 and 1
     - turns by codeword, see Hard-decision output
   * - configuration beats and reports
     - a beat between or inside reports
     - acts on reports whose header follows it
   * - level commit and codeword start
     - core and channel
     - as Stops and soft resets gives; a start within 8 cycles of the
       commit may take either the old or the new levels
   * - two headers in a row
     - grader
     - the first report is abandoned, its codeword keeps waiting
   * - header giving up a codeword whose report is in progress
     - buffer manager, grader
     - the codeword is given up and its report dropped if the buffer
       manager places the header no later than 5 cycles after the edge that
       takes the report's last beat, and graded if later; exactly one
       outcome
