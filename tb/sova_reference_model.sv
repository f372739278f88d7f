// Regent-SOVA reference model

`timescale 1ns/1ps

package sova_reference_model;

  localparam int CODEWORD_BITS = 1920;
  localparam int HARD_WORDS = 60;
  localparam int RELIABILITY_WORDS = 240;
  localparam int HEADER_FIRST_EDGE = 38;
  localparam int HEADER_LAST_EDGE = 40;
  localparam int LAST_WORD_EDGE = 1958;
  localparam int FIRST_STEP_EDGE = 2;

  // Soft reset release is searched over this many channel edges after the
  // edge that follows the beat, because the ports do not show it.
  localparam int SOFT_RELEASE_FIRST = 2;
  localparam int SOFT_RELEASE_LAST = 40;

  // Margins in core cycles around events that the ports do not show.
  localparam int HEADER_MARGIN = 16;
  localparam int FREE_MARGIN = 30;
  localparam int CLOSE_MARGIN = 200;
  localparam int TURN_MARGIN = 40;
  localparam int CROSSING_MARGIN = 8;
  localparam int PENDING_MARGIN = 40;

  typedef enum int {FATE_OPEN, FATE_COMPLETE, FATE_INCOMPLETE, FATE_EITHER} fate_t;
  typedef enum int {SLOT_UNDECIDED, SLOT_TAKEN, SLOT_DISCARDED, SLOT_EITHER, SLOT_NONE} slot_t;
  typedef enum int {HEADER_UNKNOWN, HEADER_YES, HEADER_NO, HEADER_MAYBE} header_t;

  typedef class sova_codeword;
  typedef class sova_model;

  // EPR4 levels after rst_n
  function automatic bit [95:0] default_levels();
    bit [95:0] levels;
    for (int branch = 0; branch < 16; branch++) begin
      int sum;
      sum = ((branch & 8) != 0 ? 1 : -1) + ((branch & 4) != 0 ? 1 : -1)
          - ((branch & 2) != 0 ? 1 : -1) - ((branch & 1) != 0 ? 1 : -1);
      levels[6*branch +: 6] = 6'(6 * sum);
    end
    return levels;
  endfunction

  // Branch metrics of every sample for one set of levels
  class sova_levels;
    bit [95:0] packed_levels;
    bit [111:0] metrics [64];

    function new(bit [95:0] levels);
      packed_levels = levels;
      for (int sample = -32; sample < 32; sample++) begin
        bit [111:0] row;
        row = '0;
        for (int branch = 0; branch < 16; branch++) begin
          logic signed [5:0] level;
          int difference;
          int metric;
          level = levels[6*branch +: 6];
          difference = sample - int'(level);
          metric = (difference * difference) >>> 3;
          row[7*branch +: 7] = 7'(metric > 127 ? 127 : metric);
        end
        metrics[sample & 63] = row;
      end
    endfunction
  endclass

  // Words of one complete codeword
  class sova_codeword_data;
    bit [31:0] hard [HARD_WORDS];
    bit [31:0] reliability [RELIABILITY_WORDS];
    int histogram [16];

    function new();
      for (int word = 0; word < HARD_WORDS; word++) hard[word] = '0;
      for (int word = 0; word < RELIABILITY_WORDS; word++) reliability[word] = '0;
      for (int bin = 0; bin < 16; bin++) histogram[bin] = 0;
    endfunction

    function bit same(sova_codeword_data other);
      for (int word = 0; word < HARD_WORDS; word++)
        if (hard[word] != other.hard[word]) return 0;
      for (int word = 0; word < RELIABILITY_WORDS; word++)
        if (reliability[word] != other.reliability[word]) return 0;
      return 1;
    endfunction

    function int byte_minimum(int index);
      int minimum;
      minimum = 15;
      for (int position = 0; position < 8; position++)
        if (int'(reliability[index][4*position +: 4]) < minimum) minimum = reliability[index][4*position +: 4];
      return minimum;
    endfunction

    function int count_below(int threshold);
      int total;
      total = 0;
      for (int bin = 0; bin < threshold; bin++) total += histogram[bin];
      return total;
    endfunction
  endclass

  // A codeword being collected by one detector
  class sova_capture;
    sova_codeword record;
    int feeds;
    int outputs;
    bit dead;
    int checksum;
    sova_codeword_data data;

    function new(sova_codeword record);
      this.record = record;
      feeds = 0;
      outputs = 0;
      dead = 0;
      checksum = 0;
      data = new();
    endfunction

    function void take(int index, bit decision, bit [3:0] reliability);
      data.hard[index / 32][index % 32] = decision;
      data.reliability[index / 8][4*(index % 8) +: 4] = reliability;
      data.histogram[reliability]++;
      checksum = checksum * 33 + index * 32 + int'(decision) * 16 + int'(reliability);
      outputs++;
    endfunction
  endclass

  // Channel-side knowledge of one counted codeword and its outcome in the core
  class sova_codeword;
    int channel;
    int number;
    int start_edge;
    realtime start_time;

    // channel side
    int open_count;
    bit lost;
    bit skipped;
    bit resolved;
    fate_t fate;
    sova_codeword_data candidates [$];
    int header_yes;
    int header_no;
    int header_maybe;
    header_t header;
    realtime header_early;
    realtime header_late;
    realtime death_time;
    int death_edge;
    realtime end_time;

    // core side
    bit header_done;
    slot_t slot;
    int give_up;
    int words_sent;
    realtime offer_time;
    realtime sent_time;
    bit withheld;
    bit reported;
    bit graded;
    realtime graded_time;
    realtime freed_time;
    bit request_expected;
    bit request_optional;
    int expected_reasons [$];
    int expected_grades [$];
    int requests;
    int request_reason;
    int request_grade;
    realtime request_time;

    function new(int channel, int number, int start_edge, realtime start_time);
      this.channel = channel;
      this.number = number;
      this.start_edge = start_edge;
      this.start_time = start_time;
      open_count = 0;
      lost = 0;
      skipped = 0;
      resolved = 0;
      fate = FATE_OPEN;
      header_yes = 0;
      header_no = 0;
      header_maybe = 0;
      header = HEADER_UNKNOWN;
      header_early = 0;
      header_late = 0;
      death_time = 0;
      death_edge = -1;
      end_time = 0;
      header_done = 0;
      slot = SLOT_UNDECIDED;
      give_up = 0;
      words_sent = 0;
      offer_time = 0;
      sent_time = 0;
      withheld = 0;
      reported = 0;
      graded = 0;
      graded_time = 0;
      freed_time = 0;
      request_expected = 0;
      request_optional = 0;
      requests = 0;
      request_reason = -1;
      request_grade = -1;
      request_time = 0;
    endfunction

    function string name();
      return $sformatf("channel %0d codeword %0d", channel, number);
    endfunction

    function void add_candidate(sova_codeword_data data);
      foreach (candidates[index])
        if (candidates[index].same(data)) return;
      candidates.push_back(data);
    endfunction

    function bit sent();
      return words_sent == HARD_WORDS;
    endfunction

    // Whether the header reached the FIFO, over every detector outcome
    function void update_header();
      if (header_yes > 0 && header_no == 0 && header_maybe == 0 && !skipped) header = HEADER_YES;
      else if (header_yes == 0 && header_maybe == 0) header = HEADER_NO;
      else header = HEADER_MAYBE;
    endfunction
  endclass

  // One soft-output Viterbi detector, as the specification's Detector section gives it
  class sova_detector;
    int window;
    int reset_feeds;
    bit [9:0] metric [8];
    bit decision [8];
    bit [3:0] difference [8];
    bit [31:0] path [8];
    bit [127:0] reliability [8];
    sova_capture ring_capture [32];
    int ring_bit [32];
    int feeds;
    sova_capture feeding;
    sova_capture open [$];

    function new(int window, bit [111:0] zero_sample_metrics, int reset_feeds);
      this.window = window;
      this.reset_feeds = reset_feeds;
      feeds = 0;
      feeding = null;
      for (int state = 0; state < 8; state++) begin
        metric[state] = '0;
        decision[state] = 0;
        difference[state] = '0;
        path[state] = '0;
        reliability[state] = {32{4'hf}};
      end
      for (int slot = 0; slot < 32; slot++) begin
        ring_capture[slot] = null;
        ring_bit[slot] = 0;
      end

      // take the reset-state steps ahead of the first sample
      advance('0);
      advance(zero_sample_metrics);
    endfunction

    function void advance(bit [111:0] branch);
      bit [31:0] next_path [8];
      bit [127:0] next_reliability [8];
      bit [9:0] next_metric [8];
      bit next_decision [8];
      bit [3:0] next_difference [8];

      // step the path memory with the registered decisions
      for (int state = 0; state < 8; state++) begin
        int first;
        int chosen;
        int other;
        bit [31:0] differ;
        bit [127:0] shifted;
        first = 2 * (state % 4);
        chosen = decision[state] ? first + 1 : first;
        other = decision[state] ? first : first + 1;
        differ = path[chosen] ^ path[other];
        shifted = {reliability[chosen][123:0], 4'hf};
        next_path[state] = {path[chosen][30:0], 1'(state >> 2)};
        for (int position = 1; position < window; position++)
          if (differ[position - 1] && shifted[4*position +: 4] > difference[state])
            shifted[4*position +: 4] = difference[state];
        next_reliability[state] = shifted;
      end

      // add, compare and select
      for (int state = 0; state < 8; state++) begin
        int first;
        bit [9:0] sum0;
        bit [9:0] sum1;
        logic signed [9:0] compare;
        int magnitude;
        first = 2 * (state % 4);
        sum0 = metric[first] + 10'(branch[7*(2*state) +: 7]);
        sum1 = metric[first + 1] + 10'(branch[7*(2*state + 1) +: 7]);
        compare = sum0 - sum1;
        magnitude = int'(compare) < 0 ? -int'(compare) : int'(compare);
        next_decision[state] = int'(compare) > 0;
        next_metric[state] = next_decision[state] ? sum1 : sum0;
        next_difference[state] = 4'((magnitude >> 2) > 15 ? 15 : magnitude >> 2);
      end

      for (int state = 0; state < 8; state++) begin
        path[state] = next_path[state];
        reliability[state] = next_reliability[state];
        metric[state] = next_metric[state];
        decision[state] = next_decision[state];
        difference[state] = next_difference[state];
      end
    endfunction

    // One sample from the input stage, with the codeword it starts if any
    function void feed(bit [111:0] branch, sova_codeword start_record, int at_edge);
      int slot;
      sova_capture out_capture;
      int out_bit;
      slot = feeds % 32;
      out_capture = ring_capture[slot];
      out_bit = ring_bit[slot];
      advance(branch);

      // collect the bit that leaves position 31
      if (out_capture != null && !out_capture.dead)
        out_capture.take(out_bit, path[0][31], reliability[0][127:124]);

      // a start drops a codeword that has not had all its samples
      if (start_record != null) begin
        if (feeding != null) kill(feeding, at_edge);
        feeding = new(start_record);
        open.push_back(feeding);
        start_record.open_count++;
      end
      if (feeding != null) begin
        ring_capture[slot] = feeding;
        ring_bit[slot] = feeding.feeds;
        feeding.feeds++;
        if (feeding.feeds == CODEWORD_BITS) feeding = null;
      end else begin
        ring_capture[slot] = null;
      end
      feeds++;
    endfunction

    function void kill(sova_capture capture, int at_edge);
      if (capture.dead) return;
      capture.dead = 1;
      capture.record.open_count--;
      capture.record.lost = 1;
      if (at_edge <= capture.record.start_edge + HEADER_FIRST_EDGE) capture.record.header_no++;
      else if (at_edge <= capture.record.start_edge + HEADER_LAST_EDGE) capture.record.header_maybe++;
    endfunction

    function void kill_all(int at_edge);
      foreach (open[index]) kill(open[index], at_edge);
      open.delete();
      feeding = null;
    endfunction

    // Complete the codewords whose last word is written at this edge
    function void finish(int at_edge, realtime now);
      sova_capture kept [$];
      foreach (open[index]) begin
        sova_capture capture;
        capture = open[index];
        if (capture.dead) continue;
        if (at_edge == capture.record.start_edge + HEADER_LAST_EDGE) capture.record.header_yes++;
        if (capture.outputs == CODEWORD_BITS && at_edge >= capture.record.start_edge + LAST_WORD_EDGE) begin
          capture.record.add_candidate(capture.data);
          capture.record.end_time = now;
          capture.record.open_count--;
        end else begin
          kept.push_back(capture);
        end
      end
      open = kept;
    endfunction

    function bit same_state(sova_detector other);
      for (int state = 0; state < 8; state++) begin
        if (10'(metric[state] - metric[0]) != 10'(other.metric[state] - other.metric[0])) return 0;
        if (decision[state] != other.decision[state]) return 0;
        if (difference[state] != other.difference[state]) return 0;
        if (path[state] != other.path[state]) return 0;
        if (reliability[state] != other.reliability[state]) return 0;
      end
      for (int back = 0; back < 32; back++) begin
        sova_capture mine;
        sova_capture theirs;
        int my_slot;
        int their_slot;
        my_slot = (feeds + 31 - back) % 32;
        their_slot = (other.feeds + 31 - back) % 32;
        mine = ring_capture[my_slot];
        theirs = other.ring_capture[their_slot];
        if ((mine == null || mine.dead) != (theirs == null || theirs.dead)) return 0;
        if (mine != null && !mine.dead) begin
          if (mine.record != theirs.record) return 0;
          if (ring_bit[my_slot] != other.ring_bit[their_slot]) return 0;
        end
      end
      if ((feeding == null) != (other.feeding == null)) return 0;
      if (feeding != null && (feeding.record != other.feeding.record || feeding.feeds != other.feeding.feeds)) return 0;
      if (open.size() != other.open.size()) return 0;
      foreach (open[index]) begin
        if (open[index].dead || other.open[index].dead) return 0;
        if (open[index].record != other.open[index].record) return 0;
        if (open[index].outputs != other.open[index].outputs) return 0;
        if (open[index].checksum != other.open[index].checksum) return 0;
      end
      return 1;
    endfunction

    // Drop this detector in favour of an identical one
    function void retire();
      foreach (open[index])
        if (!open[index].dead) open[index].record.open_count--;
      open.delete();
      feeding = null;
    endfunction
  endclass

  // A pending level commit
  class sova_commit;
    bit [95:0] levels;
    realtime accepted;
    realtime deadline;
    bit sent;
  endclass

  // One channel: its inputs edge by edge, reset synchronizers, start count and detectors
  class sova_channel_model;
    sova_model top;
    int index;
    int window;
    real period;

    int edges;
    byte log_sample [$];
    int log_record [$];
    int log_levels [$];
    bit log_base [$];
    realtime log_time [$];

    bit base_first;
    bit base_second;
    bit datapath_first;
    bit datapath_second;
    int stage_sample [2];
    int stage_record [2];

    int count;
    sova_codeword records [$];
    int unresolved [$];
    sova_detector detectors [$];
    int dormant [$];
    bit soft_requested;
    realtime soft_pending;

    sova_levels level_sets [$];
    int current_levels;
    sova_commit commits [$];

    // datapath resets as the core sees them through the status bit
    realtime fall_time [$];
    int fall_count [$];
    bit fall_soft [$];
    bit datapath_was_active;

    // bookkeeping for the core
    int next_unsent;
    int headers_done;
    int last_handled;
    int delivered_words;

    function new(sova_model top, int index, int window, real period);
      this.top = top;
      this.index = index;
      this.window = window;
      this.period = period;
      edges = 0;
      begin
        sova_levels defaults;
        bit [95:0] levels;
        levels = default_levels();
        defaults = new(levels);
        level_sets.push_back(defaults);
      end
      delivered_words = 0;
      reset_all();
    endfunction

    function void reset_all();
      base_first = 0;
      base_second = 0;
      datapath_first = 0;
      datapath_second = 0;
      for (int stage = 0; stage < 2; stage++) begin
        stage_sample[stage] = 0;
        stage_record[stage] = -1;
      end
      count = 0;
      foreach (detectors[index]) detectors[index].retire();
      detectors.delete();
      records.delete();
      unresolved.delete();
      dormant.delete();
      soft_requested = 0;
      soft_pending = 0;
      current_levels = 0;
      commits.delete();
      fall_time.delete();
      fall_count.delete();
      fall_soft.delete();
      datapath_was_active = 0;
      next_unsent = 0;
      headers_done = 0;
      last_handled = -1;
      for (int here = 0; here < log_record.size(); here++) log_record[here] = -1;
    endfunction

    function sova_codeword record(int number);
      if (number < 0 || number >= records.size()) return null;
      return records[number];
    endfunction

    function realtime time_of(int here, realtime otherwise);
      return here < log_time.size() ? log_time[here] : otherwise;
    endfunction

    function bit [111:0] metrics_of(int sample, int levels);
      return level_sets[levels].metrics[sample & 63];
    endfunction

    function void kill_detectors(int here);
      foreach (detectors[index]) detectors[index].kill_all(here);
      detectors.delete();
    endfunction

    // Record a status fall as the core will see it
    function void note_fall(realtime now, bit by_soft_reset);
      fall_time.push_back(now);
      fall_count.push_back(count);
      fall_soft.push_back(by_soft_reset);
    endfunction

    // One rising edge of the channel clock with what it captures
    function void clock_edge(realtime now, int sample, bit start, bit lock, bit reset_n);
      int here;
      bit base_active;
      bit sync_active;
      int record_id;
      int fed_record;
      here = edges;
      edges++;
      base_active = base_second && reset_n;
      sync_active = datapath_second && reset_n && lock;
      record_id = base_active && lock && start ? count : -1;

      // count starts seen with lock high
      if (record_id >= 0) begin
        sova_codeword fresh;
        fresh = new(index, count, here, now);
        records.push_back(fresh);
        unresolved.push_back(count);
        count++;
        apply_commit(here, now);
      end
      log_sample.push_back(byte'(sample));
      log_record.push_back(record_id);
      log_levels.push_back(current_levels);
      log_time.push_back(now);

      // a soft reset reaches the datapath at the first edge after its beat
      if (soft_requested && now > soft_pending && reset_n && lock) begin
        soft_requested = 0;
        kill_detectors(here);
        dormant.delete();
        for (int offset = SOFT_RELEASE_FIRST; offset <= SOFT_RELEASE_LAST; offset++) dormant.push_back(here + offset);

        // A soft reset just after relock keeps the status low past the starts counted since the stop,
        // so the core closes them with it, even if the datapath never left reset.
        if (datapath_was_active || (fall_count.size() > 0 && fall_count[fall_count.size() - 1] < count)) note_fall(now, 1);
        datapath_was_active = 0;
      end

      // datapath reset from rst_n or lock, then release
      if (!reset_n || !lock) begin
        if (datapath_was_active) note_fall(now, 0);
        kill_detectors(here);
        dormant.delete();
        datapath_was_active = 0;
        mark_unfed(here);
      end else if (dormant.size() > 0) begin
        while (dormant.size() > 0 && dormant[0] == here) begin
          sova_detector woken;
          bit [111:0] zero_metrics;
          void'(dormant.pop_front());
          zero_metrics = metrics_of(0, current_levels);
          woken = new(window, zero_metrics, 0);
          detectors.push_back(woken);
        end
      end else if (sync_active && detectors.size() == 0) begin
        sova_detector fresh;
        bit [111:0] zero_metrics;
        // Fetch the metrics ahead of new, because Verilator 5.046 drops a function call made inside its arguments.
        zero_metrics = metrics_of(0, current_levels);
        fresh = new(window, zero_metrics, 0);
        detectors.push_back(fresh);
        // After rst_n the input stage may hold reset values or the samples it took meanwhile, so both are followed.
        if (!base_was_active(here)) begin
          sova_detector other;
          other = new(window, zero_metrics, 2);
          detectors.push_back(other);
        end
      end

      // feed every detector from the input stage
      fed_record = here >= 2 ? log_record[here - 2] : -1;
      if (fed_record >= records.size()) fed_record = -1;
      if (detectors.size() > 0) begin
        int taken;
        foreach (detectors[index]) begin
          sova_detector detector;
          int sample_in;
          int record_in;
          int levels_in;
          detector = detectors[index];
          if (detector.reset_feeds > 0) begin
            sample_in = stage_sample[1];
            record_in = stage_record[1];
            detector.reset_feeds--;
          end else begin
            sample_in = here >= 2 ? log_sample[here - 2] : 0;
            record_in = fed_record;
          end
          levels_in = here >= 2 ? log_levels[here - 2] : current_levels;
          detector.feed(metrics_of(sample_in, levels_in), record_in >= 0 && record_in < records.size() ? records[record_in] : null, here);
          detector.finish(here, now);
        end
        if (fed_record >= 0) begin
          taken = 0;
          foreach (detectors[index])
            if (detectors[index].feeding != null && detectors[index].feeding.record == records[fed_record]) taken++;
          if (taken < detectors.size() || dormant.size() > 0) begin
            records[fed_record].lost = 1;
            records[fed_record].skipped = 1;
          end
        end
        merge_detectors();
        datapath_was_active = 1;
      end else if (fed_record >= 0) begin
        records[fed_record].lost = 1;
        records[fed_record].skipped = 1;
      end

      // the resettable copy of the input stage
      if (base_active) begin
        stage_sample[1] = stage_sample[0];
        stage_record[1] = stage_record[0];
        stage_sample[0] = sample;
        stage_record[0] = record_id;
      end else begin
        for (int stage = 0; stage < 2; stage++) begin
          stage_sample[stage] = 0;
          stage_record[stage] = -1;
        end
      end

      // reset synchronizers
      if (!reset_n) begin
        base_first = 0;
        base_second = 0;
      end else begin
        base_second = base_first;
        base_first = 1;
      end
      if (!reset_n || !lock) begin
        datapath_first = 0;
        datapath_second = 0;
      end else begin
        datapath_second = datapath_first;
        datapath_first = 1;
      end
      log_base.push_back(base_active);

      resolve(here, now);
    endfunction

    function bit base_was_active(int here);
      if (here < 2) return 0;
      return log_base[here - 1] && log_base[here - 2];
    endfunction

    // Counted starts that no detector can take any more
    function void mark_unfed(int here);
      foreach (unresolved[index]) begin
        sova_codeword waiting;
        waiting = records[unresolved[index]];
        if (waiting.start_edge + FIRST_STEP_EDGE >= here && waiting.open_count == 0) begin
          waiting.lost = 1;
          waiting.skipped = 1;
        end
      end
    endfunction

    function void merge_detectors();
      sova_detector kept [$];
      if (detectors.size() < 2) return;
      foreach (detectors[index]) begin
        bit duplicate;
        duplicate = 0;
        if (detectors[index].reset_feeds == 0)
          foreach (kept[other])
            if (!duplicate && kept[other].reset_feeds == 0 && kept[other].same_state(detectors[index])) duplicate = 1;
        if (duplicate) detectors[index].retire();
        else kept.push_back(detectors[index]);
      end
      detectors = kept;
    endfunction

    // Settle the channel-side fate of codewords that no detector holds
    function void resolve(int here, realtime now);
      int still [$];
      foreach (unresolved[index]) begin
        sova_codeword waiting;
        bit done;
        waiting = records[unresolved[index]];
        done = waiting.open_count == 0 && (here >= waiting.start_edge + FIRST_STEP_EDGE || waiting.lost);
        if (done && here < waiting.start_edge + FIRST_STEP_EDGE && detectors.size() + dormant.size() > 0) done = 0;
        if (!done) begin
          still.push_back(unresolved[index]);
          continue;
        end
        waiting.resolved = 1;
        if (waiting.candidates.size() == 0) waiting.fate = FATE_INCOMPLETE;
        else if (waiting.lost) waiting.fate = FATE_EITHER;
        else waiting.fate = FATE_COMPLETE;
        waiting.death_time = now;
        waiting.death_edge = here;
        waiting.update_header();
      end
      unresolved = still;
    endfunction

    // A committed level set takes effect at the first start after it arrives
    function void apply_commit(int here, realtime now);
      if (commits.size() == 0) return;
      if (!commits[0].sent) return;
      if (now <= commits[0].deadline) begin
        if (now > commits[0].accepted)
          top.fail($sformatf("channel %0d start at edge %0d falls inside the arrival time of a level commit", index, here));
        return;
      end
      begin
        sova_levels committed;
        bit [95:0] levels;
        levels = commits[0].levels;
        committed = new(levels);
        level_sets.push_back(committed);
      end
      current_levels = level_sets.size() - 1;
      void'(commits.pop_front());
      if (commits.size() > 0) begin
        commits[0].sent = 1;
        commits[0].accepted = now;
        commits[0].deadline = now + 8 * period;
      end
    endfunction

    function void commit(bit [95:0] levels, realtime now);
      sova_commit entry;
      entry = new();
      entry.levels = levels;
      entry.accepted = now;
      entry.deadline = now + 8 * period;
      entry.sent = commits.size() == 0;
      commits.push_back(entry);
    endfunction

    function void soft_reset(realtime now);
      soft_requested = 1;
      soft_pending = now;
    endfunction

    function bit levels_pending();
      return commits.size() > 0;
    endfunction
  endclass

  // The whole block at its ports
  class sova_model;
    int errors;
    int error_limit;
    real core_period;
    real channel_period [2];
    sova_channel_model channel [2];

    // configuration registers
    int threshold [2];
    int count_weight [2];
    int correction_weight [3];
    int limit;
    bit [95:0] staging [2];

    // report parser
    bit in_report;
    sova_codeword report_record;
    int report_threshold [2];
    int report_count_weight [2];
    int report_correction_weight [3];
    int report_limit;
    int report_indices [$];

    // decision output
    sova_codeword sending;
    int sending_word;
    sova_codeword last_started;
    sova_codeword_data sending_data [$];

    // rewrite requests
    int requests_seen;
    realtime blocked_time;
    sova_codeword last_graded;

    function new(int window, real channel_period [2], real core_period);
      errors = 0;
      error_limit = 40;
      this.core_period = core_period;
      this.channel_period = channel_period;
      for (int index = 0; index < 2; index++) channel[index] = new(this, index, window, channel_period[index]);
      requests_seen = 0;
      blocked_time = -1.0e9;
      last_graded = null;
      reset_core();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("[%0t] ERROR: %s", $realtime, message);
      if (errors == error_limit) $display("[%0t] ERROR: further errors are counted but not printed", $realtime);
    endfunction

    function void reset_core();
      threshold[0] = 4;
      threshold[1] = 8;
      count_weight[0] = 1;
      count_weight[1] = 0;
      correction_weight[0] = 1;
      correction_weight[1] = 4;
      correction_weight[2] = 16;
      limit = 400;
      staging[0] = default_levels();
      staging[1] = default_levels();
      in_report = 0;
      report_record = null;
      sending = null;
      sending_word = 0;
      last_started = null;
      sending_data.delete();
    endfunction

    // rst_n asserted: every domain starts again
    function void chip_reset();
      reset_core();
      for (int index = 0; index < 2; index++) channel[index].reset_all();
    endfunction

    // The formatter has held rw_ready low long enough to back the queue up
    function void note_blocked(realtime now);
      blocked_time = now;
    endfunction

    // A status fall after the codeword was counted closes it ahead of the header of a later codeword.
    // The core sees every lock stop, however short, so one closes the codeword ahead of any codeword
    // that starts after it. A soft reset's fall is placed only roughly, so it gets a margin.
    function bit closed_by_status(sova_channel_model lane, sova_codeword record, sova_codeword later);
      foreach (lane.fall_time[index]) begin
        if (lane.fall_count[index] <= record.number) continue;
        if (!lane.fall_soft[index] && lane.fall_time[index] < later.start_time) return 1;
        if (lane.fall_soft[index] && lane.fall_time[index] + CLOSE_MARGIN * core_period <= later.header_early) return 1;
      end
      return 0;
    endfunction

    // A status fall after the codeword was counted that may have closed it before the given time
    function bit maybe_closed_by_status(sova_channel_model lane, sova_codeword record, realtime limit_time);
      foreach (lane.fall_time[index])
        if (lane.fall_count[index] > record.number && lane.fall_time[index] < limit_time) return 1;
      return 0;
    endfunction

    // Slot outcome of one header, following steps 1 to 6 of the interface description
    function void handle_header(sova_codeword record);
      sova_channel_model lane;
      int previous;
      bit requests_certain;
      bit requests_possible;
      int certain;
      int possible;
      sova_codeword alias_record;
      lane = channel[record.channel];
      previous = lane.last_handled;
      record.header_done = 1;
      if (record.number > lane.last_handled) lane.last_handled = record.number;

      // steps 1 and 2: a codeword left filling, or numbers that never arrived
      requests_certain = 0;
      requests_possible = 0;
      for (int number = previous < 0 ? 0 : previous; number < record.number; number++) begin
        sova_codeword earlier;
        earlier = lane.records[number];
        if (number == previous && earlier.fate == FATE_COMPLETE && earlier.slot != SLOT_DISCARDED) continue;

        // A discarded codeword was requested at its own header, so only a recent one can still be pending.
        if (number == previous && earlier.slot == SLOT_DISCARDED) begin
          if (earlier.header_late + PENDING_MARGIN * core_period > record.header_early) requests_possible = 1;
          continue;
        end
        if (closed_by_status(lane, earlier, record)) continue;
        if ((number > previous || (earlier.slot == SLOT_TAKEN && earlier.fate == FATE_INCOMPLETE))
            && earlier.header != HEADER_MAYBE && !maybe_closed_by_status(lane, earlier, record.header_late))
          requests_certain = 1;
        else
          requests_possible = 1;
      end
      if (record.header_early - blocked_time < 600 * core_period) requests_possible = 1;

      // step 3: requests of this channel still waiting
      if (requests_certain && record.header == HEADER_YES) begin
        record.slot = SLOT_DISCARDED;
        return;
      end
      if (requests_certain) requests_possible = 1;

      // steps 4 and 5: a codeword with the same low bits that waits for its report or is still unsent
      alias_record = null;
      for (int number = record.number - 8; number >= 0; number -= 8) begin
        sova_codeword older;
        older = lane.records[number];
        if (older.slot != SLOT_TAKEN && older.slot != SLOT_EITHER) continue;
        if (older.give_up == 1) continue;
        if (older.graded && older.freed_time < record.header_early) continue;
        if (older.fate == FATE_INCOMPLETE) continue;
        alias_record = older;
        break;
      end
      if (alias_record != null) begin
        if (alias_record.sent() && alias_record.sent_time < record.header_early) begin
          if (alias_record.slot == SLOT_TAKEN && !alias_record.graded && !alias_record.reported && !requests_possible) begin
            alias_record.give_up = 1;
            record.slot = SLOT_TAKEN;
          end else begin
            if (alias_record.give_up == 0) alias_record.give_up = 2;
            record.slot = SLOT_EITHER;
          end
        end else if (!alias_record.sent() || alias_record.sent_time > record.header_late) begin
          if (alias_record.slot == SLOT_TAKEN && alias_record.fate == FATE_COMPLETE && !requests_possible) record.slot = SLOT_DISCARDED;
          else record.slot = SLOT_EITHER;
        end else begin
          if (alias_record.give_up == 0) alias_record.give_up = 2;
          record.slot = SLOT_EITHER;
        end
        return;
      end

      // step 6: a free slot or none
      certain = 0;
      possible = 0;
      for (int number = 0; number < record.number; number++) begin
        sova_codeword other;
        bit may_hold;
        bit must_hold;
        other = lane.records[number];
        if (!other.header_done) continue;
        if (other.slot != SLOT_TAKEN && other.slot != SLOT_EITHER) continue;
        if (other.give_up == 1) continue;
        may_hold = 1;
        must_hold = other.slot == SLOT_TAKEN && other.header_late < record.header_early;
        if (other.graded) begin
          if (other.freed_time + FREE_MARGIN * core_period < record.header_early) may_hold = 0;
          if (other.freed_time < record.header_late + FREE_MARGIN * core_period) must_hold = 0;
        end
        if (other.fate == FATE_INCOMPLETE) begin
          must_hold = 0;
          if (number <= previous || closed_by_status(lane, other, record)) may_hold = 0;
        end
        if (other.fate == FATE_EITHER || other.fate == FATE_OPEN) must_hold = must_hold && other.fate == FATE_OPEN;
        if (other.give_up == 2) must_hold = 0;
        if (may_hold) possible++;
        if (must_hold) certain++;
      end
      if (requests_possible) record.slot = SLOT_EITHER;
      else if (certain >= 4) record.slot = SLOT_DISCARDED;
      else if (possible >= 4) record.slot = SLOT_EITHER;
      else record.slot = SLOT_TAKEN;
    endfunction

    // Work through headers whose arrival time has passed
    function void core_tick(realtime now);
      for (int index = 0; index < 2; index++) begin
        sova_channel_model lane;
        lane = channel[index];
        while (lane.headers_done < lane.records.size()) begin
          sova_codeword next;
          next = lane.records[lane.headers_done];
          if (!next.resolved && lane.edges <= next.start_edge + HEADER_LAST_EDGE) break;
          next.update_header();
          if (next.header == HEADER_NO) begin
            next.slot = SLOT_NONE;
            lane.headers_done++;
            continue;
          end
          next.header_early = lane.time_of(next.start_edge + HEADER_FIRST_EDGE, next.death_time);
          next.header_late = lane.time_of(next.start_edge + HEADER_LAST_EDGE, next.death_time) + HEADER_MARGIN * core_period;
          if (now < next.header_late + FREE_MARGIN * core_period) break;
          handle_header(next);
          lane.headers_done++;
        end
      end
    endfunction

    // One hard-decision word taken by the decoder; returns the codeword once all its words are out
    function sova_codeword hard_word(realtime now, bit [9:0] tag, bit [31:0] data, realtime offered);
      int lane_index;
      int low_bits;
      int word;
      sova_channel_model lane;
      sova_codeword_data kept [$];
      core_tick(now);
      lane_index = tag[9];
      low_bits = tag[8:6];
      word = tag[5:0];
      lane = channel[lane_index];

      if (sending != null) begin
        if (lane_index != sending.channel || low_bits != sending.number % 8 || word != sending_word) begin
          fail($sformatf("hard-decision tag %03h while word %0d of %s was due", tag, sending_word, sending.name()));
          sending = null;
          return null;
        end
      end else begin
        sova_codeword found;
        if (word != 0) begin
          fail($sformatf("hard-decision tag %03h starts a codeword at word %0d", tag, word));
          return null;
        end
        found = null;
        for (int number = lane.next_unsent; number < lane.records.size(); number++) begin
          sova_codeword next;
          next = lane.records[number];
          if (!next.resolved) break;
          if (next.fate == FATE_INCOMPLETE || next.slot == SLOT_DISCARDED || next.slot == SLOT_NONE) continue;

          // A codeword already requested as not graded will never go out, whatever the model allowed.
          if (next.requests > 0 && next.words_sent == 0) continue;
          if (next.number % 8 == low_bits) begin
            found = next;
            break;
          end
          if (next.fate == FATE_COMPLETE && next.slot == SLOT_TAKEN)
            fail($sformatf("%s was skipped by the hard-decision output", next.name()));
        end
        if (found == null) begin
          for (int number = lane.next_unsent; number < lane.records.size(); number++)
            $display("  channel %0d codeword %0d: start edge %0d, fate %s, slot %s, header %s", lane_index, number,
                     lane.records[number].start_edge, lane.records[number].fate.name(), lane.records[number].slot.name(),
                     lane.records[number].header.name());
          fail($sformatf("hard-decision tag %03h names no complete codeword of channel %0d", tag, lane_index));
          return null;
        end
        if (found.requests > 0) fail($sformatf("%s is sent after its rewrite request", found.name()));
        found.offer_time = offered;
        check_turn(found);
        last_started = found;
        lane.next_unsent = found.number + 1;
        sending = found;
        sending_word = 0;
        sending_data = found.candidates;
      end

      // compare with every detector outcome still possible
      foreach (sending_data[index])
        if (sending_data[index].hard[word] == data) kept.push_back(sending_data[index]);
      if (kept.size() == 0) begin
        fail($sformatf("%s word %0d is %08h, expected %08h", sending.name(), word, data, sending_data[0].hard[word]));
        kept = sending_data;
      end
      sending_data = kept;
      lane.delivered_words++;
      sending.words_sent = word + 1;
      sending_word = word + 1;
      if (sending_word == HARD_WORDS) begin
        sova_codeword done;
        done = sending;
        done.candidates = sending_data;
        done.sent_time = now;
        if (done.slot == SLOT_DISCARDED) fail($sformatf("%s is sent although it found no free slot", done.name()));
        if (done.slot == SLOT_EITHER || done.slot == SLOT_UNDECIDED) done.slot = SLOT_TAKEN;
        sending = null;
        return done;
      end
      return null;
    endfunction

    // Channels take turns unless the other one has nothing complete
    function void check_turn(sova_codeword next);
      sova_channel_model other;
      if (last_started != null && next.channel != last_started.channel) return;
      if (last_started == null && next.channel == 0) return;
      other = channel[1 - next.channel];
      for (int number = other.next_unsent; number < other.records.size(); number++) begin
        sova_codeword waiting;
        waiting = other.records[number];
        if (!waiting.resolved) break;
        if (waiting.fate != FATE_COMPLETE || waiting.slot != SLOT_TAKEN || waiting.words_sent != 0) continue;
        if (turn_owed(waiting, next)) begin
          if (last_started == null)
            fail($sformatf("%s went out first after rst_n, ahead of %s, which was complete no later", next.name(), waiting.name()));
          else
            fail($sformatf("%s went out right after %s, ahead of %s, which was complete", next.name(), last_started.name(), waiting.name()));
        end
        return;
      end
    endfunction

    // Whether the other channel's codeword was complete before the choice of the next codeword
    function bit turn_owed(sova_codeword waiting, sova_codeword next);
      sova_codeword previous;
      previous = last_started == null ? next : last_started;
      if (waiting.end_time == previous.end_time) return 1;
      if (waiting.end_time + CROSSING_MARGIN * core_period < previous.end_time) return 1;
      return last_started != null && waiting.end_time + TURN_MARGIN * core_period < previous.offer_time;
    endfunction

    // The codeword that a header would match now, or null
    function sova_codeword waiting_for(int lane_index, int low_bits);
      for (int number = channel[lane_index].records.size() - 1; number >= 0; number--) begin
        sova_codeword candidate;
        candidate = channel[lane_index].records[number];
        if (candidate.number % 8 != low_bits) continue;
        if (!candidate.sent() || candidate.graded || candidate.give_up == 1) continue;
        return candidate;
      end
      return null;
    endfunction

    // One report beat taken by the block
    function void report_beat(realtime now, int kind, bit [31:0] data);
      core_tick(now);
      case (kind)
        0: configure(now, data);
        1: begin
          sova_codeword found;
          found = waiting_for(data[3], data[2:0]);
          if (found != null && found.give_up == 2)
            fail($sformatf("report header for %s, which may have been given up; the bench must not send it", found.name()));
          in_report = 1;
          report_record = found;
          for (int index = 0; index < 2; index++) begin
            report_threshold[index] = threshold[index];
            report_count_weight[index] = count_weight[index];
          end
          for (int index = 0; index < 3; index++) report_correction_weight[index] = correction_weight[index];
          report_indices.delete();
          report_limit = limit;
        end
        2: if (in_report && report_record != null && data[7:0] <= 239) report_indices.push_back(data[7:0]);
        3: begin
          if (in_report && report_record != null) grade(now, data[0]);
          in_report = 0;
          report_record = null;
        end
      endcase
    endfunction

    // Grade of the matched codeword for every detector outcome still possible
    function void grade(realtime now, bit failure);
      sova_codeword record;
      record = report_record;
      last_graded = record;
      record.graded = 1;
      record.graded_time = now;
      record.freed_time = now;
      record.expected_reasons.delete();
      record.expected_grades.delete();
      foreach (record.candidates[candidate]) begin
        sova_codeword_data data;
        int classes [3];
        int total;
        int reason;
        data = record.candidates[candidate];
        for (int class_index = 0; class_index < 3; class_index++) classes[class_index] = 0;
        foreach (report_indices[index]) begin
          int minimum;
          minimum = data.byte_minimum(report_indices[index]);
          if (minimum < report_threshold[0]) classes[0]++;
          else if (minimum < report_threshold[1]) classes[1]++;
          else classes[2]++;
        end
        total = report_count_weight[0] * data.count_below(report_threshold[0])
              + report_count_weight[1] * data.count_below(report_threshold[1])
              + report_correction_weight[0] * classes[0]
              + report_correction_weight[1] * classes[1]
              + report_correction_weight[2] * classes[2];
        reason = failure ? 1 : (total > report_limit ? 0 : -1);
        record.expected_reasons.push_back(reason);
        record.expected_grades.push_back(total > 8191 ? 8191 : total);
      end
      record.request_expected = 1;
      record.request_optional = 0;
      foreach (record.expected_reasons[index])
        if (record.expected_reasons[index] < 0) record.request_expected = 0;
      if (!record.request_expected)
        foreach (record.expected_reasons[index])
          if (record.expected_reasons[index] >= 0) record.request_optional = 1;
      if (record.requests > 0) fail($sformatf("%s was graded after its rewrite request", record.name()));
    endfunction

    function void configure(realtime now, bit [31:0] data);
      case (data[31:28])
        1: begin
          int lane_index;
          lane_index = data[27];
          staging[lane_index][24*data[25:24] +: 24] = data[23:0];
          if (data[26]) channel[lane_index].commit(staging[lane_index], now);
        end
        2: begin
          threshold[0] = data[3:0];
          threshold[1] = data[7:4];
          count_weight[0] = data[11:8];
          count_weight[1] = data[15:12];
        end
        3: begin
          correction_weight[0] = data[7:0];
          correction_weight[1] = data[15:8];
          correction_weight[2] = data[23:16];
        end
        4: limit = data[15:0];
        5: for (int index = 0; index < 2; index++) if (data[index]) channel[index].soft_reset(now);
        default: ;
      endcase
    endfunction

    // One rewrite request taken by the formatter; returns the codeword it names
    function sova_codeword rewrite_request(realtime now, bit [31:0] data);
      int number;
      int lane_index;
      int reason;
      int value;
      sova_codeword record;
      core_tick(now);
      number = data[15:0];
      lane_index = data[16];
      reason = data[18:17];
      value = data[31:19];
      requests_seen++;
      record = channel[lane_index].record(number);
      if (record == null) begin
        fail($sformatf("rewrite request %08h names channel %0d codeword %0d, which was never counted", data, lane_index, number));
        return null;
      end
      record.requests++;
      record.request_reason = reason;
      record.request_grade = value;
      record.request_time = now;
      if (record.requests > 1) begin
        fail($sformatf("second rewrite request %08h for %s", data, record.name()));
        return record;
      end
      if (reason == 3) fail($sformatf("rewrite request %08h has reason 3", data));
      if (reason == 0 || reason == 1) begin
        bit matched;
        if (!record.graded) begin
          fail($sformatf("rewrite request %08h with reason %0d for %s, which was never graded", data, reason, record.name()));
          return record;
        end
        matched = 0;
        foreach (record.expected_reasons[index])
          if (record.expected_reasons[index] == reason && record.expected_grades[index] == value) matched = 1;
        if (!matched) begin
          if (record.expected_reasons[0] < 0)
            fail($sformatf("rewrite request %08h for %s, whose grade %0d does not pass the limit", data, record.name(), record.expected_grades[0]));
          else
            fail($sformatf("rewrite request %08h for %s: reason %0d grade %0d, expected reason %0d grade %0d", data, record.name(),
                           reason, value, record.expected_reasons[0], record.expected_grades[0]));
        end
      end
      if (reason == 2) begin
        if (value != 0) fail($sformatf("rewrite request %08h with reason 2 carries grade %0d", data, value));
        if (record.graded) fail($sformatf("rewrite request %08h with reason 2 for %s, which was graded", data, record.name()));
        if (record.words_sent > 0 && !record.sent()) fail($sformatf("%s requested in the middle of its hard decisions", record.name()));
      end
      return record;
    endfunction

    // Requests that must still come
    function int outstanding();
      int total;
      total = 0;
      for (int lane_index = 0; lane_index < 2; lane_index++)
        foreach (channel[lane_index].records[number]) begin
          sova_codeword record;
          record = channel[lane_index].records[number];
          if (record.requests > 0) continue;
          if (record.graded) begin
            if (record.request_expected) total++;
            continue;
          end
          if (!record.resolved) continue;
          if (record.fate != FATE_COMPLETE) begin
            if (!record.sent()) total++;
            continue;
          end
          if (record.give_up == 1) total++;
          else if (!record.sent() && record.slot != SLOT_TAKEN) total++;
        end
      return total;
    endfunction

    // Requests of interrupted codewords still to come, counted before the given number
    function int owed(int lane_index, int below);
      int total;
      total = 0;
      foreach (channel[lane_index].records[number]) begin
        sova_codeword record;
        record = channel[lane_index].records[number];
        if (number >= below) break;
        if (record.resolved && record.fate == FATE_INCOMPLETE && record.requests == 0) total++;
      end
      return total;
    endfunction

    // Every counted codeword graded or requested exactly once, and each request allowed
    function void final_check();
      core_tick(1.0e18);
      for (int lane_index = 0; lane_index < 2; lane_index++)
        foreach (channel[lane_index].records[number]) begin
          sova_codeword record;
          record = channel[lane_index].records[number];
          if (!record.resolved) begin
            fail($sformatf("%s is still open at the end of the run", record.name()));
            continue;
          end
          if (record.graded) begin
            if (record.request_expected && record.requests == 0)
              fail($sformatf("%s was graded %0d (reason %0d) but never requested", record.name(),
                             record.expected_grades[0], record.expected_reasons[0]));
            continue;
          end
          if (record.requests > 0) begin
            if (record.fate != FATE_COMPLETE) continue;
            if (record.sent() && record.give_up == 0)
              fail($sformatf("%s was requested as not graded after it was sent, with no later header to give it up", record.name()));
            if (!record.sent() && record.slot == SLOT_TAKEN)
              fail($sformatf("%s was requested as not graded although a slot was free for it", record.name()));
            continue;
          end
          if (record.fate == FATE_INCOMPLETE) begin
            fail($sformatf("%s was interrupted (start edge %0d) but never requested", record.name(), record.start_edge));
            continue;
          end
          if (record.give_up == 1) begin
            fail($sformatf("%s had to give its slot up but was never requested", record.name()));
            continue;
          end
          if (!record.sent()) begin
            fail($sformatf("%s (start edge %0d) was neither sent nor requested", record.name(), record.start_edge));
            continue;
          end
          if (!record.withheld)
            fail($sformatf("%s was sent and reported but neither graded nor requested", record.name()));
        end
    endfunction
  endclass

endpackage
