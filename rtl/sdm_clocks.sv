// Clocks and resets

module sdm_clocks (
  input  logic clk_core,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic hresetn,
  input  logic sync,
  output logic core_clk,
  output logic half_clk,
  output logic quarter_clk,
  output logic bus_clk,
  output logic core_reset,
  output logic half_reset,
  output logic quarter_reset,
  output logic bus_reset,
  output logic restart
);

  logic       half_q;
  logic       quarter_q;
  logic       sync_q;
  logic       restart_q;
  logic       aligned_q;
  logic [1:0] phase_q;
  logic       half_copy_q;
  logic       quarter_copy_q;
  logic       hold;
  logic [2:0] release_q;
  logic       park;

  // Root clocks
  sdm_clock_mux u_core_mux (
    .clk_a   (clk_core),
    .clk_b   (scan_clk),
    .sel     (scan_mode),
    .clk_out (core_clk)
  );

  sdm_clock_mux u_bus_mux (
    .clk_a   (hclk),
    .clk_b   (scan_clk),
    .sel     (scan_mode),
    .clk_out (bus_clk)
  );

  // Divided clocks
  sdm_clock_divider u_divider (
    .clk       (core_clk),
    .park      (park),
    .hold      (hold),
    .half_q    (half_q),
    .quarter_q (quarter_q)
  );

  // In shift the divided roots pass the divider's own clock, so their trees stay behind the core tree.
  sdm_clock_mux_fast u_half_mux (
    .clk_a   (half_q),
    .clk_b   (core_clk),
    .sel     (scan_mode),
    .clk_out (half_clk)
  );

  sdm_clock_mux_fast u_quarter_mux (
    .clk_a   (quarter_q),
    .clk_b   (core_clk),
    .sel     (scan_mode),
    .clk_out (quarter_clk)
  );

  // Reset synchronizers
  sdm_reset_sync u_core_reset (
    .clk       (core_clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  sdm_reset_sync u_half_reset (
    .clk       (half_clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (half_reset)
  );

  sdm_reset_sync u_quarter_reset (
    .clk       (quarter_clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (quarter_reset)
  );

  sdm_reset_sync u_bus_reset (
    .clk       (bus_clk),
    .reset_n   (hresetn),
    .scan_mode (scan_mode),
    .reset     (bus_reset)
  );

  // Park the divider on the three edges after the core reset releases. It runs through the reset,
  // so the divided domains see edges while their resets are asserted, and it leaves in phase 0
  // with clk_quarter low for at least two cycles.
  always_ff @(posedge core_clk) begin
    release_q <= {release_q[1:0], core_reset};
  end

  assign park = !core_reset && (release_q != 3'b000);

  // Sync port register and restart pulse
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sync_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      sync_q <= sync;
      restart_q <= sync_q;
    end
  end

  assign restart = restart_q;

  // Keep the phase the dividers must show, which is 0 after edge E0+7. Phase counts 0, 1, 2, 3 for
  // {quarter, half} = 00, 11, 10, 01. A divider out of phase holds its level until the phase comes
  // round, so a park still running after E0 is made up by holds and no level is ever cut short.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      aligned_q <= 1'b0;
      phase_q <= 2'd0;
    end else if (sync_q) begin
      aligned_q <= 1'b1;
      phase_q <= 2'd2;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // Copy the dividers here, so that the hold takes no wire from the dividers at the die edges.
  // The copy agrees with them from the park after every core reset on.
  sdm_clock_divider u_divider_copy (
    .clk       (core_clk),
    .park      (park),
    .hold      (hold),
    .half_q    (half_copy_q),
    .quarter_q (quarter_copy_q)
  );

  assign hold = aligned_q && ({quarter_copy_q ^ half_copy_q, half_copy_q} != phase_q);

endmodule
