// Reset synchronizer

module sdm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Hold the reset inactive during scan
  assign reset = ~stage2_q & ~scan_mode;

endmodule
