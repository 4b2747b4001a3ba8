// agadez-sdm modulator bank

module agadez_sdm (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        sync,

  input  logic        ing_tvalid,
  input  logic [5:0]  ing_tdest,
  input  logic [31:0] ing_tdata,

  output logic        egr_tvalid,
  output logic [5:0]  egr_tdest,
  output logic [63:0] egr_tdata,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // The chains are stitched by the flow, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Issue to output packer, in core cycles: 6 in the alignment and 7 in the loop
  localparam int PASS_LATENCY = 13;

  // Clocks and resets
  logic             core_clk;
  logic             half_clk;
  logic             quarter_clk;
  logic             bus_clk;
  logic             core_reset;
  logic             half_reset;
  logic             quarter_reset;
  logic             bus_reset;
  logic             restart;

  // Ingress to alignment
  logic             beat_valid;
  logic [5:0]       beat_stream;
  logic [31:0]      beat_data;

  // Scheduler outputs
  logic             slot_valid;
  logic [5:0]       slot_stream;
  logic             slot_first;
  logic             slot_set;
  logic [15:0]      slot_dither;
  logic             restart_all;
  logic             restart_strobe;
  logic [63:0]      restart_mask;
  logic [63:0]      active_set;
  logic [63:0]      flip_armed_mask;
  logic [63:0][3:0] stream_slots;
  logic [63:0]      stream_active;
  logic             irq_level;

  // Alignment to loop
  logic             pass_valid;
  logic [5:0]       pass_stream;
  logic [15:0]      pass_sample;
  logic             pass_first;
  logic             pass_set;
  logic [15:0]      pass_dither;

  // Loop to packer
  logic             out_valid;
  logic [5:0]       out_stream;
  logic [3:0]       out_value;

  // Sticky flags
  logic             flag_underrun_any;
  logic             flag_overflow_any;
  logic             flag_overload_any;
  logic             flag_overrun_any;

  // Configuration bus
  logic             cfg_valid;
  logic             cfg_write;
  logic [15:2]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cfg_ack_sched;
  logic             cfg_error_sched;
  logic [31:0]      cfg_rdata_sched;
  logic             cfg_ack_align;
  logic             cfg_error_align;
  logic [31:0]      cfg_rdata_align;
  logic             cfg_ack_loop;
  logic             cfg_error_loop;
  logic [31:0]      cfg_rdata_loop;
  logic             cfg_ack_packer;
  logic             cfg_error_packer;
  logic [31:0]      cfg_rdata_packer;

  sdm_clocks u_clocks (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .sync          (sync),
    .core_clk      (core_clk),
    .half_clk      (half_clk),
    .quarter_clk   (quarter_clk),
    .bus_clk       (bus_clk),
    .core_reset    (core_reset),
    .half_reset    (half_reset),
    .quarter_reset (quarter_reset),
    .bus_reset     (bus_reset),
    .restart       (restart)
  );

  sdm_ingress u_ingress (
    .half_clk    (half_clk),
    .half_reset  (half_reset),
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .ing_tvalid  (ing_tvalid),
    .ing_tdest   (ing_tdest),
    .ing_tdata   (ing_tdata),
    .beat_valid  (beat_valid),
    .beat_stream (beat_stream),
    .beat_data   (beat_data)
  );

  sdm_align u_align (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid),
    .slot_stream       (slot_stream),
    .slot_first        (slot_first),
    .slot_set          (slot_set),
    .slot_dither       (slot_dither),
    .restart_all       (restart_all),
    .restart_strobe    (restart_strobe),
    .restart_mask      (restart_mask),
    .stream_active     (stream_active),
    .beat_valid        (beat_valid),
    .beat_stream       (beat_stream),
    .beat_data         (beat_data),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack_align     (cfg_ack_align),
    .cfg_error_align   (cfg_error_align),
    .cfg_rdata_align   (cfg_rdata_align),
    .pass_valid        (pass_valid),
    .pass_stream       (pass_stream),
    .pass_sample       (pass_sample),
    .pass_first        (pass_first),
    .pass_set          (pass_set),
    .pass_dither       (pass_dither),
    .flag_underrun_any (flag_underrun_any),
    .flag_overflow_any (flag_overflow_any)
  );

  sdm_sched u_sched (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .restart           (restart),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack_sched     (cfg_ack_sched),
    .cfg_error_sched   (cfg_error_sched),
    .cfg_rdata_sched   (cfg_rdata_sched),
    .flag_underrun_any (flag_underrun_any),
    .flag_overflow_any (flag_overflow_any),
    .flag_overload_any (flag_overload_any),
    .flag_overrun_any  (flag_overrun_any),
    .irq_level         (irq_level),
    .slot_valid        (slot_valid),
    .slot_stream       (slot_stream),
    .slot_first        (slot_first),
    .slot_set          (slot_set),
    .slot_dither       (slot_dither),
    .restart_all       (restart_all),
    .restart_strobe    (restart_strobe),
    .restart_mask      (restart_mask),
    .active_set        (active_set),
    .flip_armed_mask   (flip_armed_mask),
    .stream_slots      (stream_slots)
  );

  // A stream has slots in the active table when its slot count is not zero
  for (genvar s = 0; s < 64; s++) begin : g_stream_active
    assign stream_active[s] = |stream_slots[s];
  end

  sdm_loop u_loop (
    .core_clk        (core_clk),
    .rst             (core_reset),
    .restart_all     (restart_all),
    .pass_valid      (pass_valid),
    .pass_stream     (pass_stream),
    .pass_sample     (pass_sample),
    .pass_first      (pass_first),
    .pass_set        (pass_set),
    .pass_dither     (pass_dither),
    .active_set      (active_set),
    .flip_armed_mask (flip_armed_mask),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack_loop    (cfg_ack_loop),
    .cfg_error_loop  (cfg_error_loop),
    .cfg_rdata_loop  (cfg_rdata_loop),
    .out_valid       (out_valid),
    .out_stream      (out_stream),
    .out_value       (out_value),
    .flag_any        (flag_overload_any)
  );

  sdm_packer #(
    .PASS_LATENCY (PASS_LATENCY)
  ) u_packer (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .quarter_clk      (quarter_clk),
    .quarter_reset    (quarter_reset),
    .sync_restart     (restart),
    .restart_all      (restart_all),
    .restart_strobe   (restart_strobe),
    .restart_mask     (restart_mask),
    .stream_slots     (stream_slots),
    .out_valid        (out_valid),
    .out_stream       (out_stream),
    .out_value        (out_value),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack_packer   (cfg_ack_packer),
    .cfg_error_packer (cfg_error_packer),
    .cfg_rdata_packer (cfg_rdata_packer),
    .flag_overrun_any (flag_overrun_any),
    .egr_tvalid       (egr_tvalid),
    .egr_tdest        (egr_tdest),
    .egr_tdata        (egr_tdata)
  );

  sdm_regs u_regs (
    .bus_clk          (bus_clk),
    .bus_reset        (bus_reset),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack_sched    (cfg_ack_sched),
    .cfg_error_sched  (cfg_error_sched),
    .cfg_rdata_sched  (cfg_rdata_sched),
    .cfg_ack_align    (cfg_ack_align),
    .cfg_error_align  (cfg_error_align),
    .cfg_rdata_align  (cfg_rdata_align),
    .cfg_ack_loop     (cfg_ack_loop),
    .cfg_error_loop   (cfg_error_loop),
    .cfg_rdata_loop   (cfg_rdata_loop),
    .cfg_ack_packer   (cfg_ack_packer),
    .cfg_error_packer (cfg_error_packer),
    .cfg_rdata_packer (cfg_rdata_packer),
    .irq_level        (irq_level)
  );

  assign scan_out = 8'b0;

  // Check the issue-to-packer latency that the packer's restart timing assumes
  /* verilator lint_off TICKCOUNT */
  always @(posedge core_clk) begin
    if (!core_reset && out_valid) begin
      pass_latency : assert ($past(slot_valid, PASS_LATENCY) && out_stream == $past(slot_stream, PASS_LATENCY));
    end
  end
  /* verilator lint_on TICKCOUNT */

endmodule
