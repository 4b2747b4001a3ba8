// Single-port RAM model, 256 x 64

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // Write, or read into the output register
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
