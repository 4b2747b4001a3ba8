// Kit cell models for own simulations

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module AO22x2_ASAP7_75t_SL (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module INVx2_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
