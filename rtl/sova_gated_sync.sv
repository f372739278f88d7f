// Two-stage synchronizer that takes its input only while it is open

module sova_gated_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic open,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;

  // both stages clear at any edge that finds the synchronizer closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= d & open;
      sync_stage2 <= sync_stage1 & open;
    end
  end

  assign q = sync_stage2;

endmodule
