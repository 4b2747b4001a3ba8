// Modulator loop

module sdm_loop #(
  parameter int NUM_SECTIONS = 4
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        restart_all,

  input  logic        pass_valid,
  input  logic [5:0]  pass_stream,
  input  logic [15:0] pass_sample,
  input  logic        pass_first,
  input  logic        pass_set,
  input  logic [15:0] pass_dither,

  input  logic [63:0] active_set,
  input  logic [63:0] flip_armed_mask,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:2] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack_loop,
  output logic        cfg_error_loop,
  output logic [31:0] cfg_rdata_loop,

  output logic        out_valid,
  output logic [5:0]  out_stream,
  output logic [3:0]  out_value,
  output logic        flag_any
);

  // Coefficient positions in a set
  localparam int COUPLING = NUM_SECTIONS;
  localparam int FEEDBACK = 2 * NUM_SECTIONS;
  localparam int DITHER_GAIN = 3 * NUM_SECTIONS;
  localparam int LIMIT = 3 * NUM_SECTIONS + 1;
  localparam int COEFFICIENTS = 3 * NUM_SECTIONS + 2;
  localparam int STATE_WIDTH = 48 * NUM_SECTIONS;
  localparam int SET_WIDTH = 18 * COEFFICIENTS;

  // Pass pipeline, indexed by the edge after the read edge
  logic [6:0]  stage_valid;
  logic [5:0]  stage_stream [7];
  logic [1:0]  stage_first;
  logic [15:0] stage_sample [2];
  logic [15:0] stage_dither [2];
  logic [17:0] stage_limit [2:5];
  logic [3:0]  stage_value [5:6];
  logic        stage_overload;

  logic [191:0] state_read;
  logic [255:0] coefficient_read;
  // Spare bits above the last coefficient, and above the last state with three
  // sections, are registered but never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] state_row;
  logic [255:0] coefficient_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [191:0] next_row;
  logic [3:0]  value;
  logic [1:0]  digit_one;
  logic [1:0]  digit_two;
  logic [1:0]  digit_negative;
  logic [NUM_SECTIONS-1:0] section_overload;
  logic        overload;

  logic        state_write;
  logic [5:0]  state_write_address;

  logic        coefficient_write;
  logic [6:0]  coefficient_address;
  logic [3:0]  coefficient_index;
  logic [17:0] coefficient_value;
  logic [255:0] coefficient_mask;
  logic [255:0] coefficient_data;
  logic [3:0]  coefficient_enable;

  logic [63:0] overload_flags;
  logic [63:0] overload_set;
  logic [63:0] overload_clear;

  // Clear the passes in flight on reset and on a global restart
  always_ff @(posedge core_clk) begin
    if (rst || restart_all) begin
      stage_valid <= 7'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], pass_valid};
    end
  end

  // Carry the pass fields along
  always_ff @(posedge core_clk) begin
    stage_stream[0] <= pass_stream;
    for (int k = 1; k < 7; k++) begin
      stage_stream[k] <= stage_stream[k-1];
    end
    stage_first <= {stage_first[0], pass_first};
    stage_sample[0] <= pass_sample;
    stage_sample[1] <= stage_sample[0];
    stage_dither[0] <= pass_dither;
    stage_dither[1] <= stage_dither[0];
    stage_limit[2] <= coefficient_row[18*LIMIT +: 18];
    stage_limit[3] <= stage_limit[2];
    stage_limit[4] <= stage_limit[3];
    stage_limit[5] <= stage_limit[4];
    stage_value[5] <= value;
    stage_value[6] <= stage_value[5];
    stage_overload <= overload;
  end

  // Keep a_i and b_i of a stream in one state row
  assign state_write = stage_valid[6];
  assign state_write_address = stage_stream[6];

  sdm_regfile_64x64 u_state0 (
    .read_clk      (core_clk),
    .read_enable   (pass_valid),
    .read_address  (pass_stream),
    .read_data     (state_read[63:0]),
    .write_clk     (core_clk),
    .write_enable  (state_write),
    .write_address (state_write_address),
    .write_data    (next_row[63:0]),
    .write_mask    ({64{1'b1}})
  );

  sdm_regfile_64x64 u_state1 (
    .read_clk      (core_clk),
    .read_enable   (pass_valid),
    .read_address  (pass_stream),
    .read_data     (state_read[127:64]),
    .write_clk     (core_clk),
    .write_enable  (state_write),
    .write_address (state_write_address),
    .write_data    (next_row[127:64]),
    .write_mask    ({64{1'b1}})
  );

  sdm_regfile_64x64 u_state2 (
    .read_clk      (core_clk),
    .read_enable   (pass_valid),
    .read_address  (pass_stream),
    .read_data     (state_read[191:128]),
    .write_clk     (core_clk),
    .write_enable  (state_write),
    .write_address (state_write_address),
    .write_data    (next_row[191:128]),
    .write_mask    ({64{1'b1}})
  );

  // Address the coefficient memories by set and stream
  sdm_regfile_128x64 u_coef0 (
    .read_clk      (core_clk),
    .read_enable   (pass_valid),
    .read_address  ({pass_set, pass_stream}),
    .read_data     (coefficient_read[63:0]),
    .write_clk     (core_clk),
    .write_enable  (coefficient_enable[0]),
    .write_address (coefficient_address),
    .write_data    (coefficient_data[63:0]),
    .write_mask    (coefficient_mask[63:0])
  );

  sdm_regfile_128x64 u_coef1 (
    .read_clk      (core_clk),
    .read_enable   (pass_valid),
    .read_address  ({pass_set, pass_stream}),
    .read_data     (coefficient_read[127:64]),
    .write_clk     (core_clk),
    .write_enable  (coefficient_enable[1]),
    .write_address (coefficient_address),
    .write_data    (coefficient_data[127:64]),
    .write_mask    (coefficient_mask[127:64])
  );

  sdm_regfile_128x64 u_coef2 (
    .read_clk      (core_clk),
    .read_enable   (pass_valid),
    .read_address  ({pass_set, pass_stream}),
    .read_data     (coefficient_read[191:128]),
    .write_clk     (core_clk),
    .write_enable  (coefficient_enable[2]),
    .write_address (coefficient_address),
    .write_data    (coefficient_data[191:128]),
    .write_mask    (coefficient_mask[191:128])
  );

  sdm_regfile_128x64 u_coef3 (
    .read_clk      (core_clk),
    .read_enable   (pass_valid),
    .read_address  ({pass_set, pass_stream}),
    .read_data     (coefficient_read[255:192]),
    .write_clk     (core_clk),
    .write_enable  (coefficient_enable[3]),
    .write_address (coefficient_address),
    .write_data    (coefficient_data[255:192]),
    .write_mask    (coefficient_mask[255:192])
  );

  // Register the macro outputs before any logic
  always_ff @(posedge core_clk) begin
    state_row <= state_read;
    coefficient_row <= coefficient_read;
  end

  // Chain the sections
  for (genvar i = 0; i < NUM_SECTIONS; i++) begin : g_section
    logic [23:0] coupling_input;
    logic        coupling_zero;

    // Couple in x 256 to the first section and the previous a to the others
    if (i == 0) begin : g_input
      assign coupling_input = {stage_sample[1], 8'b0};
      assign coupling_zero = 1'b0;
    end else begin : g_chain
      assign coupling_input = state_row[48*(i-1) +: 24];
      assign coupling_zero = stage_first[1];
    end

    sdm_section u_section (
      .clk                 (core_clk),
      .state_a             (state_row[48*i +: 24]),
      .state_b             (state_row[48*i+24 +: 24]),
      .coupling_input      (coupling_input),
      .resonance           (coefficient_row[18*i +: 18]),
      .coupling            (coefficient_row[18*(COUPLING+i) +: 18]),
      .feedback            (coefficient_row[18*(FEEDBACK+i) +: 18]),
      .state_zero          (stage_first[1]),
      .coupling_zero       (coupling_zero),
      .digit_one           (digit_one),
      .digit_two           (digit_two),
      .digit_negative      (digit_negative),
      .limit               (stage_limit[5]),
      .clear               (stage_overload),
      .overload            (section_overload[i]),
      .next_a              (next_row[48*i +: 24]),
      .next_b              (next_row[48*i+24 +: 24])
    );
  end

  if (NUM_SECTIONS < 4) begin : g_spare_state
    assign next_row[191:STATE_WIDTH] = '0;
  end

  // Quantize the last section's a
  sdm_quantizer u_quantizer (
    .clk                 (core_clk),
    .state               (state_row[48*(NUM_SECTIONS-1) +: 24]),
    .state_zero          (stage_first[1]),
    .gain                (coefficient_row[18*DITHER_GAIN +: 18]),
    .dither              (stage_dither[1]),
    .value               (value),
    .digit_one           (digit_one),
    .digit_two           (digit_two),
    .digit_negative      (digit_negative)
  );

  assign overload = |section_overload;

  // Send the output with the state write
  assign out_valid = stage_valid[6];
  assign out_stream = stage_stream[6];
  assign out_value = stage_value[6];

  // Decode the configuration request
  logic        owns_overload;
  logic        owns_coefficient;
  logic [5:0]  cfg_stream;
  logic [3:0]  cfg_index;
  logic        index_valid;
  logic        coefficient_locked;
  logic        coefficient_accept;

  assign owns_overload = cfg_addr[15:3] == 13'h0008;
  assign owns_coefficient = cfg_addr[15:12] == 4'h1;
  assign cfg_stream = cfg_addr[11:6];
  assign cfg_index = cfg_addr[5:2];
  assign index_valid = cfg_index < 4'(COEFFICIENTS);
  assign coefficient_locked = flip_armed_mask[cfg_stream];
  assign coefficient_accept = cfg_valid && cfg_write && owns_coefficient && index_valid && !coefficient_locked;

  // Answer on the next edge, with zero data when there is no answer
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_ack_loop <= 1'b0;
    end else begin
      cfg_ack_loop <= cfg_valid && (owns_overload || owns_coefficient);
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_error_loop <= cfg_valid && owns_coefficient && (!index_valid || (cfg_write && coefficient_locked));
    if (cfg_valid && owns_overload && !cfg_write) begin
      cfg_rdata_loop <= cfg_addr[2] ? overload_flags[63:32] : overload_flags[31:0];
    end else begin
      cfg_rdata_loop <= 32'b0;
    end
  end

  // Register a coefficient write into the inactive set
  always_ff @(posedge core_clk) begin
    if (rst) begin
      coefficient_write <= 1'b0;
    end else begin
      coefficient_write <= coefficient_accept;
    end
  end

  always_ff @(posedge core_clk) begin
    coefficient_address <= {~active_set[cfg_stream], cfg_stream};
    coefficient_index <= cfg_index;
    coefficient_value <= cfg_wdata[17:0];
  end

  // Repeat the value in every field and let the mask pick one
  for (genvar c = 0; c < COEFFICIENTS; c++) begin : g_coefficient
    assign coefficient_mask[18*c +: 18] = {18{coefficient_index == 4'(c)}};
    assign coefficient_data[18*c +: 18] = coefficient_value;
  end

  assign coefficient_mask[255:SET_WIDTH] = '0;
  assign coefficient_data[255:SET_WIDTH] = '0;

  for (genvar m = 0; m < 4; m++) begin : g_coefficient_enable
    assign coefficient_enable[m] = coefficient_write && (coefficient_mask[64*m +: 64] != 64'b0);
  end

  // Set overload flags at the write-back and clear them by writing ones. A set
  // wins over a clear in the same cycle.
  for (genvar s = 0; s < 64; s++) begin : g_overload_set
    assign overload_set[s] = stage_valid[6] && stage_overload && stage_stream[6] == 6'(s);
  end

  assign overload_clear = (cfg_valid && cfg_write && owns_overload) ? (cfg_addr[2] ? {cfg_wdata, 32'b0} : {32'b0, cfg_wdata}) : 64'b0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      overload_flags <= 64'b0;
      flag_any <= 1'b0;
    end else begin
      overload_flags <= (overload_flags & ~overload_clear) | overload_set;
      flag_any <= |overload_flags;
    end
  end

  // Check that every state write lands seven edges after the latest read of its stream
  int unsigned edge_count;
  int unsigned read_edge [64];

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (pass_valid) begin
      read_edge[pass_stream] <= edge_count;
    end
    if (!rst && state_write) begin
      write_after_read : assert (edge_count - read_edge[state_write_address] == 7);
    end
  end

endmodule
