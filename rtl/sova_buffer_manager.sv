// Channel buffer manager

module sova_buffer_manager #(
  parameter logic CHANNEL = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // crossing FIFO and channel state
  input  logic [33:0]      fifo_data,
  input  logic             fifo_valid,
  output logic             fifo_read,
  input  logic [16:0]      start_count_gray,
  input  logic             status,
  input  logic             lock,
  output logic             status_synchronized,
  output logic             lock_synchronized,

  // slots seen by the grader
  output logic [3:0]       slot_waiting,
  output logic [3:0]       slot_taken,
  output logic [3:0][15:0] slot_sequence,
  input  logic [3:0]       slot_release,
  input  logic [1:0]       histogram_slot,
  input  logic [3:0]       histogram_bin,
  output logic [10:0]      histogram_count,
  input  logic             rel_read_enable_a,
  input  logic             rel_read_enable_b,
  input  logic [8:0]       rel_read_address_n,
  output logic [31:0]      rel_read_data_a,
  output logic [31:0]      rel_read_data_b,

  // slots seen by the decision output
  output logic             complete_valid,
  output logic [1:0]       complete_slot,
  output logic [2:0]       complete_sequence,
  input  logic             complete_take,
  input  logic             sent_valid,
  input  logic [1:0]       sent_slot,
  input  logic             hard_read_enable,
  input  logic [7:0]       hard_read_address_n,
  output logic [31:0]      hard_read_data,

  // requests for codewords that are not graded
  output logic             request_valid,
  output logic [31:0]      request_data,
  input  logic             request_ready
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE = 2'd2;
  localparam logic [1:0] SLOT_WAITING = 2'd3;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_RELIABILITY = 2'd1;
  localparam logic [1:0] KIND_HARD = 2'd2;

  localparam logic [7:0] RELIABILITY_WORDS = 8'd240;
  localparam logic [5:0] HARD_WORDS = 6'd60;
  localparam logic [1:0] REASON_NOT_GRADED = 2'd2;

  logic [16:0]      count_gray;
  logic [16:0]      count_code;
  logic [2:0]       tentative_low;
  logic [15:0]      count_binary;
  logic [2:0]       high_cycles;
  logic             stop_window;
  logic             stop_pending;
  logic [15:0]      stop_count;
  logic [15:0]      stop_distance;
  logic             stop_ahead;
  logic [1:0]       empty_cycles;
  logic             closing;

  logic             entry_valid;
  logic [1:0]       entry_kind;
  logic [31:0]      entry_data;

  logic [3:0][1:0]  slot_state;
  logic             filling;
  logic [1:0]       filling_slot;
  logic [7:0]       reliability_count;
  logic [5:0]       hard_count;
  logic [15:0]      next_expected;
  logic [15:0]      pending_first;
  logic             run_pending;
  logic             given_up_valid;
  logic [15:0]      given_up_sequence;

  logic             header;
  logic [15:0]      header_sequence;
  logic [15:0]      distance;
  logic             ahead;
  logic             behind;
  logic             close_filling;
  logic             run_waiting;
  logic             placing;
  logic [3:0]       alias_waiting;
  logic [3:0]       alias_complete;
  logic [3:0]       slot_open;
  logic [1:0]       give_up_slot;
  logic [1:0]       open_slot;
  logic             take;
  logic [1:0]       take_slot;
  logic             give_up;
  logic             taken;
  logic [1:0]       taken_slot;
  logic [15:0]      taken_sequence;

  logic [15:0]      request_sequence;
  logic             request_accept;
  logic             drain_pending;

  logic             reliability_word;
  logic             hard_word;
  logic [7:0]       reliability_count_next;
  logic [5:0]       hard_count_next;
  logic             complete_now;

  logic [3:0][1:0]  complete_order;
  logic [1:0]       complete_head;
  logic [2:0]       complete_count;
  logic [1:0]       complete_tail;

  logic [10:0]      histogram [4][16];
  logic [15:0][3:0] word_count;
  logic [15:0][3:0] match_count;
  logic             update_valid;
  logic [1:0]       update_slot;
  logic             update_first;
  logic [15:0][10:0] bin_base;
  logic [15:0][10:0] bin_sum;

  logic             rel_write_enable_a;
  logic             rel_write_enable_b;
  logic [8:0]       rel_write_address_n;
  logic             hard_write_enable;
  logic [7:0]       hard_write_address_n;
  logic [31:0]      write_data;
  logic [31:0]      rel_sram_data_a;
  logic [31:0]      rel_sram_data_b;
  logic [31:0]      hard_sram_data;

  // synchronize the status and the start count
  sova_sync u_status_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (status),
    .q    (status_synchronized)
  );

  sova_sync #(
    .WIDTH(17)
  ) u_count_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (start_count_gray),
    .q    (count_gray)
  );

  sova_sync u_lock_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (lock),
    .q    (lock_synchronized)
  );

  // convert the count to binary
  always_comb begin
    for (int index = 0; index < 17; index++) begin
      count_code[index] = ^(count_gray >> index);
    end
  end

  // count cycles with a tentative start and lock low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tentative_low <= '0;
    end else if (!count_code[0] || lock_synchronized) begin
      tentative_low <= '0;
    end else if (tentative_low != 3'd4) begin
      tentative_low <= tentative_low + 3'd1;
    end
  end

  // A tentative start belongs to the stop once lock has been low for four
  // cycles, since its clock may have stopped before it could settle. Lock
  // rises at least 7 ns before a start of the next lock leaves the
  // channel, so the synchronized lock is high within two cycles of such a
  // start, and it is never taken. The count is the same whether the start
  // is taken here or after it settles.
  assign count_binary = count_code[16:1] + {15'd0, count_code[0] && tentative_low == 3'd4};

  // drain the FIFO every cycle and register the entry
  assign fifo_read = fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_kind <= KIND_HEADER;
    end else begin
      entry_valid <= fifo_valid;
      entry_kind <= fifo_data[33:32];
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= fifo_data[31:0];
  end

  // open the stop window while the status is low and for six cycles after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_cycles <= '0;
    end else if (!status_synchronized) begin
      high_cycles <= '0;
    end else if (stop_window) begin
      high_cycles <= high_cycles + 3'd1;
    end
  end

  assign stop_window = high_cycles != 3'd6;

  // The count of a stop is taken through the window. A start of the next
  // lock stays tentative until 16 channel cycles after the channel's
  // status rises, so the window never takes one, and the window lasts long
  // enough after a stop of one channel cycle to take the last start before
  // it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_count <= '0;
    end else if (stop_window || !status_synchronized) begin
      stop_count <= count_binary;
    end
  end

  // latch every stop until it is closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_pending <= 1'b0;
    end else if (!status_synchronized) begin
      stop_pending <= 1'b1;
    end else if (closing && !stop_window) begin
      stop_pending <= 1'b0;
    end
  end

  // count cycles with a stop pending and the FIFO empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_cycles <= '0;
    end else if (!stop_pending || fifo_valid) begin
      empty_cycles <= '0;
    end else if (empty_cycles != 2'd3) begin
      empty_cycles <= empty_cycles + 2'd1;
    end
  end

  // A closing cycle never holds an entry, because the FIFO read empty at
  // the edge before it. Three empty cycles also let every entry written
  // before the stop cross.
  assign closing = stop_pending && empty_cycles == 2'd3;

  assign stop_distance = stop_count - next_expected;
  assign stop_ahead = !stop_distance[15] && stop_distance != 16'd0;

  // header and stop closure
  assign header = entry_valid && entry_kind == KIND_HEADER;
  assign header_sequence = entry_data[15:0];
  assign distance = header_sequence - next_expected;
  assign ahead = header && !distance[15] && distance != 16'd0;
  assign behind = distance[15];
  assign close_filling = (header || closing) && filling;

  // The pending run holds the numbers from pending_first up to but not including next_expected,
  // so a header or a closure extends it by moving next_expected alone. A filling codeword is
  // always next_expected minus one, and the run is empty while one fills.
  assign run_pending = pending_first != next_expected;
  assign run_waiting = run_pending || close_filling || ahead;
  assign placing = header && !behind;

  // find slots for the header
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot_search
    assign alias_waiting[slot] = slot_state[slot] == SLOT_WAITING
                              && !slot_release[slot]
                              && slot_sequence[slot][2:0] == header_sequence[2:0];
    assign alias_complete[slot] = slot_state[slot] == SLOT_COMPLETE
                               && slot_sequence[slot][2:0] == header_sequence[2:0];
    assign slot_open[slot] = slot_state[slot] == SLOT_FREE;
  end

  always_comb begin
    give_up_slot = 2'd0;
    open_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (alias_waiting[slot]) begin
        give_up_slot = 2'(slot);
      end
      if (slot_open[slot]) begin
        open_slot = 2'(slot);
      end
    end
  end

  // place the header by the slot rules
  // A header that takes no slot is discarded, and moving next_expected past it requests it.
  always_comb begin
    take = 1'b0;
    take_slot = open_slot;
    give_up = 1'b0;
    if (placing && !run_waiting) begin
      if (|alias_waiting) begin
        give_up = !given_up_valid;
        take = !given_up_valid;
        take_slot = give_up_slot;
      end else if (alias_complete == 4'd0) begin
        // Discard the header while an unsent codeword has the same low bits, because both would
        // later wait for a report with the same tag.
        take = |slot_open;
      end
    end
  end

  // offer the given-up codeword first, then the pending run
  assign request_valid = given_up_valid || run_pending;
  assign request_sequence = given_up_valid ? given_up_sequence : pending_first;
  assign request_data = {13'd0, REASON_NOT_GRADED, CHANNEL, request_sequence};
  assign request_accept = request_valid && request_ready;
  assign drain_pending = request_accept && !given_up_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_expected <= '0;
      pending_first <= '0;
      given_up_valid <= 1'b0;
      given_up_sequence <= '0;
    end else begin
      if (placing) begin
        next_expected <= header_sequence + 16'd1;
      end else if (closing && stop_ahead) begin
        next_expected <= stop_count;
      end

      if (take) begin
        pending_first <= header_sequence + 16'd1;
      end else if (close_filling && !run_pending) begin
        pending_first <= next_expected - 16'd1;
      end else if (drain_pending) begin
        pending_first <= pending_first + 16'd1;
      end

      if (give_up) begin
        given_up_valid <= 1'b1;
      end else if (request_accept) begin
        given_up_valid <= 1'b0;
      end

      // Load the candidate's number at every header while the register is empty, which keeps the
      // load off the decision path. It only counts once give_up marks it valid.
      if (header && !given_up_valid) begin
        given_up_sequence <= slot_sequence[give_up_slot];
      end
    end
  end

  // accept words of the filling codeword
  assign reliability_word = entry_valid
                         && entry_kind == KIND_RELIABILITY
                         && filling
                         && reliability_count != RELIABILITY_WORDS;
  assign hard_word = entry_valid
                  && entry_kind == KIND_HARD
                  && filling
                  && hard_count != HARD_WORDS;
  assign reliability_count_next = reliability_count + {7'd0, reliability_word};
  assign hard_count_next = hard_count + {5'd0, hard_word};
  assign complete_now = (reliability_word || hard_word)
                     && reliability_count_next == RELIABILITY_WORDS
                     && hard_count_next == HARD_WORDS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      filling_slot <= '0;
      reliability_count <= '0;
      hard_count <= '0;
    end else if (take) begin
      filling <= 1'b1;
      filling_slot <= take_slot;
      reliability_count <= '0;
      hard_count <= '0;
    end else begin
      if (close_filling || complete_now) begin
        filling <= 1'b0;
      end
      reliability_count <= reliability_count_next;
      hard_count <= hard_count_next;
    end
  end

  // update the slot states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (take && take_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_FILLING;
        end else if (close_filling && filling_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end else if (complete_now && filling_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_COMPLETE;
        end else if (sent_valid && sent_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_WAITING;
        end else if (slot_release[slot]) begin
          slot_state[slot] <= SLOT_FREE;
        end
      end
    end
  end

  // Write a taken slot's sequence number a cycle later, to keep it off the header's decision path.
  // Nothing reads the number of a filling slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_slot <= '0;
      taken_sequence <= '0;
      slot_sequence <= '0;
    end else begin
      taken <= take;
      taken_slot <= take_slot;
      taken_sequence <= header_sequence;
      if (taken) begin
        slot_sequence[taken_slot] <= taken_sequence;
      end
    end
  end

  // show the grader which slots wait and which were taken at the last edge
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot_view
    assign slot_waiting[slot] = slot_state[slot] == SLOT_WAITING;
    assign slot_taken[slot] = taken && taken_slot == 2'(slot);
  end

  // queue complete slots in sequence order
  assign complete_tail = complete_head + complete_count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_order <= '0;
      complete_head <= '0;
      complete_count <= '0;
    end else begin
      if (complete_now) begin
        complete_order[complete_tail] <= filling_slot;
      end
      if (complete_take) begin
        complete_head <= complete_head + 2'd1;
      end
      complete_count <= complete_count + {2'd0, complete_now} - {2'd0, complete_take};
    end
  end

  // offer the oldest complete slot
  assign complete_valid = complete_count != 3'd0;
  assign complete_slot = complete_order[complete_head];
  assign complete_sequence = 3'(slot_sequence[complete_slot]);

  // count the reliabilities of each value in the word
  always_comb begin
    for (int bin = 0; bin < 16; bin++) begin
      word_count[bin] = '0;
      for (int position = 0; position < 8; position++) begin
        word_count[bin] = word_count[bin] + {3'd0, entry_data[4 * position +: 4] == 4'(bin)};
      end
    end
  end

  // The counts are added a cycle later. Nothing reads a slot's histogram until the slot waits for
  // its report, long after its last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_slot <= '0;
      update_first <= 1'b0;
      match_count <= '0;
    end else begin
      update_valid <= reliability_word;
      update_slot <= filling_slot;
      update_first <= reliability_count == 8'd0;
      match_count <= word_count;
    end
  end

  // add the counts to the slot's bins
  // The first word of a codeword overwrites the bins, so the histogram needs neither a clear
  // nor a reset.
  always_comb begin
    for (int bin = 0; bin < 16; bin++) begin
      bin_base[bin] = update_first ? 11'd0 : histogram[update_slot][bin];
      bin_sum[bin] = bin_base[bin] + {7'd0, match_count[bin]};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int bin = 0; bin < 16; bin++) begin
        if (update_valid && update_slot == 2'(slot)) begin
          histogram[slot][bin] <= bin_sum[bin];
        end
      end
    end
  end

  // read one bin for the grader
  assign histogram_count = histogram[histogram_slot][histogram_bin];

  // register the SRAM writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_write_enable_a <= 1'b0;
      rel_write_enable_b <= 1'b0;
      rel_write_address_n <= '1;
      hard_write_enable <= 1'b0;
      hard_write_address_n <= '1;
    end else begin
      rel_write_enable_a <= reliability_word && !filling_slot[1];
      rel_write_enable_b <= reliability_word && filling_slot[1];
      if (reliability_word) begin
        rel_write_address_n <= ~{filling_slot[0], reliability_count};
      end
      hard_write_enable <= hard_word;
      if (hard_word) begin
        hard_write_address_n <= ~{filling_slot, hard_count};
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= entry_data;
  end

  // reliabilities of slots 0 and 1, then 2 and 3, and hard decisions of all four
  sova_sram_rel u_rel_a (
    .clk            (clk),
    .test_mode      (test_mode),
    .write_enable   (rel_write_enable_a),
    .write_address_n(rel_write_address_n),
    .write_data     (write_data),
    .read_enable    (rel_read_enable_a),
    .read_address_n (rel_read_address_n),
    .read_data      (rel_sram_data_a)
  );

  sova_sram_rel u_rel_b (
    .clk            (clk),
    .test_mode      (test_mode),
    .write_enable   (rel_write_enable_b),
    .write_address_n(rel_write_address_n),
    .write_data     (write_data),
    .read_enable    (rel_read_enable_b),
    .read_address_n (rel_read_address_n),
    .read_data      (rel_sram_data_b)
  );

  sova_sram_hard u_hard (
    .clk            (clk),
    .test_mode      (test_mode),
    .write_enable   (hard_write_enable),
    .write_address_n(hard_write_address_n),
    .write_data     (write_data),
    .read_enable    (hard_read_enable),
    .read_address_n (hard_read_address_n),
    .read_data      (hard_sram_data)
  );

  // capture the read data after the falling edge
  always_ff @(posedge clk) begin
    rel_read_data_a <= rel_sram_data_a;
    rel_read_data_b <= rel_sram_data_b;
    hard_read_data <= hard_sram_data;
  end

endmodule
