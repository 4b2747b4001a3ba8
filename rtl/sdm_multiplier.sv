// Two-stage Booth multiplier with addend

module sdm_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter int MULTIPLIER_WIDTH = 18,
  parameter int PRODUCT_WIDTH = 42,
  parameter int SHIFT = 0
) (
  input  logic                            clk,
  input  logic [MULTIPLICAND_WIDTH-1:0]   multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]     multiplier,
  input  logic [PRODUCT_WIDTH-1:0]        addend,
  output logic [PRODUCT_WIDTH-SHIFT-1:0]  product
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS = DIGITS + 2;

  // Each partial product enters with its sign bit inverted, and this constant
  // stands for the sign extensions of all of them. It must stay clear of the
  // last negation bit, so MULTIPLIER_WIDTH must be even and at most
  // MULTIPLICAND_WIDTH + 1.
  function automatic logic [PRODUCT_WIDTH-1:0] sign_correction();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (PRODUCT_WIDTH'(1) << (2 * j + MULTIPLICAND_WIDTH));
    end
    sign_correction = total;
  endfunction

  // Count the rows left after some 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    rows_after = count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    level_count = levels;
  endfunction

  // Find the first tree entry of a level
  function automatic int row_base(int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++) begin
      base = base + rows_after(l);
    end
    row_base = base;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_CORRECTION = sign_correction();
  localparam int LEVELS = level_count();
  localparam int TREE_ROWS = row_base(LEVELS) + 2;

  logic [MULTIPLIER_WIDTH:0]     multiplier_bits;
  logic [MULTIPLICAND_WIDTH:0]   single;
  logic [MULTIPLICAND_WIDTH:0]   double;
  logic [DIGITS-1:0]             negative;
  logic [ROWS-1:0][PRODUCT_WIDTH-1:0] rows;
  logic [PRODUCT_WIDTH-1:0]      tree [TREE_ROWS];
  logic [PRODUCT_WIDTH-1:0]      sum_row;
  logic [PRODUCT_WIDTH-1:0]      carry_row;
  // The sum bits below SHIFT are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0]      total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign multiplier_bits = {multiplier, 1'b0};
  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // Select one radix-4 partial product per digit
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0]                  triplet;
    logic                        one;
    logic                        two;
    logic [MULTIPLICAND_WIDTH:0] selected;
    logic [MULTIPLICAND_WIDTH:0] partial;

    assign triplet = multiplier_bits[2*j +: 3];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[j] = triplet[2];
    assign selected = ({(MULTIPLICAND_WIDTH + 1){one}} & single) | ({(MULTIPLICAND_WIDTH + 1){two}} & double);
    assign partial = selected ^ {(MULTIPLICAND_WIDTH + 1){negative[j]}};

    // Tuck the previous digit's negation bit into the two free columns below the row
    if (j == 0) begin : g_first
      assign rows[j] = PRODUCT_WIDTH'({~partial[MULTIPLICAND_WIDTH], partial[MULTIPLICAND_WIDTH-1:0]});
    end else begin : g_next
      assign rows[j] = PRODUCT_WIDTH'({~partial[MULTIPLICAND_WIDTH], partial[MULTIPLICAND_WIDTH-1:0], 1'b0, negative[j-1]}) << (2 * j - 2);
    end
  end

  // Add the last negation bit, the sign correction and the addend
  assign rows[DIGITS] = SIGN_CORRECTION | (PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
  assign rows[DIGITS+1] = addend;

  // Reduce the rows to two with 3:2 compressors
  for (genvar r = 0; r < ROWS; r++) begin : g_start
    assign tree[r] = rows[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int BASE = row_base(l);
    localparam int NEXT = row_base(l + 1);
    localparam int GROUPS = rows_after(l) / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [PRODUCT_WIDTH-1:0] x;
      logic [PRODUCT_WIDTH-1:0] y;
      logic [PRODUCT_WIDTH-1:0] z;
      logic [PRODUCT_WIDTH-2:0] majority;

      assign x = tree[BASE+3*g];
      assign y = tree[BASE+3*g+1];
      assign z = tree[BASE+3*g+2];
      assign majority = (x[PRODUCT_WIDTH-2:0] & y[PRODUCT_WIDTH-2:0]) | (x[PRODUCT_WIDTH-2:0] & z[PRODUCT_WIDTH-2:0]) | (y[PRODUCT_WIDTH-2:0] & z[PRODUCT_WIDTH-2:0]);
      assign tree[NEXT+2*g] = x ^ y ^ z;
      assign tree[NEXT+2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < rows_after(l); r++) begin : g_pass
      assign tree[NEXT+r-GROUPS] = tree[BASE+r];
    end
  end

  // Register the two rows
  always_ff @(posedge clk) begin
    sum_row <= tree[row_base(LEVELS)];
    carry_row <= tree[row_base(LEVELS)+1];
  end

  // Add them and register the kept bits. The adder spans the dropped bits as
  // well, because their carry reaches the kept ones.
  sdm_prefix_adder #(
    .WIDTH (PRODUCT_WIDTH)
  ) u_adder (
    .a        (sum_row),
    .b        (carry_row),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    product <= total[PRODUCT_WIDTH-1:SHIFT];
  end

endmodule
