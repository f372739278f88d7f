// Detector channel

module sova_channel #(
  parameter int RELIABILITY_WINDOW = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [5:0]  sample,
  input  logic        cw_start,
  input  logic        lock,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [33:0] fifo_data,
  output logic        fifo_valid,
  input  logic        fifo_read,
  output logic [16:0] start_count_gray,
  output logic        status,
  input  logic [95:0] level_data,
  input  logic        level_request,
  output logic        level_acknowledge,
  input  logic        soft_reset,
  output logic        soft_reset_acknowledge,
  output logic        stop_toggle
);

  logic             base_rst_n;
  logic             datapath_clear_n;
  logic             datapath_rst_n;
  logic             soft_reset_synchronized;
  logic [3:0]       status_age;
  logic             count_hold;

  logic [5:0]       delayed_sample;
  logic             input_start;
  logic [15:0]      sequence_number;
  logic [15:0][5:0] level;

  logic [15:0][6:0] metric;
  logic             metric_start;
  logic [7:0]       decision;
  logic [7:0][3:0]  difference;
  logic             survivor_decision;
  logic [3:0]       survivor_reliability;
  logic             survivor_start;

  logic             packer_request;
  logic [33:0]      packer_entry;
  logic             fifo_write;

  // resets
  sova_reset_sync u_base_reset_sync (
    .clk      (clk),
    .clear_n  (rst_n),
    .test_mode(test_mode),
    .reset_n  (base_rst_n)
  );

  // clear the datapath on chip reset, loss of lock or soft reset
  assign datapath_clear_n = rst_n & lock & ~soft_reset_synchronized;

  sova_reset_sync u_datapath_reset_sync (
    .clk      (clk),
    .clear_n  (datapath_clear_n),
    .test_mode(test_mode),
    .reset_n  (datapath_rst_n)
  );

  // rst_n-only units
  sova_input_stage u_input_stage (
    .clk             (clk),
    .rst_n           (base_rst_n),
    .sample          (sample),
    .cw_start        (cw_start),
    .lock            (lock),
    .count_hold      (count_hold),
    .delayed_sample  (delayed_sample),
    .delayed_start   (input_start),
    .sequence_number (sequence_number),
    .start_count_gray(start_count_gray)
  );

  sova_config_receiver u_config_receiver (
    .clk                    (clk),
    .rst_n                  (base_rst_n),
    .start                  (input_start),
    .lock                   (lock),
    .level_data             (level_data),
    .level_request          (level_request),
    .level_acknowledge      (level_acknowledge),
    .soft_reset             (soft_reset),
    .soft_reset_synchronized(soft_reset_synchronized),
    .stop_toggle            (stop_toggle),
    .level                  (level)
  );

  // detector
  sova_branch_metric u_branch_metric (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .sample       (delayed_sample),
    .start        (input_start),
    .level        (level),
    .metric       (metric),
    .delayed_start(metric_start)
  );

  sova_acs_array u_acs_array (
    .clk       (clk),
    .rst_n     (datapath_rst_n),
    .metric    (metric),
    .decision  (decision),
    .difference(difference)
  );

  sova_survivor #(
    .RELIABILITY_WINDOW(RELIABILITY_WINDOW)
  ) u_survivor (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .decision       (decision),
    .difference     (difference),
    .start          (metric_start),
    .decision_out   (survivor_decision),
    .reliability_out(survivor_reliability),
    .delayed_start  (survivor_start)
  );

  sova_packer u_packer (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .decision       (survivor_decision),
    .reliability    (survivor_reliability),
    .start          (survivor_start),
    .sequence_number(sequence_number),
    .request        (packer_request),
    .entry          (packer_entry)
  );

  // return the soft reset to the core
  assign soft_reset_acknowledge = soft_reset_synchronized;

  // Gate the write with the raw lock and the synchronized soft reset as
  // timed logic, because the datapath's asynchronous clear is not timed.
  assign fifo_write = packer_request & lock & ~soft_reset_synchronized;

  sova_crossing_fifo u_crossing_fifo (
    .clk         (clk),
    .rst_n       (base_rst_n),
    .write_enable(fifo_write),
    .write_data  (packer_entry),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .read_data   (fifo_data),
    .read_valid  (fifo_valid),
    .read        (fifo_read)
  );

  // flag the datapath out of reset and count its first cycles
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      status <= 1'b0;
      status_age <= '0;
    end else begin
      status <= 1'b1;
      if (status && status_age != 4'd15) begin
        status_age <= status_age + 4'd1;
      end
    end
  end

  // Keep a start that the datapath will take tentative in the core's copy
  // of the count until the status has been high for 16 cycles. The core
  // takes the count of a stop for a few core cycles after it sees the
  // status rise, and must not take a start of the next lock then. A start
  // with lock low or in a soft reset is never taken, so it settles at once.
  assign count_hold = lock & ~soft_reset_synchronized & (status_age != 4'd15);

endmodule
