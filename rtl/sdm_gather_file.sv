// Gather file with per-stream write state

module sdm_gather_file (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_row,
  input  logic [31:0] write_gather,
  input  logic        write_pending,
  input  logic [6:0]  write_count,
  input  logic [63:0] clear,
  input  logic [5:0]  read_row,
  output logic [31:0] read_gather,
  output logic        read_pending,
  output logic [6:0]  read_count,
  input  logic [5:0]  count_row,
  output logic [6:0]  count
);

  logic [63:0][31:0] gather_rows;
  logic [63:0]       pending_rows;
  logic [63:0][6:0]  count_rows;

  // Write one row per beat, clear the state of restarted rows
  // A clear overrides a beat on the same row because that beat was captured before the restart.
  for (genvar row = 0; row < 64; row++) begin : g_row
    logic        row_clk;
    logic        row_enable;
    logic [31:0] gather_q;
    logic        pending_q;
    logic [6:0]  count_q;

    assign row_enable = clear[row] || (write && (write_row == row));

    sdm_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      gather_q <= write_gather;
      pending_q <= write_pending && !clear[row];
      count_q <= clear[row] ? 7'd0 : write_count;
    end

    assign gather_rows[row] = gather_q;
    assign pending_rows[row] = pending_q;
    assign count_rows[row] = count_q;
  end

  // Read the beat's stream and the word count of the pass in the bank stage
  always_comb begin
    read_gather = '0;
    read_pending = 1'b0;
    read_count = '0;
    count = '0;
    for (int row = 0; row < 64; row++) begin
      read_gather = read_gather | ({32{read_row == 6'(row)}} & gather_rows[row]);
      read_pending = read_pending | ((read_row == 6'(row)) && pending_rows[row]);
      read_count = read_count | ({7{read_row == 6'(row)}} & count_rows[row]);
      count = count | ({7{count_row == 6'(row)}} & count_rows[row]);
    end
  end

endmodule
