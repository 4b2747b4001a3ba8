// Dither generator

module sdm_dither_lfsr (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        load,
  output logic [15:0] dither
);

  logic [22:0] state_q;

  // Step x^23 + x^18 + 1 every cycle, reload 1 on request
  always_ff @(posedge core_clk) begin
    if (core_reset || load) begin
      state_q <= 23'h1;
    end else begin
      state_q <= {state_q[21:0], state_q[22] ^ state_q[17]};
    end
  end

  assign dither = state_q[15:0];

endmodule
