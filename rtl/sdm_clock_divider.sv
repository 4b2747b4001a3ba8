// Clock divider

module sdm_clock_divider (
  input  logic clk,
  input  logic park,
  input  logic hold,
  output logic half_q,
  output logic quarter_q
);

  // Park steers both clocks to phase 0 within two edges and then holds them there. A high clk_quarter level still runs its
  // full two cycles, so no divided phase is cut short.
  always_ff @(posedge clk) begin
    if (park) begin
      half_q <= 1'b0;
      quarter_q <= half_q & quarter_q;
    end else if (!hold) begin
      half_q <= ~half_q;
      quarter_q <= quarter_q ^ ~half_q;
    end
  end

endmodule
