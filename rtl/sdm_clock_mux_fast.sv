// Clock root multiplexer, SLVT

module sdm_clock_mux_fast (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  INVx2_ASAP7_75t_SL u_select_n (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_SL u_gate (
    .A1 (clk_a),
    .A2 (sel_n),
    .B1 (clk_b),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
