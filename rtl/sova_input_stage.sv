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
  output logic [15:0] start_count_gray
);

  logic        start_seen;
  logic [5:0]  sample_stage1;
  logic        start_stage1;
  logic [15:0] start_count;
  logic [15:0] next_count;
  logic [15:0] count_now;

  // count only starts taken with lock high
  assign start_seen = cw_start & lock;
  assign next_count = start_count + 16'd1;
  assign count_now = start_seen ? next_count : start_count;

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

  // The core's copy leaves out the starts that the datapath will take
  // after it leaves reset until the status has been high for a while, so
  // that the core sees the status rise before their count. Starts are at
  // least 40 cycles apart, so the Gray copy steps by one at a time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count_gray <= '0;
    end else if (!count_hold) begin
      start_count_gray <= count_now ^ (count_now >> 1);
    end
  end

endmodule
