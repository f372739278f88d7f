// Channel input stage

module sova_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  sample,
  input  logic        cw_start,
  input  logic        lock,
  input  logic        count_hold,
  output logic [5:0]  delayed_sample,
  output logic        delayed_start,
  output logic [15:0] sequence_number,
  output logic [16:0] start_count_gray
);

  logic        start_seen;
  logic [5:0]  sample_stage1;
  logic        start_stage1;
  logic [15:0] start_count;
  logic [15:0] next_count;
  logic [15:0] settled_count;
  logic        tentative;
  logic        tentative_held;
  logic        settle;
  logic [16:0] next_code;

  // count only starts taken with lock high
  assign start_seen = cw_start & lock;
  assign next_count = start_count + 16'd1;

  // The two stages match the release latency of the datapath reset, so the
  // first sample captured with lock high still reaches the detector.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_stage1 <= '0;
      start_stage1 <= 1'b0;
      delayed_sample <= '0;
      delayed_start <= 1'b0;
    end else begin
      sample_stage1 <= sample;
      start_stage1 <= start_seen;
      delayed_sample <= sample_stage1;
      delayed_start <= start_stage1;
    end
  end

  // keep the count and the last sequence number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      sequence_number <= '0;
    end else if (start_seen) begin
      start_count <= next_count;
      sequence_number <= start_count;
    end
  end

  // The core's copy counts each start in two steps of one Gray code: to
  // odd (tentative) at the start's own edge, and to even (settled) at a
  // later edge. A start that the datapath will take stays tentative until
  // the status has been high for a while, so that the core sees the
  // status rise before it settles; any other start settles at the next
  // edge. Starts are at least 40 cycles apart, so the code steps by one at
  // a time.
  assign settle = tentative && (start_seen || !tentative_held || !count_hold);
  assign next_code = {settled_count + {15'd0, settle}, start_seen || (tentative && !settle)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_count <= '0;
      tentative <= 1'b0;
      tentative_held <= 1'b0;
      start_count_gray <= '0;
    end else begin
      settled_count <= next_code[16:1];
      tentative <= next_code[0];
      if (start_seen) begin
        tentative_held <= count_hold;
      end
      start_count_gray <= next_code ^ (next_code >> 1);
    end
  end

endmodule
