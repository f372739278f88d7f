// Regent-SOVA top-level testbench

`timescale 1ns/1ps

module regent_sova_tb;
  import sova_reference_model::*;

  // Keep equal to the default of regent_sova, which the bench may neither override nor read.
  localparam int RELIABILITY_WINDOW = 24;

  localparam int CODEWORD = 1920;
  localparam real DRIVE_DELAY = 0.5;
  localparam int LATENCY_LIMIT = 12;

  // Channel inputs change this long after the rising edge that launches them, inside the
  // 4.8 ns input budget at every channel period.
  localparam real INPUT_DELAY = 2.5;
  localparam real INPUT_BUDGET = 4.8;

  // Requests of a stop must come within this many core cycles of the edge that samples lock low.
  localparam int STOP_REQUEST_LIMIT = 40;

  // rpt_ready rises at the third rising edge of core_clk after rst_n rises, two edges
  // for the reset synchronizer and one for the register that drives the port.
  localparam int CORE_READY_EDGE = 3;

  // ports
  logic        channel_clk [2];
  logic [5:0]  channel_sample [2];
  logic        channel_start [2];
  logic        channel_lock [2];
  logic        core_clk = 0;
  logic        rst_n = 0;
  logic [31:0] hd_data;
  logic [9:0]  hd_tag;
  logic        hd_valid;
  logic        hd_ready = 0;
  logic [31:0] rpt_data = '0;
  logic [1:0]  rpt_type = '0;
  logic        rpt_valid = 0;
  logic        rpt_ready;
  logic [31:0] rw_data;
  logic        rw_valid;
  logic        rw_ready = 0;
  logic        scan_clk = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  regent_sova dut (
    .ch0_clk     (channel_clk[0]),
    .ch0_sample  (channel_sample[0]),
    .ch0_cw_start(channel_start[0]),
    .ch0_lock    (channel_lock[0]),
    .ch1_clk     (channel_clk[1]),
    .ch1_sample  (channel_sample[1]),
    .ch1_cw_start(channel_start[1]),
    .ch1_lock    (channel_lock[1]),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .hd_data     (hd_data),
    .hd_tag      (hd_tag),
    .hd_valid    (hd_valid),
    .hd_ready    (hd_ready),
    .rpt_data    (rpt_data),
    .rpt_type    (rpt_type),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rw_data     (rw_data),
    .rw_valid    (rw_valid),
    .rw_ready    (rw_ready),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  sova_model model;
  string test_name = "workload";
  int seed = 1;
  real channel_period [2] = '{12.048, 12.048};
  real core_period = 13.333;
  realtime watchdog_ns = 1.5e6;

  // random streams: 0 and 1 channel data, 2 decoder, 3 scenario
  longint unsigned random_state [4] = '{64'h0, 64'h0, 64'h0, 64'h0};

  function automatic int unsigned next_random(int stream);
    longint unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    return state[63:32];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(next_random(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int permille);
    return int'(next_random(stream) % 1000) < permille;
  endfunction

  // Channel stimulus planned by edge index: the value takes effect at that rising edge.
  bit      start_plan [2][int];
  bit      lock_plan [2][int];
  real     lock_delay_plan [2][int];
  real     pause_plan [2][int];
  int      gain_plan [2][int];
  int      noise_plan [2][int];
  int      nudge_plan [2][int];
  int      nudge_left [2] = '{0, 0};
  int      nudge_offset [2] = '{0, 0};
  int      edge_count [2] = '{0, 0};
  realtime last_edge_time [2] = '{0.0, 0.0};
  bit      lock_level [2] = '{0, 0};
  int      gain [2] = '{6, 6};
  int      noise [2] = '{8, 8};
  int      bit_history [2] = '{0, 0};
  real     channel_phase [2] = '{1.3, 5.1};
  int      last_planned_edge [2] = '{0, 0};
  int      lock_fall_edge [2] = '{-1, -1};
  realtime lock_fall_time [2] = '{0.0, 0.0};
  int      lock_low_count [2] = '{0, 0};
  bit      lock_was_high [2] = '{0, 0};

  // A channel clock stops after the falling edge that follows a planned edge, and core_clk
  // after its next falling edge, until the test lets them run again.
  bit      hold_plan [2][int];
  bit      channel_held [2] = '{0, 0};
  bit      core_hold = 0;
  bit      core_held = 0;

  // core-side state
  int      core_edges = 0;
  int      core_samples = 0;
  bit      hd_held = 0;
  logic [31:0] hd_held_data = '0;
  logic [9:0]  hd_held_tag = '0;
  realtime hd_offer_time = 0;
  bit      outputs_sampled = 0;
  int      reset_falls = 0;
  int      sampled_reset_falls = 0;
  logic [31:0] sampled_hd_data;
  logic [9:0]  sampled_hd_tag;
  logic        sampled_hd_valid;
  logic [31:0] sampled_rw_data;
  logic        sampled_rw_valid;
  logic        sampled_rpt_ready;
  bit      rw_held = 0;
  logic [31:0] rw_held_data = '0;
  int      rw_low_cycles = 0;

  // report stream
  int          beat_kind [$];
  bit [31:0]   beat_data [$];
  int          beat_mark [$];
  bit          presenting = 0;
  realtime     mark_time [int];
  int          mark_edge [int];
  int          next_mark = 1;
  int          report_due [$];
  int          report_channel [$];
  int          report_number [$];
  realtime     report_not_before [2][int];
  bit          withhold [2][int];
  int          rpt_stall_cycles = 0;
  int          rpt_stall_longest = 0;

  // decoder and formatter behaviour, set by each test
  int report_delay_min = 10;
  int report_delay_max = 80;
  int corrections_max = 4;
  int corrections_min = 0;
  int failure_permille = 60;
  int inside_config_permille = 0;
  int between_config_permille = 0;
  int unknown_config_permille = 0;
  int wide_index_permille = 0;
  int rpt_idle_permille = 0;
  int hd_ready_permille = 1000;
  int rw_ready_permille = 1000;
  bit rw_hold_low = 0;
  bit hd_hold_low = 0;
  bit check_stop_requests = 1;
  int hd_stall_word = -1;
  int hd_stall_cycles = 0;
  int hd_stall_channel = -1;
  int hd_stall_number = -1;
  int hd_stop_channel = -1;
  int hd_stop_number = -1;
  bit pick_classes = 0;
  int threshold_pairs [$];
  int planned_threshold [2] = '{4, 8};
  int grade_limit = 180;
  int big_reports [$];
  int header_quiet = 0;
  bit header_matched = 0;

  // figures
  int      latency_worst = -1;
  int      latency_count = 0;
  bit      latency_armed = 0;
  int      latency_edge = 0;
  int      latency_channel = 0;
  int      latency_number = 0;
  int      throughput_first [2] = '{-1, -1};
  int      throughput_last [2] = '{-1, -1};
  int      codewords_sent [2] = '{0, 0};
  int      requests_taken = 0;
  int      first_word_delay_worst = 0;
  int      first_word_limit = 0;
  bit      sweep_done [2] = '{0, 0};
  int      probe_edge [2][$];
  int      probe_offset [2][$];
  int      probe_grade [2][int];
  string   probe_label [2][int];
  int      probes_checked = 0;
  realtime request_time [2][int];
  int      request_reason [2][int];
  string   graded_plan [2][int];
  int      stops_checked = 0;
  int      stop_request_worst = -1;
  realtime lock_drop_time [2] = '{0.0, 0.0};
  realtime lock_rise_time [2] = '{0.0, 0.0};
  int      held_start [2][$];
  int      held_edges [2][$];
  int      held_request_worst = -1;
  int      soft_stop_request_worst = -1;
  int      cut_start [2][$];
  int      pair_first [2][$];
  int      between_first [2][$];
  int      cut_beat_cycles [2][$];

  // checks that the bench itself makes
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // EPR4 sample of the next random bit, with noise
  function automatic int next_sample(int lane, int at);
    int bits;
    int level;
    int spread;
    int value;
    bits = ((bit_history[lane] << 1) | int'(next_random(lane) & 1)) & 15;
    bit_history[lane] = bits;
    level = ((bits & 1) != 0 ? 1 : -1) + ((bits & 2) != 0 ? 1 : -1)
          - ((bits & 4) != 0 ? 1 : -1) - ((bits & 8) != 0 ? 1 : -1);
    spread = 0;
    for (int term = 0; term < 4; term++) spread += random_range(lane, -noise[lane], noise[lane]);
    value = gain[lane] * level + spread / 2;

    // Move the four samples of a nudged bit towards the path with that bit flipped.
    if (nudge_plan[lane].exists(at)) begin
      nudge_offset[lane] = (bits & 1) != 0 ? -nudge_plan[lane][at] : nudge_plan[lane][at];
      nudge_left[lane] = 4;
    end
    if (nudge_left[lane] > 0) begin
      value += nudge_left[lane] > 2 ? nudge_offset[lane] : -nudge_offset[lane];
      nudge_left[lane]--;
    end
    if (value > 31) value = 31;
    if (value < -32) value = -32;
    return value;
  endfunction

  // Channel clock with its stimulus, launched by each rising edge for the next one
  task automatic channel_clock(int lane);
    channel_clk[lane] = 0;
    channel_sample[lane] = '0;
    channel_start[lane] = 0;
    channel_lock[lane] = 0;
    #(channel_phase[lane]);
    forever begin
      int here;
      real lock_delay;
      channel_clk[lane] = 1;
      here = edge_count[lane];
      last_edge_time[lane] = $realtime;
      model.channel[lane].clock_edge($realtime, $signed(channel_sample[lane]), channel_start[lane], channel_lock[lane], rst_n);
      channel_watch(lane, here);
      edge_count[lane]++;

      // launch lock and the data in the order of their delays
      lock_delay = lock_delay_plan[lane].exists(here + 1) ? lock_delay_plan[lane][here + 1] : INPUT_DELAY;
      if (lock_delay < INPUT_DELAY) begin
        #(lock_delay);
        drive_lock(lane);
        #(INPUT_DELAY - lock_delay);
        drive_channel(lane);
        #(channel_period[lane] / 2 - INPUT_DELAY);
      end else begin
        #(INPUT_DELAY);
        drive_channel(lane);
        #(lock_delay - INPUT_DELAY);
        drive_lock(lane);
        #(channel_period[lane] / 2 - lock_delay);
      end

      channel_clk[lane] = 0;
      if (pause_plan[lane].exists(here)) #(pause_plan[lane][here]);
      if (hold_plan[lane].exists(here)) begin
        channel_held[lane] = 1;
        wait (!channel_held[lane]);
      end
      #(channel_period[lane] / 2);
    end
  endtask

  task automatic drive_channel(int lane);
    int next;
    next = edge_count[lane];
    if (gain_plan[lane].exists(next)) gain[lane] = gain_plan[lane][next];
    if (noise_plan[lane].exists(next)) noise[lane] = noise_plan[lane][next];
    channel_start[lane] = start_plan[lane].exists(next);
    channel_sample[lane] = 6'(next_sample(lane, next));
  endtask

  task automatic drive_lock(int lane);
    int next;
    next = edge_count[lane];
    if (lock_plan[lane].exists(next)) lock_level[lane] = lock_plan[lane][next];
    if (channel_lock[lane] && !lock_level[lane]) lock_drop_time[lane] = $realtime;
    if (!channel_lock[lane] && lock_level[lane]) lock_rise_time[lane] = $realtime;
    channel_lock[lane] = lock_level[lane];
  endtask

  // Requests of a stop must come while the channel is still stopped.
  task automatic channel_watch(int lane, int here);
    if (!channel_lock[lane]) begin
      if (lock_low_count[lane] == 0) begin
        lock_fall_edge[lane] = here;
        lock_fall_time[lane] = $realtime;
        if (rst_n && lock_was_high[lane])
          fork
            check_stop_closed(lane, here, model.channel[lane].records.size());
          join_none
      end
      lock_low_count[lane]++;
    end else begin
      if (lock_low_count[lane] > 0 && check_stop_requests && rst_n
          && $realtime - lock_fall_time[lane] > 100 * core_period) begin
        int owed;
        owed = model.owed(lane, model.channel[lane].records.size());
        if (owed > 0)
          fail($sformatf("channel %0d relocked at edge %0d with %0d interrupted codewords of the stop at edge %0d still unrequested",
                         lane, here, owed, lock_fall_edge[lane]));
      end
      lock_low_count[lane] = 0;
    end
    lock_was_high[lane] = channel_lock[lane];
  endtask

  // Every interrupted codeword counted before the stop is requested within a bounded time, with no
  // later start needed. The bound holds only while the formatter takes every request at once.
  task automatic check_stop_closed(int lane, int here, int below);
    realtime sampled;
    int resets;
    int owed;
    sampled = $realtime;
    resets = reset_falls;
    wait_core(STOP_REQUEST_LIMIT);
    if (!check_stop_requests || reset_falls != resets || rw_ready_permille < 1000 || rw_hold_low) return;
    owed = model.owed(lane, below);
    stops_checked++;
    if (owed > 0) begin
      fail($sformatf("channel %0d: lock sampled low at edge %0d, %0d interrupted codewords below %0d still unrequested %0d core cycles later",
                     lane, here, owed, below, STOP_REQUEST_LIMIT));
      return;
    end

    // keep the slowest request of a stop
    for (int number = 0; number < below; number++) begin
      sova_codeword record;
      record = model.channel[lane].records[number];
      if (record.fate == FATE_INCOMPLETE && record.requests > 0 && record.request_time >= sampled) begin
        int cycles;
        cycles = int'((record.request_time - sampled) / core_period);
        if (cycles > stop_request_worst) stop_request_worst = cycles;
      end
    end
  endtask

  initial begin : stopped_channel_watch
    forever begin
      #(50 * core_period);
      for (int lane = 0; lane < 2; lane++)
        if (check_stop_requests && rst_n && lock_low_count[lane] > 0 && lock_fall_time[lane] > 0
            && $realtime - lock_fall_time[lane] > 400 * core_period && $realtime - lock_fall_time[lane] < 450 * core_period) begin
          int owed;
          owed = model.owed(lane, model.channel[lane].records.size());
          if (owed > 0)
            fail($sformatf("channel %0d stopped at edge %0d: %0d interrupted codewords unrequested after 400 core cycles",
                           lane, lock_fall_edge[lane], owed));
        end
    end
  end

  // Planning helpers
  function automatic void plan_start(int lane, int at);
    start_plan[lane][at] = 1;
    if (at > last_planned_edge[lane]) last_planned_edge[lane] = at;
  endfunction

  function automatic void plan_lock(int lane, int at, bit level);
    lock_plan[lane][at] = level;
    if (at > last_planned_edge[lane]) last_planned_edge[lane] = at;
  endfunction

  // Lock change launched a given time after the rising edge before the one that samples it
  function automatic void plan_lock_delay(int lane, int at, bit level, real delay);
    plan_lock(lane, at, level);
    lock_delay_plan[lane][at] = delay;
  endfunction

  function automatic void plan_pause(int lane, int after, real length);
    pause_plan[lane][after] = length;
  endfunction

  // Lock change anywhere in the input budget, to 0.1 ns
  function automatic real random_input_delay();
    return 0.5 + random_range(3, 0, int'((INPUT_BUDGET - 0.5) * 10)) / 10.0;
  endfunction

  // Back-to-back codewords; returns the edge after the last one
  function automatic int plan_codewords(int lane, int first, int count);
    for (int index = 0; index < count; index++) plan_start(lane, first + index * CODEWORD);
    if (first + count * CODEWORD + 60 > last_planned_edge[lane]) last_planned_edge[lane] = first + count * CODEWORD + 60;
    return first + count * CODEWORD;
  endfunction

  // Wait on each channel with a constant index. Verilator 5.046 evaluates a loop on a variable
  // index with the index of another process waiting in the same task, which at unequal channel
  // periods ends the wait on the wrong channel's edges.
  task automatic wait_edge(int lane, int at);
    if (lane == 0) begin
      while (edge_count[0] <= at) @(posedge channel_clk[0]);
    end else begin
      while (edge_count[1] <= at) @(posedge channel_clk[1]);
    end
  endtask

  task automatic wait_held(int lane);
    if (lane == 0) wait (channel_held[0]);
    else wait (channel_held[1]);
  endtask

  task automatic wait_lock_rise(int lane);
    if (lane == 0) @(posedge channel_lock[0]);
    else @(posedge channel_lock[1]);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Report stream helpers
  function automatic int queue_beat(int kind, bit [31:0] data);
    if (kind == 0 && data[31:28] == 4'd2) begin
      planned_threshold[0] = data[3:0];
      planned_threshold[1] = data[7:4];
    end
    beat_kind.push_back(kind);
    beat_data.push_back(data);
    beat_mark.push_back(next_mark);
    next_mark++;
    return next_mark - 1;
  endfunction

  task automatic wait_mark(int mark);
    while (!mark_time.exists(mark)) @(posedge core_clk);
  endtask

  function automatic bit [31:0] random_config();
    int kind;
    kind = random_range(2, 0, 9);
    if (kind < 3) return {4'd2, 12'd0, 4'(random_range(2, 0, 2)), 4'(random_range(2, 0, 2)),
                          4'(random_range(2, 5, 12)), 4'(random_range(2, 1, 6))};
    if (kind < 6) return {4'd3, 4'd0, 8'(random_range(2, 4, 40)), 8'(random_range(2, 1, 12)), 8'(random_range(2, 0, 4))};
    if (kind < 8) return {4'd4, 12'd0, 16'(random_range(2, 80, 700))};
    return random_unknown_config();
  endfunction

  function automatic bit [31:0] random_unknown_config();
    int opcode;
    opcode = random_range(2, 0, 10);
    opcode = opcode == 1 ? 0 : (opcode >= 2 && opcode <= 5 ? opcode + 4 : opcode);
    if (opcode > 15) opcode = 15;
    return {4'(opcode), 28'(next_random(2))};
  endfunction

  // Report beats for one codeword
  function automatic void queue_report(int lane, int number);
    int corrections;
    bit inside_done;
    inside_done = 0;
    if (chance(2, between_config_permille)) void'(queue_beat(0, random_config()));
    if (chance(2, unknown_config_permille)) void'(queue_beat(0, random_unknown_config()));
    if (threshold_pairs.size() > 0) begin
      int pair;
      pair = threshold_pairs.pop_front();
      threshold_pairs.push_back(pair);
      void'(queue_beat(0, {4'd2, 12'd0, 4'(random_range(2, 1, 2)), 4'(random_range(2, 1, 3)), 8'(pair)}));
    end
    void'(queue_beat(1, {28'd0, 1'(lane), 3'(number % 8)}));
    if (pick_classes) queue_class_corrections(lane, number);
    corrections = random_range(2, corrections_min, corrections_max);
    if (big_reports.size() > 0) corrections = big_reports.pop_front();
    for (int index = 0; index < corrections; index++) begin
      if (!inside_done && chance(2, inside_config_permille)) begin
        void'(queue_beat(0, random_config()));
        inside_done = 1;
      end
      void'(queue_beat(2, {24'd0, 8'(random_range(2, 0, 239))}));
      if (chance(2, wide_index_permille)) void'(queue_beat(2, {24'd0, 8'(random_range(2, 240, 255))}));
    end
    if (!inside_done && chance(2, inside_config_permille)) void'(queue_beat(0, random_config()));
    void'(queue_beat(3, {31'd0, chance(2, failure_permille)}));
  endfunction

  // One correction in each class that the codeword's bytes reach, under the thresholds of this report
  function automatic void queue_class_corrections(int lane, int number);
    sova_codeword record;
    sova_codeword_data data;
    int first;
    record = model.channel[lane].record(number);
    if (record == null || record.candidates.size() == 0) return;
    data = record.candidates[0];
    first = random_range(2, 0, 239);
    for (int class_index = 0; class_index < 3; class_index++)
      for (int step = 0; step < 240; step++) begin
        int index;
        int minimum;
        int found;
        index = (first + step) % 240;
        minimum = data.byte_minimum(index);
        found = minimum < planned_threshold[0] ? 0 : (minimum < planned_threshold[1] ? 1 : 2);
        if (found == class_index) begin
          void'(queue_beat(2, {24'd0, 8'(index)}));
          break;
        end
      end
  endfunction

  // Decoder: report each codeword after its last word
  function automatic void codeword_received(sova_codeword record);
    codewords_sent[record.channel]++;
    if (withhold[record.channel].exists(record.number)) begin
      record.withheld = 1;
      return;
    end
    report_due.push_back(core_edges + random_range(2, report_delay_min, report_delay_max));
    report_channel.push_back(record.channel);
    report_number.push_back(record.number);
  endfunction

  function automatic void release_reports();
    while (report_due.size() > 0 && report_due[0] <= core_edges) begin
      sova_codeword record;
      int lane;
      int number;
      lane = report_channel[0];
      number = report_number[0];
      if (report_not_before[lane].exists(number) && $realtime < report_not_before[lane][number]) break;
      void'(report_due.pop_front());
      void'(report_channel.pop_front());
      void'(report_number.pop_front());
      record = model.channel[lane].record(number);
      if (record == null) continue;
      if (record.give_up != 0) begin
        record.withheld = 1;
        continue;
      end
      record.reported = 1;
      queue_report(lane, number);
    end
  endfunction

  // Core clock. The bench samples the outputs and drives its inputs just after each rising edge,
  // and checks just before the next one that no output has moved, which catches a design working
  // on the falling edge.
  initial begin : core_clock_generator
    #(0.7);
    forever begin
      core_clk = 1;
      core_edges++;
      #(DRIVE_DELAY);
      core_cycle();
      #(core_period / 2 - DRIVE_DELAY);
      core_clk = 0;
      if (core_hold) begin
        core_held = 1;
        wait (!core_hold);
        core_held = 0;
      end
      #(core_period / 2 - 0.1);
      check_outputs_held();
      #(0.1);
    end
  end

  always @(negedge rst_n) reset_falls++;

  task automatic sample_outputs();
    outputs_sampled = rst_n;
    sampled_reset_falls = reset_falls;
    sampled_hd_data = hd_data;
    sampled_hd_tag = hd_tag;
    sampled_hd_valid = hd_valid;
    sampled_rw_data = rw_data;
    sampled_rw_valid = rw_valid;
    sampled_rpt_ready = rpt_ready;
  endtask

  // Outputs change only at a rising edge of core_clk
  task automatic check_outputs_held();
    if (!outputs_sampled || !rst_n || reset_falls != sampled_reset_falls) return;
    if (hd_valid !== sampled_hd_valid || hd_data !== sampled_hd_data || hd_tag !== sampled_hd_tag
        || rw_valid !== sampled_rw_valid || rw_data !== sampled_rw_data || rpt_ready !== sampled_rpt_ready)
      fail($sformatf("outputs moved between rising edges of core_clk: hd_valid %b->%b hd_tag %03h->%03h rw_valid %b->%b rpt_ready %b->%b",
                     sampled_hd_valid, hd_valid, sampled_hd_tag, hd_tag, sampled_rw_valid, rw_valid, sampled_rpt_ready, rpt_ready));
  endtask

  task automatic core_cycle();
    realtime edge_time;
    int edge_index;
    edge_time = $realtime - DRIVE_DELAY + core_period;
    edge_index = core_edges;
    core_samples++;
    sample_outputs();

    // nothing moves while rst_n is low
    if (!rst_n) begin
      if (core_samples > 2 && (hd_valid !== 1'b0 || rw_valid !== 1'b0 || rpt_ready !== 1'b0))
        fail($sformatf("during rst_n: hd_valid %b rw_valid %b rpt_ready %b", hd_valid, rw_valid, rpt_ready));
      hd_held = 0;
      rw_held = 0;
      header_quiet = 0;
      rpt_valid = presenting;
      hd_ready = 1;
      rw_ready = 1;
      return;
    end
    model.core_tick(edge_time);

    // hard decisions
    if (hd_valid && !hd_held) hd_offer_time = edge_time - core_period;
    if (hd_held) begin
      if (!hd_valid) fail("hd_valid fell before its word was taken");
      else if (hd_data !== hd_held_data || hd_tag !== hd_held_tag)
        fail($sformatf("hd_data/hd_tag changed from %08h/%03h to %08h/%03h while waiting for hd_ready",
                       hd_held_data, hd_held_tag, hd_data, hd_tag));
    end
    hd_ready = !hd_hold_low && chance(3, hd_ready_permille);
    if (hd_stall_cycles > 0) begin
      hd_ready = 0;
      hd_stall_cycles--;
    end
    if (hd_valid && hd_ready) begin
      sova_codeword done;
      if (hd_tag[5:0] == 0) first_word_seen(hd_tag, edge_time);
      done = model.hard_word(edge_time, hd_tag, hd_data, hd_offer_time);
      hd_held = 0;
      if (done != null) codeword_received(done);
      if (done != null && done.channel == hd_stop_channel && done.number == hd_stop_number) begin
        hd_hold_low = 1;
        hd_stop_number = -1;
      end
      if (hd_stall_word >= 0 && hd_tag[5:0] == hd_stall_word && hd_tag[9] == hd_stall_channel
          && model.sending != null && model.sending.number == hd_stall_number) begin
        hd_stall_cycles = 200;
        hd_stall_word = -1;
      end
    end else begin
      hd_held = hd_valid;
      hd_held_data = hd_data;
      hd_held_tag = hd_tag;
    end

    // rewrite requests
    if (rw_held) begin
      if (!rw_valid) fail("rw_valid fell before its request was taken");
      else if (rw_data !== rw_held_data) fail($sformatf("rw_data changed from %08h to %08h while waiting for rw_ready", rw_held_data, rw_data));
    end
    if (rw_valid && latency_armed && !rw_held) begin
      if (rw_data[15:0] == 16'(latency_number) && rw_data[16] == latency_channel && rw_data[18:17] != 2) begin
        int latency;
        latency = edge_index - 1 - latency_edge;
        if (latency > latency_worst) latency_worst = latency;
        latency_count++;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("rewrite request %08h came %0d core cycles after its last beat, more than %0d", rw_data, latency, LATENCY_LIMIT));
      end
      latency_armed = 0;
    end
    rw_ready = !rw_hold_low && chance(3, rw_ready_permille);
    if (!rw_ready) rw_low_cycles++;
    else rw_low_cycles = 0;
    if (rw_low_cycles >= 64) model.note_blocked(edge_time);
    if (rw_valid && rw_ready) begin
      check_not_graded(model.rewrite_request(edge_time, rw_data), rw_data);
      request_time[rw_data[16]][int'(rw_data[15:0])] = edge_time;
      request_reason[rw_data[16]][int'(rw_data[15:0])] = rw_data[18:17];
      check_probe(rw_data);
      requests_taken++;
      rw_held = 0;
    end else begin
      rw_held = rw_valid;
      rw_held_data = rw_data;
    end
    if (latency_armed && !rw_ready) latency_armed = 0;

    // rpt_ready low for a cycle after every header, and for 16 after a matched one
    if (header_quiet > 0) begin
      if (rpt_ready && header_matched)
        fail($sformatf("rpt_ready high %0d cycles after a matched header", 17 - header_quiet));
      else if (rpt_ready)
        fail("rpt_ready high in the cycle after an unmatched header");
      header_quiet--;
    end

    // report beats
    release_reports();
    if (!presenting && beat_kind.size() > 0 && !chance(3, rpt_idle_permille)) presenting = 1;
    rpt_valid = presenting;
    if (presenting) begin
      rpt_type = 2'(beat_kind[0]);
      rpt_data = beat_data[0];
      if (!rpt_ready) begin
        rpt_stall_cycles++;
        if (rpt_stall_cycles > rpt_stall_longest) rpt_stall_longest = rpt_stall_cycles;
      end else begin
        int kind;
        kind = beat_kind.pop_front();
        void'(beat_data.pop_front());
        mark_time[beat_mark[0]] = edge_time;
        mark_edge[beat_mark[0]] = edge_index;
        void'(beat_mark.pop_front());
        rpt_stall_cycles = 0;
        presenting = 0;
        model.report_beat(edge_time, kind, rpt_data);
        if (kind == 3) last_beat_taken(edge_index);
        if (kind == 1) begin
          header_matched = model.report_record != null;
          header_quiet = header_matched ? 16 : 1;
        end
      end
    end else begin
      rpt_type = '0;
      rpt_data = '0;
    end
  endtask

  // A codeword that the test expects graded must never be requested as not graded
  function automatic void check_not_graded(sova_codeword record, logic [31:0] data);
    if (record == null || data[18:17] != 2'd2 || !graded_plan[record.channel].exists(record.start_edge)) return;
    fail($sformatf("%s, %s at edge %0d, requested as not graded (rw_data %08h) %0.0f core cycles after its start",
                   record.name(), graded_plan[record.channel][record.start_edge], record.start_edge, data,
                   ($realtime - record.start_time) / core_period));
  endfunction

  // Every planned codeword was counted and graded
  function automatic void check_graded_plan();
    for (int lane = 0; lane < 2; lane++)
      foreach (graded_plan[lane][start]) begin
        sova_codeword found;
        found = null;
        foreach (model.channel[lane].records[number])
          if (model.channel[lane].records[number].start_edge == start) found = model.channel[lane].records[number];
        if (found == null)
          fail($sformatf("channel %0d: no codeword counted at edge %0d, %s", lane, start, graded_plan[lane][start]));
        else if (!found.graded)
          fail($sformatf("%s, %s at edge %0d, was not graded", found.name(), graded_plan[lane][start], start));
      end
  endfunction

  // Grade of a request whose value the test worked out by hand
  function automatic void check_probe(logic [31:0] data);
    int lane;
    int number;
    lane = data[16];
    number = data[15:0];
    if (!probe_grade[lane].exists(number)) return;
    probes_checked++;
    if (data[18:17] != 2'd1 || int'(data[31:19]) != probe_grade[lane][number])
      fail($sformatf("channel %0d codeword %0d, %s: request %08h, expected reason 1 with grade %0d",
                     lane, number, probe_label[lane][number], data, probe_grade[lane][number]));
    else
      $display("channel %0d codeword %0d, %s: grade %0d as expected", lane, number, probe_label[lane][number], data[31:19]);
  endfunction

  // Start a latency measurement when the request will meet nothing else
  function automatic void last_beat_taken(int edge_index);
    sova_codeword record;
    record = model.last_graded;
    if (record == null || !record.request_expected) return;
    model.last_graded = null;
    if (rw_valid || rw_held || !rw_ready || rw_ready_permille < 1000 || rw_hold_low) return;
    if (model.outstanding() != 1) return;
    latency_armed = 1;
    latency_edge = edge_index;
    latency_channel = record.channel;
    latency_number = record.number;
  endfunction

  // Time from a codeword's last word in the core to its first hard decision
  function automatic void first_word_seen(logic [9:0] tag, realtime now);
    sova_channel_model lane;
    lane = model.channel[tag[9]];
    for (int number = lane.next_unsent; number < lane.records.size(); number++) begin
      sova_codeword record;
      record = lane.records[number];
      if (!record.resolved) break;
      if (record.fate == FATE_INCOMPLETE || record.slot == SLOT_DISCARDED || record.slot == SLOT_NONE) continue;
      if (record.number % 8 == tag[8:6] && record.end_time > 0) begin
        int delay;
        delay = int'((now - record.end_time) / core_period);
        if (delay > first_word_delay_worst) first_word_delay_worst = delay;
      end
      break;
    end
  endfunction

  // rst_n changes just after a core edge and away from both channel edges
  task automatic wait_quiet_point();
    forever begin
      @(posedge core_clk);
      #(1.0);
      if ($realtime - last_edge_time[0] > 0.6 && last_edge_time[0] + channel_period[0] - $realtime > 0.6
          && $realtime - last_edge_time[1] > 0.6 && last_edge_time[1] + channel_period[1] - $realtime > 0.6) return;
    end
  endtask

  task automatic assert_reset();
    wait_quiet_point();
    rst_n = 0;
    start_reset();
  endtask

  // Reset the model and the bench's own port state. With core_clk stopped, core_cycle
  // cannot do its share, so it is done here too.
  task automatic start_reset();
    model.chip_reset();
    hd_held = 0;
    rw_held = 0;
    header_quiet = 0;
    beat_kind.delete();
    beat_data.delete();
    beat_mark.delete();
    presenting = 0;
    report_due.delete();
    report_channel.delete();
    report_number.delete();
    latency_armed = 0;
    planned_threshold = '{4, 8};
  endtask

  task automatic release_reset();
    wait_quiet_point();
    rst_n = 1;
  endtask

  // Count the rising edges of core_clk from the rise of rst_n to the first with rpt_ready high.
  task automatic check_core_release(string what);
    int released;
    int edges;
    released = core_edges;
    edges = 0;
    while (edges <= CORE_READY_EDGE && rpt_ready !== 1'b1) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      edges = core_edges - released;
    end
    if (rpt_ready !== 1'b1 || edges != CORE_READY_EDGE)
      fail($sformatf("%s: rpt_ready %b at rising edge %0d of core_clk after rst_n rose, expected its rise at edge %0d",
                     what, rpt_ready, edges, CORE_READY_EDGE));
    else
      $display("[%0t] %s: rpt_ready rose at rising edge %0d of core_clk after rst_n", $realtime, what, edges);
  endtask

  function automatic void check_outputs_low(string what);
    if (hd_valid !== 1'b0 || rw_valid !== 1'b0 || rpt_ready !== 1'b0)
      fail($sformatf("%s: hd_valid %b rw_valid %b rpt_ready %b, all must be low", what, hd_valid, rw_valid, rpt_ready));
  endfunction

  // Power-up: rst_n low with every clock running
  task automatic power_up();
    rst_n = 0;
    lock_level[0] = 0;
    lock_level[1] = 0;
    wait_core(12);
    release_reset();

    // set the limit near the grades at this noise, so that about half are requested
    void'(queue_beat(0, {4'd4, 12'd0, 16'(grade_limit)}));
  endtask

  // Wait until everything planned has happened and every request is in
  task automatic finish_run(realtime limit);
    realtime give_up_at;
    int quiet;
    for (int lane = 0; lane < 2; lane++) wait_edge(lane, last_planned_edge[lane] + 2000);
    $display("[%0t] %s: all planned codewords sent, waiting for reports and requests", $realtime, test_name);
    give_up_at = $realtime + limit;
    quiet = 0;
    while (quiet < 300 && $realtime < give_up_at) begin
      @(posedge core_clk);
      if (beat_kind.size() == 0 && report_due.size() == 0 && !presenting && !hd_valid && !rw_valid
          && model.outstanding() == 0 && model.sending == null) quiet++;
      else quiet = 0;
    end
    if (quiet < 300) begin
      string half_sent;
      half_sent = "no codeword half sent";
      if (model.sending != null) half_sent = $sformatf("%s half sent", model.sending.name());
      fail($sformatf("traffic did not settle: %0d beats queued, %0d reports due, %0d requests outstanding, hd_valid %b, rw_valid %b, %s",
                     beat_kind.size(), report_due.size(), model.outstanding(), hd_valid, rw_valid, half_sent));
    end
    wait_core(400);
    model.final_check();
    check_graded_plan();
    report_figures();
  endtask

  function automatic void report_figures();
    int delivered [2];
    int span [2];
    for (int lane = 0; lane < 2; lane++) begin
      delivered[lane] = model.channel[lane].delivered_words;
      $display("channel %0d: %0d codewords counted, %0d hard-decision words delivered", lane,
               model.channel[lane].records.size(), delivered[lane]);
    end
    for (int lane = 0; lane < 2; lane++) begin
      int graded;
      int reasons [4];
      int interrupted;
      graded = 0;
      interrupted = 0;
      for (int reason = 0; reason < 4; reason++) reasons[reason] = 0;
      foreach (model.channel[lane].records[number]) begin
        sova_codeword record;
        record = model.channel[lane].records[number];
        if (record.graded) graded++;
        if (record.fate == FATE_INCOMPLETE) interrupted++;
        if (record.requests > 0) reasons[record.request_reason]++;
      end
      $display("channel %0d: %0d graded, %0d interrupted; requests with reason 0, 1, 2: %0d, %0d, %0d",
               lane, graded, interrupted, reasons[0], reasons[1], reasons[2]);
    end
    $display("rewrite requests taken: %0d", requests_taken);
    if (throughput_first[0] >= 0 && throughput_first[1] >= 0) begin
      int lowest;
      lowest = -1;
      for (int lane = 0; lane < 2; lane++) begin
        int permille;
        span[lane] = throughput_last[lane] + CODEWORD - throughput_first[lane];
        permille = int'((longint'(delivered[lane]) * 32 * 1000) / span[lane]);
        $display("channel %0d: %0d bits over %0d channel cycles", lane, delivered[lane] * 32, span[lane]);
        if (lowest < 0 || permille < lowest) lowest = permille;
      end
      $display("FIGURE throughput_permille %0d", lowest);
    end
    if (stops_checked > 0)
      $display("stops checked: %0d, slowest request of an interrupted codeword %0d core cycles after lock was sampled low",
               stops_checked, stop_request_worst);
    if (held_request_worst >= 0)
      $display("held starts requested at most %0d core cycles after lock fell", held_request_worst);
    if (soft_stop_request_worst >= 0)
      $display("codewords in progress at a soft reset beat before a stop requested at most %0d core cycles after lock fell",
               soft_stop_request_worst);
    if (pair_first[0].size() + pair_first[1].size() + between_first[0].size() + between_first[1].size() > 0)
      $display("soft reset before a short stop: %0d steps with two beats, %0d graded; %0d steps with a beat just after lock rose, %0d graded",
               pair_first[0].size() + pair_first[1].size(), count_graded(pair_first),
               between_first[0].size() + between_first[1].size(), count_graded(between_first));
    if (latency_count > 0) begin
      $display("uncontended rewrite requests measured: %0d", latency_count);
      $display("FIGURE rewrite_latency_cycles %0d", latency_worst);
    end
  endfunction

  // Tests

  task automatic test_workload();
    int end_edge [2];
    $display("workload: eight codewords back to back on each channel");
    power_up();
    for (int lane = 0; lane < 2; lane++) begin
      plan_lock(lane, 30 + 3 * lane, 1);
      throughput_first[lane] = 40 + 5 * lane;
      end_edge[lane] = plan_codewords(lane, throughput_first[lane], 8);
      throughput_last[lane] = end_edge[lane] - CODEWORD;
    end
    for (int index = 1; index <= 4; index++) begin
      wait_edge(0, 40 + index * 2 * CODEWORD - 10);
      $display("[%0t] workload: %0d codewords started on channel 0, %0d rewrite requests", $realtime, index * 2, requests_taken);
    end
    finish_run(200000);
  endtask

  // Six stops per channel, each at a chosen point of a codeword
  task automatic plan_stops(int lane);
    int start;
    int around_last [$];

    // lock low when rst_n rises, then a start on the first sample taken with lock high
    start = 30 + 2 * lane;
    plan_lock_delay(lane, start, 1, random_input_delay());
    graded_plan[lane][start] = "first codeword after rst_n";

    // both sides of the last-word edge on each channel, over the two seeds
    around_last = (lane + seed) % 2 == 0 ? '{0, 1, -2} : '{-1, 2, 1};
    for (int stop = 0; stop < 6; stop++) begin
      int third;
      int kind;
      int fall;
      int running;
      int relock;
      real pause;
      third = plan_codewords(lane, start, 3) - CODEWORD;
      kind = (stop + seed + lane) % 3;
      case (kind)
        0: fall = third + random_range(3, 1, 45);
        1: fall = third + 1958 + around_last.pop_front();
        default: fall = third + 70 + 32 * random_range(3, 0, 57) + random_range(3, 0, 31);
      endcase
      plan_lock_delay(lane, fall, 0, random_input_delay());
      running = random_range(3, 0, 6);
      pause = 1500.0 + random_range(3, 0, 4500) + random_range(3, 0, 999) / 1000.0;
      plan_pause(lane, fall + running, pause);
      relock = fall + running + random_range(3, 1, 16);
      plan_lock_delay(lane, relock, 1, random_input_delay());

      // every other restart starts a codeword on the first sample taken with lock high
      if (stop % 2 == 1) start = relock;
      else start = relock + (random_range(3, 0, 3) == 3 ? random_range(3, 3, 40) : random_range(3, 0, 2));
      graded_plan[lane][start] = "first codeword after lock";
      $display("channel %0d stop %0d: lock low from edge %0d (%0d after the start at %0d), clock stopped %0.1f ns, lock high from %0d, next start %0d",
               lane, stop, fall, fall - third, third, pause, relock, start);
    end
    void'(plan_codewords(lane, start, 2));
  endtask

  task automatic test_stop_restart();
    $display("stop_restart: six clock stops per channel, seed %0d", seed);
    power_up();
    plan_stops(0);
    plan_stops(1);
    fork
      for (int lane = 0; lane < 2; lane++)
        fork
          automatic int which = lane;
          begin
            for (int step = 1; step <= 4; step++) begin
              wait_edge(which, step * 10000);
              $display("[%0t] stop_restart: channel %0d at edge %0d, %0d codewords counted", $realtime, which, step * 10000,
                       model.channel[which].records.size());
            end
          end
        join_none
    join_none
    finish_run(200000);
  endtask

  task automatic test_reset_chip();
    int first [2];
    int mark;
    $display("reset_chip: rst_n alone in mid-traffic");
    power_up();
    for (int lane = 0; lane < 2; lane++) begin
      plan_lock(lane, 30 + 3 * lane, 1);
      void'(plan_codewords(lane, 40 + 9 * lane, 3));
    end

    // wait for a codeword halfway out on the hard-decision port
    wait_edge(0, 40 + 2 * CODEWORD + 700);
    while (!(hd_valid && hd_tag[5:0] > 20)) @(posedge core_clk);
    $display("[%0t] reset_chip: rst_n asserted while a codeword goes out", $realtime);
    assert_reset();

    // hold a configuration beat on the port across the reset
    mark = queue_beat(0, {4'd2, 12'd0, 4'd1, 4'd1, 4'd10, 4'd5});
    presenting = 1;
    rpt_valid = 1;
    rpt_type = 2'd0;
    rpt_data = beat_data[0];
    for (int lane = 0; lane < 2; lane++) begin
      int later [$];
      foreach (start_plan[lane][edge_index])
        if (edge_index >= edge_count[lane]) later.push_back(edge_index);
      foreach (later[index]) start_plan[lane].delete(later[index]);
    end
    #(121.0);
    release_reset();

    // start a codeword at the first edge that each channel's reset lets through
    for (int lane = 0; lane < 2; lane++) begin
      int released;
      released = edge_count[lane];
      first[lane] = released + 2;
      void'(plan_codewords(lane, first[lane], 2));
      $display("channel %0d: first edge after rst_n rises is %0d, start planned at %0d", lane, released, first[lane]);
    end
    check_core_release("reset_chip, clocks running");
    wait_mark(mark);
    $display("[%0t] reset_chip: configuration beat taken at core edge %0d", $realtime, mark_edge[mark]);

    // stop both channels just after the header of their second codeword
    for (int lane = 0; lane < 2; lane++) hold_plan[lane][first[lane] + CODEWORD + 44] = 1;
    stopped_reset();
    finish_run(200000);
  endtask

  // Stop all three clocks in mid-traffic, pulse rst_n, and release it before any clock runs again.
  task automatic stopped_reset();
    int restart [2];
    int waited;
    bit quiet;
    wait (channel_held[0] && channel_held[1]);
    waited = 0;
    while (!(hd_valid === 1'b1 && rpt_ready === 1'b1) && waited < 400) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      waited++;
    end
    if (hd_valid !== 1'b1 || rpt_ready !== 1'b1)
      fail("reset_chip: hd_valid and rpt_ready were never high together, so the stopped-clock reset shows nothing");
    core_hold = 1;
    wait (core_held);
    $display("[%0t] reset_chip: every clock stopped with hd_valid and rpt_ready high, rst_n asserted", $realtime);
    rst_n = 0;
    start_reset();
    #(40.0);
    check_outputs_low("reset_chip, rst_n low with every clock stopped");
    #(40.0);
    rst_n = 1;
    #(40.0);
    check_outputs_low("reset_chip, rst_n high with every clock still stopped");
    core_hold = 0;
    check_core_release("reset_chip, core_clk restarted after rst_n");

    // Nothing has been counted since the reset, so nothing may leave while the channels stay stopped.
    quiet = 1;
    repeat (300) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (quiet && (hd_valid !== 1'b0 || rw_valid !== 1'b0)) begin
        fail($sformatf("reset_chip: hd_valid %b rw_valid %b (rw_data %08h) after a reset taken with the channel clocks stopped",
                       hd_valid, rw_valid, rw_data));
        quiet = 0;
      end
    end

    // Restart the channels at unrelated phases. Channel 0 gets a start on the edge that its
    // reset still holds, channel 1 one on the first edge that its reset lets through.
    for (int lane = 0; lane < 2; lane++) restart[lane] = edge_count[lane];
    plan_start(0, restart[0] + 1);
    void'(plan_codewords(0, restart[0] + 60, 2));
    void'(plan_codewords(1, restart[1] + 2, 2));
    $display("[%0t] reset_chip: channels restart at edges %0d and %0d; starts at %0d (not counted) and %0d on channel 0, %0d on channel 1",
             $realtime, restart[0], restart[1], restart[0] + 1, restart[0] + 60, restart[1] + 2);
    channel_held[0] = 0;
    #(4.3);
    channel_held[1] = 0;
  endtask

  task automatic test_reset_lock();
    int stop_start [2];
    int late_stop_start [2];
    $display("reset_lock: each channel's lock dropped alone with its clock running, short stops in and at the end of bursts, then with its clock stopped as lock falls, twice in a codeword, six times just after relock and seventeen times just after a soft reset beat, four of them with the clock running, then nineteen times just after a waiting soft reset beat and thirteen times just after a beat taken as lock rose, each with the clock running");
    power_up();
    for (int lane = 0; lane < 2; lane++) begin
      int held_end;
      stop_start[lane] = plan_short_stops(lane, plan_lock_drops(lane));
      late_stop_start[lane] = plan_stopped_drop(lane, stop_start[lane], 700);
      held_end = plan_stopped_drop(lane, late_stop_start[lane], 20);
      void'(plan_held_starts(lane, held_end + 100, lane == 0 ? '{0, 2, 6, 10, 14, 17} : '{1, 4, 8, 12, 15, 17}));
    end
    fork
      check_stops_without_edge(0, stop_start[0], late_stop_start[0]);
      check_stops_without_edge(1, stop_start[1], late_stop_start[1]);
    join

    // soft reset beats just before a stop, one channel at a time
    for (int lane = 0; lane < 2; lane++) begin
      wait_edge(lane, last_planned_edge[lane]);
      soft_resets_before_stops(lane);
    end

    // a waiting soft reset beat, and a beat just after lock rises, each before a short stop
    for (int lane = 0; lane < 2; lane++) begin
      wait_edge(lane, last_planned_edge[lane]);
      soft_reset_pairs_before_stops(lane);
      soft_resets_between_stops(lane);
    end
    finish_run(200000);
  endtask

  task automatic check_stops_without_edge(int lane, int first, int second);
    check_stop_without_edge(lane, first);
    check_stop_without_edge(lane, second);
    check_held_starts(lane);
  endtask

  // Lock falls some edges into a codeword, at the falling edge after which the clock stops,
  // so no rising edge samples it until the restart. It rises again 250 edges after the
  // restart, with a start on that edge. Returns the edge after the two codewords that follow.
  function automatic int plan_stopped_drop(int lane, int start, int into);
    int hold;
    int relock;
    plan_start(lane, start);
    hold = start + into + 3 * lane;
    plan_lock(lane, hold + 1, 0);
    hold_plan[lane][hold] = 1;
    relock = hold + 1 + 250;
    plan_lock(lane, relock, 1);
    graded_plan[lane][relock] = "first codeword after a stop with the clock stopped as lock fell";
    return plan_codewords(lane, relock, 2);
  endfunction

  task automatic check_stop_without_edge(int lane, int start);
    int number;
    realtime fell;
    wait (channel_held[lane]);
    fell = $realtime;
    number = model.channel[lane].records.size() - 1;
    if (number < 0 || model.channel[lane].records[number].start_edge != start || channel_lock[lane] !== 1'b0)
      fail($sformatf("reset_lock: channel %0d did not stop with lock low in the codeword that starts at edge %0d", lane, start));
    $display("[%0t] reset_lock: channel %0d clock stopped as lock fell, in codeword %0d", $realtime, lane, number);

    // The datapath reset must assert without a clock edge, so the core requests the codeword while the clock is stopped.
    #(400 * core_period);
    if (!request_time[lane].exists(number) || request_time[lane][number] < fell || request_reason[lane][number] != 2)
      fail($sformatf("reset_lock: channel %0d codeword %0d not requested as interrupted within 400 core cycles of lock falling, with no rising edge of its clock since",
                     lane, number));
    else
      $display("[%0t] reset_lock: channel %0d codeword %0d requested %0.0f core cycles after lock fell, clock still stopped",
               $realtime, lane, number, (request_time[lane][number] - fell) / core_period);
    #(1000.0);
    channel_held[lane] = 0;
  endtask

  // Relocks that each start a codeword on the first sample taken with lock high, with lock
  // falling k edges later at the falling edge after which the clock stops. The start is still
  // tentative in the core's copy of the count, because the status has not been high for 16
  // channel cycles. Each restart keeps lock low for a few edges. Returns the edge after the two
  // codewords that follow the last relock.
  function automatic int plan_held_starts(int lane, int first, int held [$]);
    int relock;
    plan_lock_delay(lane, first, 0, random_input_delay());
    relock = first + random_range(3, 4, 12);
    foreach (held[index]) begin
      int hold;
      plan_lock_delay(lane, relock, 1, random_input_delay());
      plan_start(lane, relock);
      hold = relock + held[index];
      plan_lock_delay(lane, hold + 1, 0, random_input_delay());
      hold_plan[lane][hold] = 1;
      held_start[lane].push_back(relock);
      held_edges[lane].push_back(held[index]);
      $display("channel %0d: start on the first sample after lock at edge %0d, clock stopped as lock falls %0d edges later",
               lane, relock, held[index]);
      relock = hold + 1 + random_range(3, 2, 6);
    end
    plan_lock_delay(lane, relock, 1, random_input_delay());
    graded_plan[lane][relock] = "first codeword after the held starts";
    return plan_codewords(lane, relock, 2);
  endfunction

  // The held start must be requested within the stop limit of lock falling, while the clock is still
  // stopped. The clock restarts about 3 us after lock fell, at a random core phase.
  task automatic check_held_starts(int lane);
    foreach (held_start[lane][index]) begin
      int number;
      int cycles;
      realtime fell;
      wait_held(lane);
      fell = lock_drop_time[lane];
      number = model.channel[lane].records.size() - 1;
      if (number < 0 || model.channel[lane].records[number].start_edge != held_start[lane][index] || channel_lock[lane] !== 1'b0)
        fail($sformatf("channel %0d did not stop with lock low in the codeword that starts at edge %0d",
                       lane, held_start[lane][index]));

      // wait for the request with the clock stopped
      while (!(request_time[lane].exists(number) && request_time[lane][number] >= fell)
             && $realtime - fell < (STOP_REQUEST_LIMIT + 1) * core_period) begin
        @(posedge core_clk);
        #(DRIVE_DELAY);
      end
      if (!request_time[lane].exists(number) || request_time[lane][number] < fell || request_reason[lane][number] != 2) begin
        fail($sformatf("channel %0d codeword %0d, started at edge %0d on the first sample after lock, lock falling %0d edges later with the clock stopped: not requested with reason 2 within %0d core cycles",
                       lane, number, held_start[lane][index], held_edges[lane][index], STOP_REQUEST_LIMIT));
      end else begin
        cycles = int'((request_time[lane][number] - fell) / core_period);
        if (cycles > held_request_worst) held_request_worst = cycles;
        $display("[%0t] channel %0d codeword %0d, held %0d edges after its start: requested %0d core cycles after lock fell, clock stopped",
                 $realtime, lane, number, held_edges[lane][index], cycles);
      end

      // restart the clock
      #(fell + 3000.0 + random_range(3, 0, 13333) / 1000.0 - $realtime);
      channel_held[lane] = 0;
    end
  endtask

  // Soft resets whose beat is taken a few core cycles after lock rises, before the core can have
  // seen the status rise, each cutting the codeword that starts on the first sample after lock
  task automatic soft_resets_at_lock(int lane, int count);
    int idle_permille;
    idle_permille = rpt_idle_permille;
    rpt_idle_permille = 0;
    for (int step = 0; step < count; step++) begin
      int fall;
      int relock;
      int mark;
      int cycles;
      int next;

      // drop lock with the clock running once the last codeword is out and graded, then relock with a start
      wait_core(300);
      wait_reports_done();
      fall = edge_count[lane] + 20;
      relock = fall + random_range(3, 8, 40);
      plan_lock_delay(lane, fall, 0, random_input_delay());
      plan_lock_delay(lane, relock, 1, random_input_delay());
      plan_start(lane, relock);

      // queue the beat on the edge before lock rises, or some core cycles after
      wait_edge(lane, relock - 1);
      if (step % 6 != 0) begin
        wait_lock_rise(lane);
        wait_core(step % 6 - 1);
      end
      mark = queue_beat(0, {4'd5, 26'd0, 2'(1 << lane)});
      wait_mark(mark);
      cycles = int'($floor((mark_time[mark] - lock_rise_time[lane]) / core_period)) + 1;

      // the first codeword more than 40 edges after the beat must be graded
      next = edge_count[lane] + 45;
      void'(plan_codewords(lane, next, 1));
      graded_plan[lane][next] = "first codeword more than 40 edges after a soft reset taken just after lock rose";
      cut_start[lane].push_back(relock);
      cut_beat_cycles[lane].push_back(cycles);
      $display("[%0t] channel %0d: start at edge %0d on the first sample after lock, soft reset beat taken at the %0d core edge after lock rose; next start %0d",
               $realtime, lane, relock, cycles, next);
      wait_edge(lane, next + CODEWORD + 60);
    end
    rpt_idle_permille = idle_permille;
  endtask

  // Every start cut by a soft reset just after lock was requested as not graded
  function automatic void check_cuts();
    for (int lane = 0; lane < 2; lane++)
      foreach (cut_start[lane][index]) begin
        sova_codeword found;
        found = null;
        foreach (model.channel[lane].records[number])
          if (model.channel[lane].records[number].start_edge == cut_start[lane][index]) found = model.channel[lane].records[number];
        if (found == null)
          fail($sformatf("channel %0d: no codeword counted at edge %0d, the first sample after lock", lane, cut_start[lane][index]));
        else if (found.graded || found.requests != 1 || found.request_reason != 2)
          fail($sformatf("%s, started at edge %0d with a soft reset beat at the %0d core edge after lock rose: %s, expected one request with reason 2",
                         found.name(), cut_start[lane][index], cut_beat_cycles[lane][index],
                         found.graded ? "graded" : $sformatf("%0d requests, reason %0d", found.requests, found.request_reason)));
        else
          $display("%s, soft reset beat at the %0d core edge after lock rose: requested with reason 2",
                   found.name(), cut_beat_cycles[lane][index]);
      end
  endfunction

  // Soft reset beats each followed by a stop. Lock falls 0 to 3 channel cycles after the beat
  // is taken, the clock stops after one or two edges that sample lock low, restarts 1.5 to 4 us
  // later, and lock rises after one to three edges, with a start on the first locked sample or
  // on one of the next two edges. The codeword in progress must be requested with reason 2 by
  // the time the clock restarts, and the first codeword after lock must be graded. The first
  // step launches lock's fall on the first edge after the beat, stops the clock after one edge,
  // raises lock after the third edge of the restart and starts on the first locked sample. The
  // last four steps keep the clock running, with lock low for one or two edges, a stop that the
  // core's lock synchronizer may miss.
  task automatic soft_resets_before_stops(int lane);
    int fall_cycles [17] = '{0, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 0, 1};
    int low_edges [17] = '{1, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 1, 2, 2};
    int rise_edges [17] = '{3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 0, 0, 0, 0};
    int start_edges [17] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 0, 0, 1, 0};
    int idle_permille;
    idle_permille = rpt_idle_permille;
    rpt_idle_permille = 0;
    for (int step = 0; step < 17; step++) begin
      bit halted;
      int start;
      int mark;
      int launch;
      int hold;
      int relock;
      int first;
      int number;
      realtime taken;
      realtime next_time;
      realtime fell;
      sova_codeword found;

      // a codeword in progress, far from its end, when the beat is taken
      wait_core(300);
      wait_reports_done();
      start = edge_count[lane] + 20;
      plan_start(lane, start);
      wait_edge(lane, start + 200 + random_range(3, 0, 600));
      mark = queue_beat(0, {4'd5, 26'd0, 2'(1 << lane)});
      wait_mark(mark);
      taken = mark_time[mark];

      // launch lock's fall on the first edge at least fall_cycles channel cycles after the beat
      launch = edge_count[lane];
      next_time = last_edge_time[lane] + channel_period[lane];
      while (next_time < taken + fall_cycles[step] * channel_period[lane]) begin
        launch++;
        next_time += channel_period[lane];
      end
      halted = step < 13;
      plan_lock_delay(lane, launch + 1, 0, random_input_delay());
      hold = launch + low_edges[step];
      if (halted) hold_plan[lane][hold] = 1;
      relock = hold + rise_edges[step] + 1;
      plan_lock_delay(lane, relock, 1, random_input_delay());
      first = relock + start_edges[step];
      void'(plan_codewords(lane, first, 1));
      graded_plan[lane][first] = $sformatf("first codeword after lock, %0d edges after it rose, following a soft reset beat %0d channel cycles before lock fell",
                                           start_edges[step], fall_cycles[step]);
      $display("[%0t] channel %0d: soft reset beat taken at %0t in the codeword that starts at edge %0d; lock launched low at edge %0d, %s edge %0d, lock high at edge %0d, next start %0d",
               $realtime, lane, taken, start, launch, halted ? "clock stopped after" : "clock running, lock low up to", hold, relock, first);

      // the codeword in progress is requested, while the clock is stopped if it stops
      if (halted) wait_held(lane);
      else wait_edge(lane, launch + 1);
      fell = lock_drop_time[lane];
      found = null;
      number = -1;
      foreach (model.channel[lane].records[index])
        if (model.channel[lane].records[index].start_edge == start) begin
          found = model.channel[lane].records[index];
          number = index;
        end
      while (found != null && !(request_time[lane].exists(number) && request_time[lane][number] >= taken)
             && $realtime - fell < (STOP_REQUEST_LIMIT + 1) * core_period) begin
        @(posedge core_clk);
        #(DRIVE_DELAY);
      end
      if (found == null)
        fail($sformatf("channel %0d: no codeword counted at edge %0d, in progress at a soft reset beat before a stop", lane, start));
      else if (!request_time[lane].exists(number) || request_time[lane][number] < taken || request_reason[lane][number] != 2)
        fail($sformatf("%s, in progress at a soft reset beat %0d channel cycles before lock fell: not requested with reason 2 within %0d core cycles of lock falling%s",
                       found.name(), fall_cycles[step], STOP_REQUEST_LIMIT, halted ? ", with the clock stopped" : ""));
      else begin
        int cycles;
        cycles = int'((request_time[lane][number] - fell) / core_period);
        if (halted && cycles > soft_stop_request_worst) soft_stop_request_worst = cycles;
        $display("[%0t] %s requested with reason 2, %0d core cycles after lock fell%s",
                 $realtime, found.name(), cycles, halted ? ", clock stopped" : "");
      end

      // restart the clock and let the first codeword after lock run to its end
      if (halted) begin
        #(fell + 1500.0 + random_range(3, 0, 2500) - $realtime);
        channel_held[lane] = 0;
      end
      wait_edge(lane, first + CODEWORD + 60);
    end
    rpt_idle_permille = idle_permille;
  endtask

  // How many of the codewords at the given start edges were graded
  function automatic int count_graded(int starts [2][$]);
    int graded;
    graded = 0;
    for (int lane = 0; lane < 2; lane++)
      foreach (starts[lane][index]) begin
        sova_codeword found;
        found = record_at(lane, starts[lane][index]);
        if (found != null && found.graded) graded++;
      end
    return graded;
  endfunction

  // The codeword counted at a start edge, or null
  function automatic sova_codeword record_at(int lane, int start);
    sova_codeword found;
    found = null;
    foreach (model.channel[lane].records[index])
      if (model.channel[lane].records[index].start_edge == start) found = model.channel[lane].records[index];
    return found;
  endfunction

  // Lock launched low on the first edge at least cycles channel cycles after a time, a given time
  // after that edge or anywhere in the input budget if none is given; returns the edge that
  // samples it low first
  function automatic int plan_fall_after(int lane, realtime after, int cycles, real delay = -1.0);
    int launch;
    realtime next_time;
    launch = edge_count[lane];
    next_time = last_edge_time[lane] + channel_period[lane];
    while (next_time < after + cycles * channel_period[lane]) begin
      launch++;
      next_time += channel_period[lane];
    end
    plan_lock_delay(lane, launch + 1, 0, delay < 0.0 ? random_input_delay() : delay);
    return launch + 1;
  endfunction

  // Two soft reset beats a few core cycles apart in a codeword, the second while the first is
  // still being returned, then lock low at one to three edges with the clock running, falling 0 to
  // 5 channel cycles after the second beat. A start comes on the first locked sample or on one of
  // the next two edges, and that codeword must be graded. The stop is short enough that the core's
  // lock synchronizer may miss it, and the status is low from the first soft reset on. The last
  // step takes the beats 5 core cycles apart and launches lock low 1 ps after the first edge after
  // the second, for one edge, with a start on the first locked sample.
  task automatic soft_reset_pairs_before_stops(int lane);
    int idle_permille;
    idle_permille = rpt_idle_permille;
    rpt_idle_permille = 0;
    for (int step = 0; step < 19; step++) begin
      int gap;
      int fall_cycles;
      int low_edges;
      int start_edges;
      int start;
      int first_mark;
      int second_mark;
      int fall;
      int relock;
      int first;
      realtime taken;
      sova_codeword found;
      gap = step == 18 ? 5 : 2 + step % 5;
      fall_cycles = step == 18 ? 0 : step % 6;
      low_edges = step == 18 ? 1 : 1 + (step / 6) % 3;
      start_edges = step == 18 ? 0 : (step + step / 6) % 3;

      // a codeword in progress, far from its end, when the first beat is taken
      wait_core(300);
      wait_reports_done();
      start = edge_count[lane] + 20;
      plan_start(lane, start);
      wait_edge(lane, start + 200 + random_range(3, 0, 600));
      first_mark = queue_beat(0, {4'd5, 26'd0, 2'(1 << lane)});
      wait_mark(first_mark);
      wait_core(gap - 1);
      second_mark = queue_beat(0, {4'd5, 26'd0, 2'(1 << lane)});
      wait_mark(second_mark);
      taken = mark_time[second_mark];

      // lock low at low_edges edges with the clock running, then the first codeword after lock
      fall = plan_fall_after(lane, taken, fall_cycles, step == 18 ? 0.001 : -1.0);
      relock = fall + low_edges;
      plan_lock_delay(lane, relock, 1, random_input_delay());
      first = relock + start_edges;
      void'(plan_codewords(lane, first, 1));
      pair_first[lane].push_back(first);
      graded_plan[lane][first] = $sformatf("first codeword after lock, %0d edges after it rose, following two soft reset beats %0d core cycles apart, the second %0d channel cycles before lock fell for %0d edges with the clock running",
                                           start_edges, int'((mark_time[second_mark] - mark_time[first_mark]) / core_period), fall_cycles, low_edges);
      $display("[%0t] channel %0d: soft reset beats taken at %0t and %0t in the codeword that starts at edge %0d; lock low at edges %0d to %0d, clock running; next start %0d",
               $realtime, lane, mark_time[first_mark], taken, start, fall, relock - 1, first);
      wait_edge(lane, first + CODEWORD + 60);

      // the codeword that the first beat cut was requested with reason 2
      found = record_at(lane, start);
      if (found == null)
        fail($sformatf("channel %0d: no codeword counted at edge %0d, in progress at two soft reset beats before a stop", lane, start));
      else if (found.graded || found.requests != 1 || found.request_reason != 2)
        fail($sformatf("%s, in progress at two soft reset beats before a stop: %s, expected one request with reason 2", found.name(),
                       found.graded ? "graded" : $sformatf("%0d requests, reason %0d", found.requests, found.request_reason)));
    end
    rpt_idle_permille = idle_permille;
  endtask

  // A stop with the clock running, a soft reset beat taken one to three channel cycles after lock
  // rises, and a second stop of one to three edges that starts within one channel cycle of the
  // beat. A start comes on the first locked sample after the second stop or on one of the next two
  // edges, and that codeword must be graded. The first stop is long in even steps, so that the core
  // has seen it before the beat, and one to three edges in odd steps. The last step takes the beat
  // about 3 channel cycles after lock rises from a stop of 8 to 30 edges and launches lock low 1 ps
  // after the first edge after it, for two edges, with a start on the second locked sample.
  task automatic soft_resets_between_stops(int lane);
    int idle_permille;
    idle_permille = rpt_idle_permille;
    rpt_idle_permille = 0;
    for (int step = 0; step < 13; step++) begin
      int rise_cycles;
      int fall_cycles;
      int low_edges;
      int start_edges;
      int earlier;
      int earlier_fall;
      int earlier_relock;
      int mark;
      int fall;
      int relock;
      int first;
      realtime taken;
      rise_cycles = step == 12 ? 3 : 1 + step % 3;
      fall_cycles = step == 12 ? 0 : (step / 3) % 2;
      low_edges = step == 12 ? 2 : 1 + (step + step / 3) % 3;
      start_edges = step == 12 ? 1 : (step / 2) % 3;
      earlier = step % 2 == 0 ? random_range(3, 8, 30) : 1 + (step / 2) % 3;

      // the earlier stop, with no codeword in progress
      wait_core(300);
      wait_reports_done();
      earlier_fall = edge_count[lane] + 20;
      earlier_relock = earlier_fall + earlier;
      plan_lock_delay(lane, earlier_fall, 0, random_input_delay());
      plan_lock_delay(lane, earlier_relock, 1, random_input_delay());

      // The beat, queued 20 ns before rise_cycles channel cycles after lock rose, or as it rose,
      // since the report stream takes a beat one to two core cycles after it is queued
      wait_lock_rise(lane);
      if (rise_cycles * channel_period[lane] > 20.0) #(rise_cycles * channel_period[lane] - 20.0);
      mark = queue_beat(0, {4'd5, 26'd0, 2'(1 << lane)});
      wait_mark(mark);
      taken = mark_time[mark];
      if (taken < lock_rise_time[lane])
        fail($sformatf("channel %0d: the soft reset beat at %0t was not taken after lock rose at edge %0d", lane, taken, earlier_relock));

      // the second stop and the first codeword after it
      fall = plan_fall_after(lane, taken, fall_cycles, step == 12 ? 0.001 : -1.0);
      relock = fall + low_edges;
      plan_lock_delay(lane, relock, 1, random_input_delay());
      first = relock + start_edges;
      void'(plan_codewords(lane, first, 1));
      between_first[lane].push_back(first);
      graded_plan[lane][first] = $sformatf("first codeword after lock, %0d edges after it rose, following a soft reset beat %0.1f ns after lock rose from a stop of %0d edges and %0d channel cycles before lock fell for %0d edges with the clock running",
                                           start_edges, taken - lock_rise_time[lane], earlier, fall_cycles, low_edges);
      $display("[%0t] channel %0d: lock low at edges %0d to %0d, soft reset beat taken at %0t, %0.1f ns after lock rose; lock low at edges %0d to %0d, clock running; next start %0d",
               $realtime, lane, earlier_fall, earlier_relock - 1, taken, taken - lock_rise_time[lane], fall, relock - 1, first);
      wait_edge(lane, first + CODEWORD + 60);
    end
    rpt_idle_permille = idle_permille;
  endtask

  function automatic int plan_lock_drops(int lane);
    int start;
    int fall;
    int relock;
    int last_word [2];
    start = 40 + 6 * lane;
    plan_lock(lane, 30 + 2 * lane, 1);

    // a drop at every offset within a packer word, each restart taking a start on its first edge
    for (int offset = 0; offset < 32; offset++) begin
      plan_start(lane, start);
      fall = start + 70 + 32 * ((offset + lane) % 3) + offset;
      plan_lock(lane, fall, 0);
      relock = fall + 34 + random_range(3, 0, 6);
      plan_lock(lane, relock, 1);
      start = relock;
      if (offset == 15) begin
        graded_plan[lane][start] = "first codeword after lock";
        start = plan_codewords(lane, start, 2);
      end
    end

    // drops around the last word of a codeword
    last_word[0] = lane == 0 ? 0 : -1;
    last_word[1] = lane == 0 ? 1 : 2;
    for (int index = 0; index < 2; index++) begin
      plan_start(lane, start);
      fall = start + 1958 + last_word[index];
      plan_lock(lane, fall, 0);
      relock = fall + 40;
      plan_lock(lane, relock, 1);
      start = relock;
    end

    // a drop of two edges, and a start while lock is still low
    plan_start(lane, start);
    fall = start + 900;
    plan_lock(lane, fall, 0);
    plan_lock(lane, fall + 2, 1);
    start = fall + 2;
    plan_start(lane, start);
    fall = start + 500;
    plan_lock(lane, fall, 0);
    relock = fall + 45;
    plan_start(lane, relock - 1);
    plan_lock(lane, relock, 1);
    graded_plan[lane][relock + 3] = "first codeword after lock";
    return plan_codewords(lane, relock + 3, 2);
  endfunction

  // Short stops with the clock running, lock's fall placed across the input budget. Most fall at
  // the edge after a FIFO write, so that the write reaches the core while the status is low.
  function automatic int plan_short_stops(int lane, int first);
    real fall_delay [6] = '{4.8, 0.5, 4.55, 2.5, 3.6, 1.9};
    int start;
    start = first;

    // one edge low in the last codeword of a burst, with no start after it
    for (int stop = 0; stop < 6; stop++) begin
      int offset;
      int fall;
      offset = 46 + 8 * random_range(3, 0, 232);
      if (stop == 0) offset = 2;
      if (stop == 5) offset = 1902;
      plan_start(lane, start);
      fall = start + offset;
      plan_lock_delay(lane, fall, 0, fall_delay[stop]);
      plan_lock_delay(lane, fall + 1, 1, random_input_delay());
      $display("channel %0d: lock low at edge %0d alone, %0d into the last codeword of a burst, falling %0.2f ns after the edge before",
               lane, fall, offset, fall_delay[stop]);
      start = fall + 300;
    end

    // one to four edges low in every other codeword of a burst; the codeword after each must be graded
    for (int stop = 0; stop < 8; stop++) begin
      int offset;
      int width;
      int fall;
      int next;
      offset = stop == 7 ? 71 + 32 * random_range(3, 0, 57) : 46 + 8 * random_range(3, 0, 232);
      width = stop % 2 == 0 ? 1 : 2 + (stop / 2) % 3;
      plan_start(lane, start);
      fall = start + offset;
      plan_lock_delay(lane, fall, 0, fall_delay[(stop + 3) % 6]);
      plan_lock_delay(lane, fall + width, 1, random_input_delay());
      next = start + CODEWORD;
      void'(plan_codewords(lane, next, 1));
      graded_plan[lane][next] = $sformatf("first codeword after lock was low at %0d edges", width);
      $display("channel %0d: lock low at edges %0d to %0d, %0d into a codeword, falling %0.2f ns after the edge before; next start %0d",
               lane, fall, fall + width - 1, offset, fall_delay[(stop + 3) % 6], next);
      start = next + CODEWORD;
    end

    // A start on the first edge after a one-edge stop, cut before its header by another. The
    // count of such a start reaches the core only after the status has been high for a while.
    for (int stop = 0; stop < 3; stop++) begin
      int fall;
      int cut;
      int next;
      plan_start(lane, start);
      fall = start + 46 + 8 * random_range(3, 0, 200);
      plan_lock_delay(lane, fall, 0, fall_delay[stop]);
      plan_lock_delay(lane, fall + 1, 1, random_input_delay());
      plan_start(lane, fall + 1);
      cut = fall + 4 + 6 * stop;
      plan_lock_delay(lane, cut, 0, fall_delay[stop + 3]);
      plan_lock_delay(lane, cut + 1, 1, random_input_delay());
      next = cut + 21;
      void'(plan_codewords(lane, next, 1));
      graded_plan[lane][next] = "first codeword after a stop that cut a codeword before its header";
      $display("channel %0d: start at edge %0d just after lock rose, lock low at edge %0d alone; next start %0d",
               lane, fall + 1, cut, next);
      start = next + CODEWORD;
    end
    return plan_codewords(lane, start, 1);
  endfunction

  task automatic test_reset_soft();
    $display("reset_soft: each channel's soft reset in mid-traffic, with starts swept across its end, then just after lock and just before a stop, then a waiting beat and a beat just after lock rises, each before a short stop");
    power_up();
    for (int lane = 0; lane < 2; lane++) plan_lock(lane, 30 + 4 * lane, 1);
    fork
      for (int lane = 0; lane < 2; lane++)
        fork
          automatic int which = lane;
          soft_reset_sweep(which);
        join_none
    join_none
    while (!sweep_done[0] || !sweep_done[1]) @(posedge core_clk);

    // reset both channels with one beat, each in the middle of a codeword
    begin
      int joint [2];
      int mark;
      for (int lane = 0; lane < 2; lane++) wait_edge(lane, last_planned_edge[lane] + 100);
      for (int lane = 0; lane < 2; lane++) begin
        joint[lane] = edge_count[lane] + 20;
        plan_start(lane, joint[lane]);
      end
      wait_edge(0, joint[0] + 600);
      mark = queue_beat(0, {4'd5, 26'd0, 2'b11});
      wait_mark(mark);
      $display("[%0t] reset_soft: both channels reset by one beat", $realtime);
      for (int lane = 0; lane < 2; lane++) joint[lane] = plan_codewords(lane, edge_count[lane] + 60, 1);

      // clock stops just after relock, on both channels at once
      void'(plan_held_starts(0, joint[0] + 100, '{0, 5, 9, 17}));
      void'(plan_held_starts(1, joint[1] + 100, '{1, 7, 13, 16}));
      fork
        check_held_starts(0);
        check_held_starts(1);
      join
    end

    // soft resets just after relock, one channel at a time
    for (int lane = 0; lane < 2; lane++) begin
      wait_edge(lane, last_planned_edge[lane]);
      soft_resets_at_lock(lane, 6);
    end

    // soft reset beats just before a stop, one channel at a time
    for (int lane = 0; lane < 2; lane++) begin
      wait_edge(lane, last_planned_edge[lane]);
      soft_resets_before_stops(lane);
    end

    // a waiting soft reset beat, and a beat just after lock rises, each before a short stop
    for (int lane = 0; lane < 2; lane++) begin
      wait_edge(lane, last_planned_edge[lane]);
      soft_reset_pairs_before_stops(lane);
      soft_resets_between_stops(lane);
    end
    finish_run(200000);
    report_probes();
    check_cuts();
  endtask

  task automatic soft_reset_sweep(int lane);
    int start;
    int offsets [14] = '{4, 5, 6, 7, 8, 9, 10, 12, 3, 4, 5, 6, 5, 4};
    start = 40 + 11 * lane;
    plan_start(lane, start);
    for (int step = 0; step < 14; step++) begin
      int mark;
      int offset;
      int released;
      realtime taken;
      offset = offsets[step];
      wait_edge(lane, start + 100 + random_range(3, 0, 100));
      mark = queue_beat(0, {4'd5, 26'd0, 2'(1 << lane)});
      wait_mark(mark);
      taken = mark_time[mark];
      released = edge_count[lane];
      if (last_edge_time[lane] + channel_period[lane] < taken) released++;
      plan_start(lane, released + offset);
      probe_edge[lane].push_back(released + offset);
      probe_offset[lane].push_back(offset);
      $display("[%0t] channel %0d soft reset %0d taken; next start %0d edges after it, at edge %0d", $realtime, lane, step, offset, released + offset);

      // The probe codeword runs to its end before the next soft reset. After
      // the early probes, which the soft reset may cut, one more codeword
      // runs to its end and must be graded. It is graded only if the soft
      // reset's closure requested a probe that the datapath did not take,
      // since its header would otherwise find that number missing.
      start = released + offset + CODEWORD;
      plan_start(lane, start);
      if (offset <= 6) begin
        graded_plan[lane][start] = "codeword after an early soft reset probe";
        start = start + CODEWORD;
        plan_start(lane, start);
      end
      wait_edge(lane, start);
    end
    void'(plan_codewords(lane, start + CODEWORD, 1));
    sweep_done[lane] = 1;
  endtask

  // Whether each probe start was taken, which shows where the soft reset ended
  function automatic void report_probes();
    for (int lane = 0; lane < 2; lane++) begin
      bit taken [int];
      bit missed [int];
      bit edge_found;
      foreach (probe_edge[lane][index]) begin
        string outcome;
        outcome = "not counted";
        foreach (model.channel[lane].records[number]) begin
          sova_codeword record;
          record = model.channel[lane].records[number];
          if (record.start_edge != probe_edge[lane][index]) continue;
          if (record.graded) outcome = "graded";
          else if (record.requests > 0) outcome = $sformatf("requested with reason %0d", record.request_reason);
          else outcome = "neither";
          if (record.graded) taken[probe_offset[lane][index]] = 1;
          else missed[probe_offset[lane][index]] = 1;
        end
        $display("channel %0d: start %0d edges after the soft reset beat: %s", lane, probe_offset[lane][index], outcome);
      end

      // The sweep must put one start on the first edge that the datapath takes after a soft reset.
      edge_found = 0;
      foreach (taken[offset])
        if (missed.exists(offset - 1)) edge_found = 1;
      if (!edge_found)
        fail($sformatf("channel %0d: no start fell on the first edge after a soft reset; widen the sweep", lane));
    end
  endfunction

  // EPR4 levels at another gain, as a configuration beat per group
  function automatic bit [95:0] scaled_levels(int scale);
    bit [95:0] levels;
    for (int branch = 0; branch < 16; branch++) begin
      int sum;
      sum = ((branch & 8) != 0 ? 1 : -1) + ((branch & 4) != 0 ? 1 : -1)
          - ((branch & 2) != 0 ? 1 : -1) - ((branch & 1) != 0 ? 1 : -1);
      levels[6*branch +: 6] = 6'(scale * sum);
    end
    return levels;
  endfunction

  function automatic int queue_levels(int lane, bit [95:0] levels, bit commit);
    int mark;
    for (int group = 0; group < 4; group++)
      mark = queue_beat(0, {4'd1, 1'(lane), group == 3 ? commit : 1'b0, 2'(group), levels[24*group +: 24]});
    return mark;
  endfunction

  task automatic test_config();
    int start [2];
    int mark;
    $display("config: thresholds, weights and limit between and inside reports; level commits; levels kept across resets");
    power_up();
    between_config_permille = 350;
    inside_config_permille = 300;
    unknown_config_permille = 100;
    rpt_idle_permille = 200;
    hd_ready_permille = 800;
    for (int lane = 0; lane < 2; lane++) begin
      plan_lock(lane, 30 + 2 * lane, 1);
      start[lane] = 40 + 13 * lane;
    end

    // channel 0: new levels from its fourth codeword, then a stop
    void'(plan_codewords(0, start[0], 4));
    gain_plan[0][start[0] + 3 * CODEWORD] = 7;
    fork
      begin
        wait_edge(0, start[0] + 2 * CODEWORD + 800);
        mark = queue_levels(0, scaled_levels(7), 1);
        wait_mark(mark);
        $display("[%0t] config: channel 0 levels at gain 7 committed", $realtime);
      end
    join_none
    begin
      int fall;
      int relock;
      fall = start[0] + 3 * CODEWORD + 1200;
      plan_lock(0, fall, 0);
      plan_pause(0, fall + 3, 3000.0);
      relock = fall + 10;
      plan_lock(0, relock, 1);
      void'(plan_codewords(0, relock + 1, 4));
      graded_plan[0][relock + 1] = "first codeword after lock";
    end

    // channel 1: staging without a commit, two commits in a row, then a soft reset
    void'(plan_codewords(1, start[1], 5));
    gain_plan[1][start[1] + 3 * CODEWORD] = 5;
    gain_plan[1][start[1] + 4 * CODEWORD] = 7;
    fork
      begin
        int first;
        int released;
        wait_edge(1, start[1] + CODEWORD + 500);
        mark = queue_beat(0, {4'd1, 1'b1, 1'b0, 2'd0, 24'h3cf3cf});
        wait_mark(mark);
        wait_edge(1, start[1] + 2 * CODEWORD + 600);
        mark = queue_levels(1, scaled_levels(5), 1);
        wait_mark(mark);
        wait_core(40);
        mark = queue_levels(1, scaled_levels(7), 1);
        wait_mark(mark);
        $display("[%0t] config: channel 1 committed twice before one start", $realtime);
        wait_edge(1, start[1] + 4 * CODEWORD + 300);
        mark = queue_beat(0, {4'd5, 26'd0, 2'b10});
        wait_mark(mark);
        released = edge_count[1] + 1;
        first = released + 100;
        void'(plan_codewords(1, first, 3));
        $display("[%0t] config: channel 1 soft reset taken, next start at edge %0d", $realtime, first);
        wait_edge(1, first + 3 * CODEWORD + 100);
        soft_resets_at_lock(1, 6);
        sweep_done[1] = 1;
      end
    join_none
    // a grade past 16 bits against the largest limit, then the defaults again
    while (codewords_sent[0] < 3) @(posedge core_clk);
    between_config_permille = 0;
    inside_config_permille = 0;
    void'(queue_beat(0, {4'd2, 12'd0, 4'd15, 4'd15, 4'd15, 4'd15}));
    void'(queue_beat(0, {4'd3, 4'd0, 8'd255, 8'd255, 8'd255}));
    void'(queue_beat(0, {4'd4, 12'd0, 16'hffff}));
    big_reports = '{240, 100};
    $display("[%0t] config: largest weights and limit for two reports", $realtime);
    while (big_reports.size() > 0) @(posedge core_clk);
    void'(queue_beat(0, {4'd2, 12'd0, 4'd0, 4'd1, 4'd8, 4'd4}));
    void'(queue_beat(0, {4'd3, 4'd0, 8'd16, 8'd4, 8'd1}));
    void'(queue_beat(0, {4'd4, 12'd0, 16'(grade_limit)}));
    between_config_permille = 350;
    inside_config_permille = 300;

    while (!sweep_done[1]) @(posedge core_clk);
    finish_run(200000);
    check_cuts();
  endtask

  task automatic test_backpressure();
    int mark;
    int spam_end;
    $display("backpressure: random hd_ready and rw_ready, then rw_ready low until the rewrite queue fills");
    power_up();
    hd_ready_permille = 550;
    rw_ready_permille = 500;
    rpt_idle_permille = 300;
    for (int lane = 0; lane < 2; lane++) begin
      plan_lock(lane, 30 + 2 * lane, 1);
      void'(plan_codewords(lane, 40 + 17 * lane, 3));
    end
    wait_edge(0, 40 + 3 * CODEWORD + 100);
    while (report_due.size() > 0 || beat_kind.size() > 0 || model.outstanding() > 0) @(posedge core_clk);
    wait_core(200);

    // every graded codeword is requested from here on
    $display("[%0t] backpressure: limit 0 and rw_ready held low", $realtime);
    hd_ready_permille = 1000;
    rw_ready_permille = 1000;
    rpt_idle_permille = 0;
    corrections_min = 1;
    mark = queue_beat(0, {4'd4, 12'd0, 16'd0});
    wait_mark(mark);
    rw_hold_low = 1;
    // Channel 1 restarts its codeword every 40 cycles, so each start is requested as not graded.
    begin
      int first;
      first = edge_count[1] + 20;
      for (int index = 0; index < 300; index++) plan_start(1, first + 40 * index);
      spam_end = first + 40 * 300;
      first = edge_count[0] + 9000;
      void'(plan_codewords(0, first, 4));
    end
    wait_edge(1, spam_end + 200);
    wait_edge(0, last_planned_edge[0] + 200);
    wait_core(600);
    $display("[%0t] backpressure: longest rpt_ready stall %0d cycles; rw_ready raised", $realtime, rpt_stall_longest);
    if (rpt_stall_longest < 300) fail($sformatf("rpt_ready never stayed low with the rewrite queue full (longest stall %0d)", rpt_stall_longest));
    rw_hold_low = 0;
    finish_run(200000);
  endtask

  task automatic test_malformed();
    int start;
    $display("malformed: reports that match nothing, stray beats, wide indices, two headers in a row; channel 1 never locks");
    power_up();
    unknown_config_permille = 300;
    wide_index_permille = 200;
    rpt_idle_permille = 200;
    first_word_limit = 400;
    start = 40;
    plan_lock(0, 30, 1);
    void'(plan_codewords(0, start, 7));
    for (int index = 0; index < 6; index++) plan_start(1, 200 + index * 3000);
    last_planned_edge[1] = 0;
    withhold[0][3] = 1;
    withhold[0][4] = 1;
    withhold[0][6] = 1;
    hd_stall_word = 30;
    hd_stall_channel = 0;
    hd_stall_number = 5;
    fork
      malformed_reports();
      malformed_stall();
    join_none
    finish_run(200000);
    if (first_word_delay_worst > first_word_limit)
      fail($sformatf("channel 0 waited %0d core cycles for the hard-decision port", first_word_delay_worst));
  endtask

  task automatic malformed_reports();
    sova_codeword record;
    // reports that match nothing, and beats outside any report
    while (codewords_sent[0] < 1) @(posedge core_clk);
    void'(queue_beat(1, {28'd0, 1'b1, 3'd0}));
    void'(queue_beat(2, {24'd0, 8'd10}));
    void'(queue_beat(3, 32'd1));
    void'(queue_beat(2, {24'd0, 8'd20}));
    void'(queue_beat(3, 32'd1));
    while (codewords_sent[0] < 2) @(posedge core_clk);
    void'(queue_beat(1, {28'd0, 1'b0, 3'd6}));
    void'(queue_beat(2, {24'd0, 8'd200}));
    void'(queue_beat(3, 32'd1));

    // two headers in a row: codeword 3 waits on, codeword 4 is graded
    while (codewords_sent[0] < 5) @(posedge core_clk);
    record = model.channel[0].record(3);
    void'(queue_beat(1, {28'd0, 1'b0, 3'd3}));
    void'(queue_beat(2, {24'd0, 8'd5}));
    void'(queue_beat(2, {24'd0, 8'd6}));
    queue_report(0, 4);
    model.channel[0].record(4).reported = 1;
    model.channel[0].record(4).withheld = 0;
    wait_core(100);
    record.withheld = 0;
    record.reported = 1;
    queue_report(0, 3);

    // the same header twice with nothing between
    while (codewords_sent[0] < 7) @(posedge core_clk);
    unknown_config_permille = 0;
    void'(queue_beat(1, {28'd0, 1'b0, 3'd6}));
    queue_report(0, 6);
    model.channel[0].record(6).reported = 1;
    model.channel[0].record(6).withheld = 0;
  endtask

  task automatic malformed_stall();
    // a header for codeword 5 while its words are still going out
    while (!(hd_stall_cycles > 100 && model.sending != null && model.sending.number == 5 && model.sending.channel == 0))
      @(posedge core_clk);
    void'(queue_beat(1, {28'd0, 1'b0, 3'd5}));
    void'(queue_beat(2, {24'd0, 8'd1}));
    void'(queue_beat(3, 32'd1));
  endtask

  task automatic test_slots();
    int start;
    int stop_start;
    $display("slots: a slow decoder fills the slots, a report never comes, and channel 1 stops for good");
    power_up();
    start = 40;
    plan_lock(0, 30, 1);
    void'(plan_codewords(0, start, 9));
    withhold[0][0] = 1;
    for (int number = 1; number <= 3; number++) report_not_before[0][number] = 1.0e18;
    plan_lock(1, 34, 1);
    stop_start = plan_codewords(1, 45, 3);
    plan_start(1, stop_start);
    plan_lock(1, stop_start + 20, 0);
    plan_pause(1, stop_start + 23, 1.0e9);
    last_planned_edge[1] = 0;
    fork
      begin
        wait_edge(0, start + 5 * CODEWORD + 400);
        $display("[%0t] slots: reports of codewords 1 to 3 released", $realtime);
        for (int number = 1; number <= 3; number++) report_not_before[0][number] = 0;
      end
    join_none
    finish_run(200000);
    for (int number = 4; number <= 5; number++) begin
      sova_codeword record;
      record = model.channel[0].record(number);
      if (record == null || record.requests != 1 || record.request_reason != 2 || record.words_sent != 0)
        fail($sformatf("channel 0 codeword %0d should have found no free slot and been requested", number));
    end
    if (model.channel[0].record(0).request_reason != 2)
      fail("channel 0 codeword 0 should have given its slot up to codeword 8");
  endtask

  // Report beats queued by a test rather than by the decoder model
  function automatic void claim_report(int lane, int number);
    sova_codeword record;
    record = model.channel[lane].record(number);
    if (record == null) return;
    record.reported = 1;
    record.withheld = 0;
  endfunction

  task automatic wait_sent(int lane, int count);
    while (codewords_sent[lane] < count) @(posedge core_clk);
  endtask

  task automatic wait_reports_done();
    while (report_due.size() > 0 || beat_kind.size() > 0 || presenting || model.outstanding() > 0) @(posedge core_clk);
  endtask

  task automatic test_turns();
    int start;
    int chain [$];
    $display("turns: both channels in lockstep, hd_ready held low until each channel has a backlog");
    power_up();
    failure_permille = 1000;
    pick_classes = 1;
    threshold_pairs = '{8'hf1, 8'h93, 8'hc7, 8'hff, 8'h50, 8'he2, 8'ha6, 8'hdb, 8'h4c, 8'h84};
    hd_hold_low = 1;
    for (int lane = 0; lane < 2; lane++) begin
      plan_lock(lane, 30, 1);
      void'(plan_codewords(lane, 40, 4));
    end

    // fill slots 0 to 3 while nothing goes out
    wait_edge(0, 40 + 3 * CODEWORD + 2100);
    $display("[%0t] turns: hd_ready released with four codewords complete on each channel", $realtime);
    hd_stop_channel = 1;
    hd_stop_number = 2;
    hd_hold_low = 0;
    wait_sent(0, 3);
    wait_sent(1, 3);
    wait_reports_done();
    $display("[%0t] turns: codeword 3 of each channel held unsent in slot 3", $realtime);

    // Short codewords 4 to 9 give their slots back, so codeword 11 finds a free slot and must still
    // be discarded for its unsent alias, codeword 3. Codeword 10 cuts codeword 9 on the last bit of
    // a hard-decision word, and takes a slot because codeword 9 was discarded.
    start = edge_count[0] + 100;
    chain = '{start};
    for (int index = 1; index < 6; index++) chain.push_back(chain[chain.size() - 1] + 300);
    chain.push_back(chain[chain.size() - 1] + 32 * 9 + 31);
    chain.push_back(chain[chain.size() - 1] + CODEWORD);
    chain.push_back(chain[chain.size() - 1] + CODEWORD);

    // Codeword 14 runs full but closes codeword 13, so it must be discarded too.
    chain.push_back(chain[chain.size() - 1] + CODEWORD);
    chain.push_back(chain[chain.size() - 1] + 500);
    chain.push_back(chain[chain.size() - 1] + CODEWORD);
    for (int lane = 0; lane < 2; lane++) begin
      foreach (chain[index]) plan_start(lane, chain[index]);
      if (chain[chain.size() - 1] + CODEWORD + 60 > last_planned_edge[lane]) last_planned_edge[lane] = chain[chain.size() - 1] + CODEWORD + 60;
    end
    $display("[%0t] turns: short codewords 4 to 9 from edge %0d, codeword 10 at %0d, codeword 11 at %0d, codeword 14 at %0d",
             $realtime, chain[0], chain[6], chain[7], chain[10]);
    wait_edge(0, chain[7] + 400);
    $display("[%0t] turns: hd_ready released after the header of codeword 11", $realtime);
    hd_hold_low = 0;
    finish_run(200000);

    for (int lane = 0; lane < 2; lane++) begin
      sova_codeword record;
      foreach (chain[index]) begin
        int number;
        number = index + 4;
        record = model.channel[lane].record(number);
        if (record == null) continue;
        if ((number == 11 || number == 14) && (record.requests != 1 || record.request_reason != 2 || record.words_sent != 0))
          fail($sformatf("channel %0d codeword %0d should have been discarded at its header", lane, number));
        if ((number == 10 || number == 12 || number == 15) && !record.graded)
          fail($sformatf("channel %0d codeword %0d should have found a slot and been graded", lane, number));
      end
      for (int number = 0; number < 4; number++) begin
        record = model.channel[lane].record(number);
        if (record == null || !record.graded)
          fail($sformatf("channel %0d codeword %0d should have found a slot and been graded", lane, number));
      end
    end
  endtask

  // noise-free codeword with bit 963 nudged
  function automatic void plan_nudged(int lane, int start, int number, int offset);
    noise_plan[lane][start] = 0;
    noise_plan[lane][start + CODEWORD] = noise[lane];
    nudge_plan[lane][start + 963] = offset;
    withhold[lane][number] = 1;
  endfunction

  function automatic void queue_nudged_report(int lane, int number, bit [7:0] thresholds, int grade, string label);
    claim_report(lane, number);
    void'(queue_beat(0, {4'd2, 12'd0, 8'd0, thresholds}));
    void'(queue_beat(1, {28'd0, 1'(lane), 3'(number % 8)}));
    void'(queue_beat(2, {24'd0, 8'd120}));
    void'(queue_beat(2, {24'd0, 8'd30}));
    void'(queue_beat(3, 32'd1));
    probe_grade[lane][number] = grade;
    probe_label[lane][number] = label;
  endfunction

  task automatic test_grading();
    int start [2];
    $display("grading: thresholds up to 15 on noisy codewords, nudged bits on noise-free ones, report beats back to back");
    // At this noise survivors often stay apart past the middle of the reliability window.
    for (int lane = 0; lane < 2; lane++) noise[lane] = 20;
    power_up();
    failure_permille = 1000;
    pick_classes = 1;
    threshold_pairs = '{8'hff, 8'hf1, 8'h93, 8'hc7, 8'h50, 8'he2, 8'ha6, 8'hdb, 8'h4c, 8'h84, 8'hed, 8'h72};

    // Weights 1, 8 and 64 give each class of corrected byte its own digit in the grade.
    void'(queue_beat(0, {4'd3, 4'd0, 8'd64, 8'd8, 8'd1}));
    for (int lane = 0; lane < 2; lane++) begin
      plan_lock(lane, 30 + 2 * lane, 1);
      start[lane] = plan_codewords(lane, 40 + 7 * lane, 6);
    end

    // Codewords 6 and 7 are noise-free apart from bit 963, moved 5 codes towards its competitor.
    // Their corrections name byte 120, which holds that bit, and byte 30 far from it.
    for (int lane = 0; lane < 2; lane++) begin
      plan_nudged(lane, start[lane], 6, 5);
      plan_nudged(lane, start[lane] + CODEWORD, 7, 5);
      start[lane] = plan_codewords(lane, start[lane], 2);
    end
    fork
      for (int lane = 0; lane < 2; lane++)
        fork
          automatic int which = lane;
          begin
            wait_sent(which, 7);
            queue_nudged_report(which, 6, 8'hff, 65, "nudged byte below 15, far byte at 15");
            wait_sent(which, 8);
            queue_nudged_report(which, 7, 8'h43, 72, "nudged byte at 3, far byte at 15");
          end
        join_none
    join_none

    // report codewords 8 to 10 in patterns of back-to-back beats
    for (int lane = 0; lane < 2; lane++) begin
      void'(plan_codewords(lane, start[lane], 3));
      for (int number = 8; number <= 10; number++) withhold[lane][number] = 1;
    end
    wait_sent(0, 9);
    wait_sent(1, 9);
    wait_reports_done();
    $display("[%0t] grading: a header right behind a last beat, with a configuration beat right after it", $realtime);
    claim_report(0, 8);
    claim_report(1, 8);
    void'(queue_beat(1, {28'd0, 1'b0, 3'd0}));
    void'(queue_beat(2, {24'd0, 8'd17}));
    void'(queue_beat(2, {24'd0, 8'd200}));
    void'(queue_beat(3, 32'd1));
    void'(queue_beat(1, {28'd0, 1'b1, 3'd0}));
    void'(queue_beat(0, {4'd2, 12'd0, 8'h11, 8'hf1}));
    void'(queue_beat(2, {24'd0, 8'd99}));
    void'(queue_beat(3, 32'd1));

    wait_sent(0, 10);
    wait_sent(1, 10);
    wait_reports_done();
    $display("[%0t] grading: two reports of a header and a last beat only, back to back", $realtime);
    claim_report(0, 9);
    claim_report(1, 9);
    void'(queue_beat(1, {28'd0, 1'b0, 3'd1}));
    void'(queue_beat(3, 32'd1));
    void'(queue_beat(1, {28'd0, 1'b1, 3'd1}));
    void'(queue_beat(3, 32'd1));

    wait_sent(0, 11);
    wait_sent(1, 11);
    wait_reports_done();
    $display("[%0t] grading: an unmatched header, then two headers in a row", $realtime);
    claim_report(0, 10);
    claim_report(1, 10);
    void'(queue_beat(1, {28'd0, 1'b0, 3'd6}));
    void'(queue_beat(2, {24'd0, 8'd5}));
    void'(queue_beat(3, 32'd1));
    void'(queue_beat(1, {28'd0, 1'b1, 3'd2}));
    void'(queue_beat(1, {28'd0, 1'b0, 3'd2}));
    void'(queue_beat(2, {24'd0, 8'd44}));
    void'(queue_beat(3, 32'd1));
    void'(queue_beat(1, {28'd0, 1'b1, 3'd2}));
    void'(queue_beat(2, {24'd0, 8'd45}));
    void'(queue_beat(3, 32'd0));
    finish_run(200000);
    if (probes_checked != 4) fail($sformatf("%0d of the 4 nudged codewords were requested", probes_checked));
  endtask

  // watchdog
  initial begin : watchdog
    #(1);
    #(watchdog_ns);
    $display("[%0t] ERROR: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : main
    real period;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", period)) begin
      channel_period = '{period, period};
      core_period = 13.333 * period / 12.048;
    end

    // set the channel clocks apart from core_clk, as tape speed does
    if ($value$plusargs("channel_ns=%f", period)) channel_period = '{period, period};
    if ($value$plusargs("channel1_ns=%f", period)) channel_period[1] = period;

    // the two reset tests end with soft resets before stops, some of microseconds
    if (test_name == "reset_lock" || test_name == "reset_soft") watchdog_ns = 6.0e6;

    // stretch the watchdog for slow channel clocks
    if (channel_period[0] > 12.048 || channel_period[1] > 12.048)
      watchdog_ns = watchdog_ns * (channel_period[0] > channel_period[1] ? channel_period[0] : channel_period[1]) / 12.048;
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] = 64'h9e3779b97f4a7c15 * longint'(seed * 4 + stream + 1) ^ 64'h2545f4914f6cdd1d;
    model = new(RELIABILITY_WINDOW, channel_period, core_period);
    for (int lane = 0; lane < 2; lane++)
      if (channel_period[lane] < 2 * INPUT_BUDGET)
        fail($sformatf("channel %0d period %0.3f ns leaves no room for the input budget", lane, channel_period[lane]));
    $timeformat(-9, 1, " ns", 0);
    if (test_name == "turns") channel_phase[1] = channel_phase[0];
    channel_clk[0] = 0;
    channel_clk[1] = 0;
    fork
      channel_clock(0);
      channel_clock(1);
    join_none
    $display("test %s, seed %0d, channel periods %0.3f and %0.3f ns, core period %0.3f ns", test_name, seed,
             channel_period[0], channel_period[1], core_period);
    case (test_name)
      "workload":     test_workload();
      "stop_restart": test_stop_restart();
      "reset_chip":   test_reset_chip();
      "reset_lock":   test_reset_lock();
      "reset_soft":   test_reset_soft();
      "config":       test_config();
      "backpressure": test_backpressure();
      "malformed":    test_malformed();
      "slots":        test_slots();
      "turns":        test_turns();
      "grading":      test_grading();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("[%0t] %s: %0d errors", $realtime, test_name, model.errors);
    if (model.errors > 0) $display("BENCH FAIL %s", test_name);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
