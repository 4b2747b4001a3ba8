// Dithered 4-bit quantizer

module sdm_quantizer (
  input  logic        clk,
  input  logic [23:0] state,
  input  logic        state_zero,
  input  logic [17:0] gain,
  input  logic [15:0] dither,
  output logic [3:0]  value,
  output logic [1:0]  digit_one,
  output logic [1:0]  digit_two,
  output logic [1:0]  digit_negative
);

  logic [4:0]  level;
  logic [3:0]  clamped;
  logic [38:0] state_shifted;

  assign state_shifted = state_zero ? 39'b0 : {state[23], state, 14'b0};

  // Form a 2^14 + g d and keep bits 38:34, which equal q >>> 20
  sdm_multiplier #(
    .MULTIPLICAND_WIDTH (18),
    .MULTIPLIER_WIDTH   (16),
    .PRODUCT_WIDTH      (39),
    .SHIFT              (34)
  ) u_dither (
    .clk          (clk),
    .multiplicand (gain),
    .multiplier   (dither),
    .addend       (state_shifted),
    .product      (level)
  );

  // Clamp -9 and 8 into the 4-bit range
  assign clamped = (level[4] == level[3]) ? level[3:0] : {level[4], {3{level[3]}}};

  // Recode -v into two radix-4 digits for the feedback. The digits leave
  // unregistered, because the sections select their feedback rows a stage
  // early. This keeps the wide fanout out of the b update stage.
  assign digit_one[0] = clamped[0];
  assign digit_two[0] = clamped[1] & ~clamped[0];
  assign digit_one[1] = clamped[2] ^ clamped[1];
  assign digit_two[1] = (clamped[3] & ~clamped[2] & ~clamped[1]) | (~clamped[3] & clamped[2] & clamped[1]);
  assign digit_negative = ~{clamped[3], clamped[1]};

  always_ff @(posedge clk) begin
    value <= clamped;
  end

endmodule
