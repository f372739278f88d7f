// Regent-SOVA top level

module regent_sova #(
  parameter int RELIABILITY_WINDOW = 24
) (
  input  logic        ch0_clk,
  input  logic [5:0]  ch0_sample,
  input  logic        ch0_cw_start,
  input  logic        ch0_lock,
  input  logic        ch1_clk,
  input  logic [5:0]  ch1_sample,
  input  logic        ch1_cw_start,
  input  logic        ch1_lock,
  input  logic        core_clk,
  input  logic        rst_n,
  output logic [31:0] hd_data,
  output logic [9:0]  hd_tag,
  output logic        hd_valid,
  input  logic        hd_ready,
  input  logic [31:0] rpt_data,
  input  logic [1:0]  rpt_type,
  input  logic        rpt_valid,
  output logic        rpt_ready,
  output logic [31:0] rw_data,
  output logic        rw_valid,
  input  logic        rw_ready,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        ch0_clock;
  logic        ch1_clock;
  logic        core_clock;
  logic        core_rst_n;

  logic [33:0] ch0_fifo_data;
  logic        ch0_fifo_valid;
  logic        ch0_fifo_read;
  logic [16:0] ch0_start_count_gray;
  logic        ch0_status;
  logic [95:0] ch0_level_data;
  logic        ch0_level_request;
  logic        ch0_level_acknowledge;
  logic        ch0_soft_reset;
  logic        ch0_soft_reset_acknowledge;
  logic        ch0_stop_toggle;

  logic [33:0] ch1_fifo_data;
  logic        ch1_fifo_valid;
  logic        ch1_fifo_read;
  logic [16:0] ch1_start_count_gray;
  logic        ch1_status;
  logic [95:0] ch1_level_data;
  logic        ch1_level_request;
  logic        ch1_level_acknowledge;
  logic        ch1_soft_reset;
  logic        ch1_soft_reset_acknowledge;
  logic        ch1_stop_toggle;

  // clock selection for scan shift
  sova_clock_mux u_ch0_clock_mux (
    .functional_clk(ch0_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (ch0_clock)
  );

  sova_clock_mux u_ch1_clock_mux (
    .functional_clk(ch1_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (ch1_clock)
  );

  sova_clock_mux u_core_clock_mux (
    .functional_clk(core_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk           (core_clock)
  );

  // core reset
  sova_reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .clear_n  (rst_n),
    .test_mode(test_mode),
    .reset_n  (core_rst_n)
  );

  // channels
  sova_channel #(
    .RELIABILITY_WINDOW(RELIABILITY_WINDOW)
  ) u_ch0 (
    .clk              (ch0_clock),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .sample           (ch0_sample),
    .cw_start         (ch0_cw_start),
    .lock             (ch0_lock),
    .core_clk         (core_clock),
    .core_rst_n       (core_rst_n),
    .fifo_data        (ch0_fifo_data),
    .fifo_valid       (ch0_fifo_valid),
    .fifo_read        (ch0_fifo_read),
    .start_count_gray (ch0_start_count_gray),
    .status           (ch0_status),
    .level_data       (ch0_level_data),
    .level_request    (ch0_level_request),
    .level_acknowledge(ch0_level_acknowledge),
    .soft_reset       (ch0_soft_reset),
    .soft_reset_acknowledge(ch0_soft_reset_acknowledge),
    .stop_toggle      (ch0_stop_toggle)
  );

  sova_channel #(
    .RELIABILITY_WINDOW(RELIABILITY_WINDOW)
  ) u_ch1 (
    .clk              (ch1_clock),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .sample           (ch1_sample),
    .cw_start         (ch1_cw_start),
    .lock             (ch1_lock),
    .core_clk         (core_clock),
    .core_rst_n       (core_rst_n),
    .fifo_data        (ch1_fifo_data),
    .fifo_valid       (ch1_fifo_valid),
    .fifo_read        (ch1_fifo_read),
    .start_count_gray (ch1_start_count_gray),
    .status           (ch1_status),
    .level_data       (ch1_level_data),
    .level_request    (ch1_level_request),
    .level_acknowledge(ch1_level_acknowledge),
    .soft_reset       (ch1_soft_reset),
    .soft_reset_acknowledge(ch1_soft_reset_acknowledge),
    .stop_toggle      (ch1_stop_toggle)
  );

  // core
  sova_core u_core (
    .clk                  (core_clock),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .ch0_fifo_data        (ch0_fifo_data),
    .ch0_fifo_valid       (ch0_fifo_valid),
    .ch0_fifo_read        (ch0_fifo_read),
    .ch0_start_count_gray (ch0_start_count_gray),
    .ch0_status           (ch0_status),
    .ch0_lock             (ch0_lock),
    .ch0_level_data       (ch0_level_data),
    .ch0_level_request    (ch0_level_request),
    .ch0_level_acknowledge(ch0_level_acknowledge),
    .ch0_soft_reset       (ch0_soft_reset),
    .ch0_soft_reset_acknowledge(ch0_soft_reset_acknowledge),
    .ch0_stop_toggle      (ch0_stop_toggle),
    .ch1_fifo_data        (ch1_fifo_data),
    .ch1_fifo_valid       (ch1_fifo_valid),
    .ch1_fifo_read        (ch1_fifo_read),
    .ch1_start_count_gray (ch1_start_count_gray),
    .ch1_status           (ch1_status),
    .ch1_lock             (ch1_lock),
    .ch1_level_data       (ch1_level_data),
    .ch1_level_request    (ch1_level_request),
    .ch1_level_acknowledge(ch1_level_acknowledge),
    .ch1_soft_reset       (ch1_soft_reset),
    .ch1_soft_reset_acknowledge(ch1_soft_reset_acknowledge),
    .ch1_stop_toggle      (ch1_stop_toggle),
    .hd_data              (hd_data),
    .hd_tag               (hd_tag),
    .hd_valid             (hd_valid),
    .hd_ready             (hd_ready),
    .rpt_data             (rpt_data),
    .rpt_type             (rpt_type),
    .rpt_valid            (rpt_valid),
    .rpt_ready            (rpt_ready),
    .rw_data              (rw_data),
    .rw_valid             (rw_valid),
    .rw_ready             (rw_ready)
  );

  // The chains are stitched after placement, which rewires these outputs.
  assign scan_out = '0;

endmodule
