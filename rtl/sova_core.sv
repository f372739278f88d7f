// Core clock domain

module sova_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // channel 0
  input  logic [33:0] ch0_fifo_data,
  input  logic        ch0_fifo_valid,
  output logic        ch0_fifo_read,
  input  logic [16:0] ch0_start_count_gray,
  input  logic        ch0_status,
  input  logic        ch0_lock,
  output logic [95:0] ch0_level_data,
  output logic        ch0_level_request,
  input  logic        ch0_level_acknowledge,
  output logic        ch0_soft_reset,
  input  logic        ch0_soft_reset_acknowledge,
  input  logic        ch0_stop_toggle,

  // channel 1
  input  logic [33:0] ch1_fifo_data,
  input  logic        ch1_fifo_valid,
  output logic        ch1_fifo_read,
  input  logic [16:0] ch1_start_count_gray,
  input  logic        ch1_status,
  input  logic        ch1_lock,
  output logic [95:0] ch1_level_data,
  output logic        ch1_level_request,
  input  logic        ch1_level_acknowledge,
  output logic        ch1_soft_reset,
  input  logic        ch1_soft_reset_acknowledge,
  input  logic        ch1_stop_toggle,

  // hard decisions
  output logic [31:0] hd_data,
  output logic [9:0]  hd_tag,
  output logic        hd_valid,
  input  logic        hd_ready,

  // reports
  input  logic [31:0] rpt_data,
  input  logic [1:0]  rpt_type,
  input  logic        rpt_valid,
  output logic        rpt_ready,

  // rewrite requests
  output logic [31:0] rw_data,
  output logic        rw_valid,
  input  logic        rw_ready
);

  logic [1:0][3:0]        slot_waiting;
  logic [1:0][3:0]        slot_taken;
  logic [1:0][3:0][15:0]  slot_sequence;
  logic [1:0][3:0]        slot_release;
  logic [1:0]             histogram_slot;
  logic [3:0]             histogram_bin;
  logic [1:0][10:0]       histogram_count;
  logic [1:0]             rel_read_enable_a;
  logic [1:0]             rel_read_enable_b;
  logic [1:0][8:0]        rel_read_address_n;
  logic [1:0][31:0]       rel_read_data_a;
  logic [1:0][31:0]       rel_read_data_b;

  logic [1:0]             complete_valid;
  logic [1:0][1:0]        complete_slot;
  logic [1:0][2:0]        complete_sequence;
  logic [1:0]             complete_take;
  logic [1:0]             sent_valid;
  logic [1:0]             sent_slot;
  logic [1:0]             hard_read_enable;
  logic [1:0][7:0]        hard_read_address_n;
  logic [1:0][31:0]       hard_read_data;

  logic [2:0]             request_valid;
  logic [2:0][31:0]       request_data;
  logic [2:0]             request_ready;

  logic                   hold_all;
  logic                   hold_header;
  logic                   hold_last;
  logic                   ready_block_next;
  logic                   header_valid;
  logic                   correction_valid;
  logic                   last_valid;
  logic [31:0]            beat_data;
  logic                   level_write;
  logic                   threshold_write;
  logic                   weight_write;
  logic                   limit_write;
  logic                   soft_reset_write;

  logic [3:0]             threshold0;
  logic [3:0]             threshold1;
  logic [3:0]             count_weight0;
  logic [3:0]             count_weight1;
  logic [7:0]             correction_weight0;
  logic [7:0]             correction_weight1;
  logic [7:0]             correction_weight2;
  logic [15:0]            grade_limit;
  logic [1:0][95:0]       level_data;
  logic [1:0]             level_request;
  logic [1:0]             soft_reset;
  logic [1:0]             status_synchronized;
  logic [1:0]             lock_synchronized;

  // buffer managers
  sova_buffer_manager #(
    .CHANNEL(1'b0)
  ) u_buffer_manager0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .fifo_data          (ch0_fifo_data),
    .fifo_valid         (ch0_fifo_valid),
    .fifo_read          (ch0_fifo_read),
    .start_count_gray   (ch0_start_count_gray),
    .status             (ch0_status),
    .lock               (ch0_lock),
    .status_synchronized(status_synchronized[0]),
    .lock_synchronized  (lock_synchronized[0]),
    .slot_waiting       (slot_waiting[0]),
    .slot_taken         (slot_taken[0]),
    .slot_sequence      (slot_sequence[0]),
    .slot_release       (slot_release[0]),
    .histogram_slot     (histogram_slot),
    .histogram_bin      (histogram_bin),
    .histogram_count    (histogram_count[0]),
    .rel_read_enable_a  (rel_read_enable_a[0]),
    .rel_read_enable_b  (rel_read_enable_b[0]),
    .rel_read_address_n (rel_read_address_n[0]),
    .rel_read_data_a    (rel_read_data_a[0]),
    .rel_read_data_b    (rel_read_data_b[0]),
    .complete_valid     (complete_valid[0]),
    .complete_slot      (complete_slot[0]),
    .complete_sequence  (complete_sequence[0]),
    .complete_take      (complete_take[0]),
    .sent_valid         (sent_valid[0]),
    .sent_slot          (sent_slot),
    .hard_read_enable   (hard_read_enable[0]),
    .hard_read_address_n(hard_read_address_n[0]),
    .hard_read_data     (hard_read_data[0]),
    .request_valid      (request_valid[0]),
    .request_data       (request_data[0]),
    .request_ready      (request_ready[0])
  );

  sova_buffer_manager #(
    .CHANNEL(1'b1)
  ) u_buffer_manager1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .fifo_data          (ch1_fifo_data),
    .fifo_valid         (ch1_fifo_valid),
    .fifo_read          (ch1_fifo_read),
    .start_count_gray   (ch1_start_count_gray),
    .status             (ch1_status),
    .lock               (ch1_lock),
    .status_synchronized(status_synchronized[1]),
    .lock_synchronized  (lock_synchronized[1]),
    .slot_waiting       (slot_waiting[1]),
    .slot_taken         (slot_taken[1]),
    .slot_sequence      (slot_sequence[1]),
    .slot_release       (slot_release[1]),
    .histogram_slot     (histogram_slot),
    .histogram_bin      (histogram_bin),
    .histogram_count    (histogram_count[1]),
    .rel_read_enable_a  (rel_read_enable_a[1]),
    .rel_read_enable_b  (rel_read_enable_b[1]),
    .rel_read_address_n (rel_read_address_n[1]),
    .rel_read_data_a    (rel_read_data_a[1]),
    .rel_read_data_b    (rel_read_data_b[1]),
    .complete_valid     (complete_valid[1]),
    .complete_slot      (complete_slot[1]),
    .complete_sequence  (complete_sequence[1]),
    .complete_take      (complete_take[1]),
    .sent_valid         (sent_valid[1]),
    .sent_slot          (sent_slot),
    .hard_read_enable   (hard_read_enable[1]),
    .hard_read_address_n(hard_read_address_n[1]),
    .hard_read_data     (hard_read_data[1]),
    .request_valid      (request_valid[1]),
    .request_data       (request_data[1]),
    .request_ready      (request_ready[1])
  );

  // hard-decision stream
  sova_decision_output u_decision_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .complete_valid     (complete_valid),
    .complete_slot      (complete_slot),
    .complete_sequence  (complete_sequence),
    .complete_take      (complete_take),
    .sent_valid         (sent_valid),
    .sent_slot          (sent_slot),
    .hard_read_enable   (hard_read_enable),
    .hard_read_address_n(hard_read_address_n),
    .hard_read_data     (hard_read_data),
    .hd_data            (hd_data),
    .hd_tag             (hd_tag),
    .hd_valid           (hd_valid),
    .hd_ready           (hd_ready)
  );

  // report stream
  sova_report_parser u_report_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .rpt_data        (rpt_data),
    .rpt_type        (rpt_type),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .hold_all        (hold_all),
    .hold_header     (hold_header),
    .hold_last       (hold_last),
    .ready_block_next(ready_block_next),
    .header_valid    (header_valid),
    .correction_valid(correction_valid),
    .last_valid      (last_valid),
    .beat_data       (beat_data),
    .level_write     (level_write),
    .threshold_write (threshold_write),
    .weight_write    (weight_write),
    .limit_write     (limit_write),
    .soft_reset_write(soft_reset_write)
  );

  sova_grader u_grader (
    .clk               (clk),
    .rst_n             (rst_n),
    .header_valid      (header_valid),
    .correction_valid  (correction_valid),
    .last_valid        (last_valid),
    .beat_data         (beat_data[7:0]),
    .hold_all          (hold_all),
    .hold_header       (hold_header),
    .hold_last         (hold_last),
    .ready_block_next  (ready_block_next),
    .threshold0        (threshold0),
    .threshold1        (threshold1),
    .count_weight0     (count_weight0),
    .count_weight1     (count_weight1),
    .correction_weight0(correction_weight0),
    .correction_weight1(correction_weight1),
    .correction_weight2(correction_weight2),
    .grade_limit       (grade_limit),
    .slot_waiting      (slot_waiting),
    .slot_taken        (slot_taken),
    .slot_sequence     (slot_sequence),
    .slot_release      (slot_release),
    .histogram_slot    (histogram_slot),
    .histogram_bin     (histogram_bin),
    .histogram_count   (histogram_count),
    .rel_read_enable_a (rel_read_enable_a),
    .rel_read_enable_b (rel_read_enable_b),
    .rel_read_address_n(rel_read_address_n),
    .rel_read_data_a   (rel_read_data_a),
    .rel_read_data_b   (rel_read_data_b),
    .request_valid     (request_valid[2]),
    .request_data      (request_data[2]),
    .request_ready     (request_ready[2])
  );

  // rewrite requests
  sova_rewrite_queue u_rewrite_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .request_valid(request_valid),
    .request_data (request_data),
    .request_ready(request_ready),
    .rw_data      (rw_data),
    .rw_valid     (rw_valid),
    .rw_ready     (rw_ready)
  );

  // configuration
  sova_config_registers u_config_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .level_write        (level_write),
    .threshold_write    (threshold_write),
    .weight_write       (weight_write),
    .limit_write        (limit_write),
    .soft_reset_write   (soft_reset_write),
    .config_data        (beat_data),
    .threshold0         (threshold0),
    .threshold1         (threshold1),
    .count_weight0      (count_weight0),
    .count_weight1      (count_weight1),
    .correction_weight0 (correction_weight0),
    .correction_weight1 (correction_weight1),
    .correction_weight2 (correction_weight2),
    .grade_limit        (grade_limit),
    .level_data         (level_data),
    .level_request      (level_request),
    .level_acknowledge  ({ch1_level_acknowledge, ch0_level_acknowledge}),
    .channel_status     (status_synchronized),
    .channel_lock       (lock_synchronized),
    .soft_reset         (soft_reset),
    .soft_reset_acknowledge({ch1_soft_reset_acknowledge, ch0_soft_reset_acknowledge}),
    .stop_toggle        ({ch1_stop_toggle, ch0_stop_toggle})
  );

  assign ch0_level_data = level_data[0];
  assign ch1_level_data = level_data[1];
  assign ch0_level_request = level_request[0];
  assign ch1_level_request = level_request[1];
  assign ch0_soft_reset = soft_reset[0];
  assign ch1_soft_reset = soft_reset[1];

endmodule
