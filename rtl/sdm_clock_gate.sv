// Row clock gate

module sdm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
