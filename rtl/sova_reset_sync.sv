// Reset synchronizer

module sova_reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic test_mode,
  output logic reset_n
);

  logic sync_stage1;
  logic sync_stage2;

  // clear at once, capture 1 on the first rising edge
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_stage1 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
    end
  end

  // The second stage is cleared by the first stage alone, which feeds no
  // other pin, and captures a constant 1 one rising edge after the first
  // stage. Its clear is launched by clk, so it has a removal check at the
  // edge that releases it and a recovery check at the next. This kit
  // flip-flop's clear has a small enough removal time for the first
  // stage's clock-to-output; synthesis would map an inferred one to a
  // flip-flop whose removal time is longer.
  sky130_fd_sc_hd__dfbbp_1 sync_stage2_reg (
    .CLK(clk),
    .D(1'b1),
    .SET_B(1'b1),
    .RESET_B(sync_stage1),
    .Q(sync_stage2),
    .Q_N()
  );

  // scan shift must not be disturbed by resets
  assign reset_n = sync_stage2 | test_mode;

endmodule
