// Resonator section

module sdm_section (
  input  logic        clk,
  input  logic [23:0] state_a,
  input  logic [23:0] state_b,
  input  logic [23:0] coupling_input,
  input  logic [17:0] resonance,
  input  logic [17:0] coupling,
  input  logic [17:0] feedback,
  input  logic        state_zero,
  input  logic        coupling_zero,
  input  logic [1:0]  digit_one,
  input  logic [1:0]  digit_two,
  input  logic [1:0]  digit_negative,
  input  logic [17:0] limit,
  input  logic        clear,
  output logic        overload,
  output logic [23:0] next_a,
  output logic [23:0] next_b
);

  // Sign-extension constant of the two feedback rows, whose sign bits sit at 22 and 24
  localparam logic [26:0] FEEDBACK_CORRECTION = 27'(-(1 << 22) - (1 << 24));

  logic [25:0] resonator_product;
  logic [25:0] coupling_product;
  logic [23:0] a_stage [2:3];
  logic        state_zero_stage [2:3];
  logic        coupling_zero_stage [2:3];
  logic [26:0] resonator_term;
  logic [26:0] coupling_term;
  logic [17:0] feedback_stage [2:3];
  logic [26:0] sum;
  logic [26:0] term_sum;
  logic [18:0] partial [2];
  logic [26:0] offset_row;
  logic [26:0] a_offset;
  logic [26:0] a_offset_sum;
  logic [26:0] low_row;
  logic [26:0] high_row;
  logic [26:0] row_sum;
  logic [25:0] row_majority;
  logic [26:0] a_update;
  logic [26:0] b_update;
  logic [26:0] b_update_sum;
  logic [23:0] a_update_stage6;
  logic [23:0] b_update_stage6;
  logic [26:0] limit_scaled;

  // Multiply r a and subtract b. The addend ~b is one short of -b, and the sum adds the 1.
  sdm_multiplier #(
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (18),
    .PRODUCT_WIDTH      (42),
    .SHIFT              (16)
  ) u_resonator (
    .clk          (clk),
    .multiplicand (state_a),
    .multiplier   (resonance),
    .addend       ({{2{~state_b[23]}}, ~state_b, 16'b0}),
    .product      (resonator_product)
  );

  // Multiply the coupling coefficient and the previous section's a, or b and x 256
  sdm_multiplier #(
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (18),
    .PRODUCT_WIDTH      (42),
    .SHIFT              (16)
  ) u_coupling (
    .clk          (clk),
    .multiplicand (coupling_input),
    .multiplier   (coupling),
    .addend       (42'b0),
    .product      (coupling_product)
  );

  // Hold a and k until they are used, with a read as zero on a first pass
  always_ff @(posedge clk) begin
    a_stage[2] <= state_zero ? 24'b0 : state_a;
    a_stage[3] <= a_stage[2];
    feedback_stage[2] <= feedback;
    feedback_stage[3] <= feedback_stage[2];
    state_zero_stage[2] <= state_zero;
    state_zero_stage[3] <= state_zero_stage[2];
    coupling_zero_stage[2] <= coupling_zero;
    coupling_zero_stage[3] <= coupling_zero_stage[2];
  end

  // Drop the products of a state read as zero here rather than at the
  // multiplier inputs, where the mask would lengthen the compression stage
  assign resonator_term = state_zero_stage[3] ? 27'b0 : {resonator_product[25], resonator_product};
  assign coupling_term = coupling_zero_stage[3] ? 27'b0 : {coupling_product[25], coupling_product};

  // Add the products and the 1 that completes -b
  sdm_prefix_adder #(
    .WIDTH (27)
  ) u_term_adder (
    .a        (resonator_term),
    .b        (coupling_term),
    .carry_in (!state_zero_stage[3]),
    .sum      (term_sum)
  );

  always_ff @(posedge clk) begin
    sum <= term_sum;
  end

  // Add the sign constant and the negation bits of the feedback rows to a
  // a stage early, so that the b update has only three rows to compress
  assign offset_row = FEEDBACK_CORRECTION | {20'b0, digit_negative[1], 1'b0, digit_negative[0], 4'b0};

  sdm_prefix_adder #(
    .WIDTH (27)
  ) u_offset_adder (
    .a        ({{3{a_stage[3][23]}}, a_stage[3]}),
    .b        (offset_row),
    .carry_in (1'b0),
    .sum      (a_offset_sum)
  );

  always_ff @(posedge clk) begin
    a_offset <= a_offset_sum;
  end

  // Select k times each digit of -v and register the rows
  for (genvar j = 0; j < 2; j++) begin : g_digit
    logic [18:0] selected;

    assign selected = ({19{digit_one[j]}} & {feedback_stage[3][17], feedback_stage[3]}) | ({19{digit_two[j]}} & {feedback_stage[3], 1'b0});

    always_ff @(posedge clk) begin
      partial[j] <= selected ^ {19{digit_negative[j]}};
    end
  end

  // Place the rows at weight 16 and 64 with their sign bits inverted
  assign low_row = {4'b0, ~partial[0][18], partial[0][17:0], 4'b0};
  assign high_row = {2'b0, ~partial[1][18], partial[1][17:0], 6'b0};

  // Compress the rows with a, then add
  assign row_sum = a_offset ^ low_row ^ high_row;
  assign row_majority = (a_offset[25:0] & low_row[25:0]) | (a_offset[25:0] & high_row[25:0]) | (low_row[25:0] & high_row[25:0]);

  sdm_prefix_adder #(
    .WIDTH (27)
  ) u_update_adder (
    .a        (row_sum),
    .b        ({row_majority, 1'b0}),
    .carry_in (1'b0),
    .sum      (b_update_sum)
  );

  // Register both updates
  always_ff @(posedge clk) begin
    a_update <= sum;
    b_update <= b_update_sum;
  end

  // Detect overload of either update against the 24-bit range and against L 64.
  // A negative value is inverted, which leaves it one short of its magnitude,
  // and its sign below the lowest bit turns the bound check into >= for it.
  function automatic logic exceeds(logic [26:0] value, logic [26:0] bound);
    logic [26:0] magnitude;

    magnitude = value ^ {27{value[26]}};
    return (magnitude[25:23] != 3'b000) || ({magnitude, value[26]} > {bound, 1'b0});
  endfunction

  assign limit_scaled = {3'b000, limit, 6'b000000};
  assign overload = exceeds(a_update, limit_scaled) || exceeds(b_update, limit_scaled);

  // Register the next state
  always_ff @(posedge clk) begin
    a_update_stage6 <= a_update[23:0];
    b_update_stage6 <= b_update[23:0];
  end

  // Clear it on the way to the memory when any section overloaded. The clear
  // sits after the register to keep the wide mux out of the overload stage.
  assign next_a = clear ? 24'b0 : a_update_stage6;
  assign next_b = clear ? 24'b0 : b_update_stage6;

endmodule
