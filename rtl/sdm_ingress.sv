// Ingress port and transfer to the core clock

module sdm_ingress (
  input  logic        half_clk,
  input  logic        half_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        ing_tvalid,
  input  logic [5:0]  ing_tdest,
  input  logic [31:0] ing_tdata,
  output logic        beat_valid,
  output logic [5:0]  beat_stream,
  output logic [31:0] beat_data
);

  logic        port_valid_q;
  logic [5:0]  port_stream_q;
  logic [31:0] port_data_q;
  logic        port_toggle_q;
  logic        seen_toggle_q;
  logic        fresh;
  logic        beat_valid_q;
  logic [5:0]  beat_stream_q;
  logic [31:0] beat_data_q;

  // Register the port on clk_half
  always_ff @(posedge half_clk) begin
    if (half_reset) begin
      port_valid_q <= 1'b0;
      port_toggle_q <= 1'b0;
    end else begin
      port_valid_q <= ing_tvalid;
      port_toggle_q <= !port_toggle_q;
    end
  end

  always_ff @(posedge half_clk) begin
    port_stream_q <= ing_tdest;
    port_data_q <= ing_tdata;
  end

  // Detect the first core edge after each clk_half edge
  // The port registers hold for two core cycles, so a toggle marks the cycle in which they are new.
  // The copy follows the toggle through a core reset, so no stale beat appears at release.
  assign fresh = port_toggle_q != seen_toggle_q;

  always_ff @(posedge core_clk) begin
    seen_toggle_q <= port_toggle_q;
  end

  // Transfer to core_clk one core cycle after the port capture
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= port_valid_q && fresh;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_stream_q <= port_stream_q;
    beat_data_q <= port_data_q;
  end

  assign beat_valid = beat_valid_q;
  assign beat_stream = beat_stream_q;
  assign beat_data = beat_data_q;

endmodule
