// Read-word file

module sdm_read_word_file (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_row,
  input  logic        write_present,
  input  logic [47:0] write_samples,
  input  logic [5:0]  read_row,
  output logic        read_present,
  output logic [47:0] read_samples
);

  logic [63:0]       present_rows;
  logic [63:0][47:0] samples_rows;

  // Keep samples 1 to 3 of the word read last
  for (genvar row = 0; row < 64; row++) begin : g_row
    logic        row_clk;
    logic        row_enable;
    logic        present_q;
    logic [47:0] samples_q;

    assign row_enable = write && (write_row == row);

    sdm_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      present_q <= write_present;
      samples_q <= write_samples;
    end

    assign present_rows[row] = present_q;
    assign samples_rows[row] = samples_q;
  end

  // Select the read row
  always_comb begin
    read_present = 1'b0;
    read_samples = '0;
    for (int row = 0; row < 64; row++) begin
      read_present = read_present | ((read_row == 6'(row)) && present_rows[row]);
      read_samples = read_samples | ({48{read_row == 6'(row)}} & samples_rows[row]);
    end
  end

endmodule
