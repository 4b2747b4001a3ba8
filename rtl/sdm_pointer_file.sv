// Read pointer file

module sdm_pointer_file (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write,
  input  logic [5:0]       write_row,
  input  logic [8:0]       write_pointer,
  input  logic             write_live,
  input  logic [63:0]      load,
  input  logic [63:0][5:0] trim,
  input  logic [5:0]       pass_row,
  output logic [8:0]       pass_pointer,
  output logic             pass_live,
  input  logic [5:0]       beat_row,
  output logic [8:0]       beat_pointer,
  output logic             beat_live
);

  logic [63:0][8:0] pointer_rows;
  logic [63:0]      live_rows;

  // Advance on each pass, load the inverted trim at a restart
  // Loading 63 - trim avoids an adder per row, and the pass stage subtracts 63 + ALIGN_MIN_DELAY.
  for (genvar row = 0; row < 64; row++) begin : g_row
    logic       row_clk;
    logic       row_enable;
    logic [8:0] pointer_q;
    logic       live_q;

    assign row_enable = load[row] || (write && (write_row == row));

    sdm_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      pointer_q <= load[row] ? {3'd0, ~trim[row]} : write_pointer;
      live_q <= write_live && !load[row];
    end

    assign pointer_rows[row] = pointer_q;
    assign live_rows[row] = live_q;
  end

  // Read for the pass stage and the beat stage
  always_comb begin
    pass_pointer = '0;
    pass_live = 1'b0;
    beat_pointer = '0;
    beat_live = 1'b0;
    for (int row = 0; row < 64; row++) begin
      pass_pointer = pass_pointer | ({9{pass_row == 6'(row)}} & pointer_rows[row]);
      pass_live = pass_live | ((pass_row == 6'(row)) && live_rows[row]);
      beat_pointer = beat_pointer | ({9{beat_row == 6'(row)}} & pointer_rows[row]);
      beat_live = beat_live | ((beat_row == 6'(row)) && live_rows[row]);
    end
  end

endmodule
