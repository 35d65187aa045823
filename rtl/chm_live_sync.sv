// ============================================================================
// chm_live_sync.sv    Live flag of a far domain, synchronized both ways
// ============================================================================

module chm_live_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  output logic q
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Only the first stage sees the far reset, so a short pulse is caught and
  // the flag falls through the two local stages, as it rises.
  always_ff @(posedge clk or negedge far_rst_n) begin
    if (!far_rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= RESET_VALUE;
      stage3 <= RESET_VALUE;
    end else begin
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign q = stage3;

endmodule
