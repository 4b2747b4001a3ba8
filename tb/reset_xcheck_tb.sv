// Four-state reset check

`timescale 1ns/1fs

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.941176;
  localparam real BUS_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int BUS_RESET_CYCLES = 24;
  localparam int SIGNAL_COUNT = 21;

  string order;
  real bus_offset;
  real core_reset_delay;
  real window_length;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  logic sync;

  logic        ing_tvalid;
  logic [5:0]  ing_tdest;
  logic [31:0] ing_tdata;
  logic        egr_tvalid;
  logic [5:0]  egr_tdest;
  logic [63:0] egr_tdata;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  logic        hready_from_slave = 1'b0;
  logic        read_data_phase = 1'b0;
  logic        checking = 1'b0;
  logic        bus_reset_checking = 1'b0;
  logic        egress_known = 1'b0;
  int          core_edge = 0;
  int          sync_edge = -1;
  int          failures = 0;

  string       signal_name [SIGNAL_COUNT];
  int          unknown_count [SIGNAL_COUNT];
  realtime     first_unknown [SIGNAL_COUNT];

  // Pick the reset order and start hclk at its phase
  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    if (order == "together") begin
      bus_offset = 0.77;
      core_reset_delay = 0.0;
    end else if (order == "core_last") begin
      bus_offset = 3.1;
      core_reset_delay = 130.0;
    end else if (order == "ready_in_reset") begin
      // As "together", but HREADY follows the slave from power-up, as on a bus whose only
      // slave is this one, so that no state of the slave can hold itself through a reset.
      bus_offset = 0.77;
      core_reset_delay = 0.0;
      hready_from_slave = 1'b1;
    end else begin
      $fatal(1, "unknown reset order %s", order);
    end
    if (!$value$plusargs("window_ns=%f", window_length)) begin
      window_length = 300.0;
    end
    #(bus_offset);
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  // Count core edges
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
  end

  // The bus has a single slave, so it is ready when the slave is, except in reset unless the
  // order says so
  assign ahb_hready = hready_from_slave ? ahb_hreadyout : 1'b1;

  agadez_sdm dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .sync          (sync),
    .ing_tvalid    (ing_tvalid),
    .ing_tdest     (ing_tdest),
    .ing_tdata     (ing_tdata),
    .egr_tvalid    (egr_tvalid),
    .egr_tdest     (egr_tdest),
    .egr_tdata     (egr_tdata),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Watched signals
  initial begin
    signal_name[0] = "egr_tvalid";
    signal_name[1] = "ahb_hreadyout";
    signal_name[2] = "ahb_hresp";
    signal_name[3] = "irq";
    signal_name[4] = "egr_tdest";
    signal_name[5] = "egr_tdata";
    signal_name[6] = "ahb_hrdata";
    signal_name[7] = "u_clocks.half_q";
    signal_name[8] = "u_clocks.quarter_q";
    signal_name[9] = "half_clk";
    signal_name[10] = "quarter_clk";
    signal_name[11] = "core_reset";
    signal_name[12] = "half_reset";
    signal_name[13] = "quarter_reset";
    signal_name[14] = "bus_reset";
    signal_name[15] = "restart";
    signal_name[16] = "restart_all";
    signal_name[17] = "slot_valid";
    signal_name[18] = "pass_valid";
    signal_name[19] = "out_valid";
    signal_name[20] = "cfg_valid";
    for (int i = 0; i < SIGNAL_COUNT; i++) begin
      unknown_count[i] = 0;
    end
  end

  function automatic void note_unknown(int index, logic unknown);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("xcheck: %s unknown at %0.3f ns", signal_name[index], $realtime);
      end
      unknown_count[index]++;
    end
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("xcheck: ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Sample every watched signal
  task automatic sample_signals();
    note_unknown(0, $isunknown(egr_tvalid));
    note_unknown(1, $isunknown(ahb_hreadyout));
    note_unknown(2, $isunknown(ahb_hresp));
    note_unknown(3, $isunknown(irq));
    note_unknown(4, $isunknown(egr_tdest));
    note_unknown(5, $isunknown(egr_tdata));
    note_unknown(6, $isunknown(ahb_hrdata));
    note_unknown(7, $isunknown(dut.u_clocks.half_q));
    note_unknown(8, $isunknown(dut.u_clocks.quarter_q));
    note_unknown(9, $isunknown(dut.half_clk));
    note_unknown(10, $isunknown(dut.quarter_clk));
    note_unknown(11, $isunknown(dut.core_reset));
    note_unknown(12, $isunknown(dut.half_reset));
    note_unknown(13, $isunknown(dut.quarter_reset));
    note_unknown(14, $isunknown(dut.bus_reset));
    note_unknown(15, $isunknown(dut.restart));
    note_unknown(16, $isunknown(dut.restart_all));
    note_unknown(17, $isunknown(dut.slot_valid));
    note_unknown(18, $isunknown(dut.pass_valid));
    note_unknown(19, $isunknown(dut.out_valid));
    note_unknown(20, $isunknown(dut.cfg_valid));

    // Check values that reset promises
    if ({dut.core_reset, dut.half_reset, dut.quarter_reset, dut.bus_reset} !== 4'b0000) begin
      fail($sformatf("internal reset still asserted (core, half, quarter, bus = %b)",
                     {dut.core_reset, dut.half_reset, dut.quarter_reset, dut.bus_reset}));
    end
    if (egr_tvalid === 1'b1) begin
      fail("egr_tvalid high with an empty active table");
    end
    if (egr_tdest !== 6'd0 || egr_tdata !== 64'd0) begin
      fail($sformatf("egress data %h/%h, expected 0 as no word was sent since reset", egr_tdest, egr_tdata));
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample_signals();
    end
  end

  // Check HRDATA and the bus outputs in mid hclk cycle
  always @(negedge hclk) begin
    if (checking) begin
      sample_signals();
      if (!(read_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) && ahb_hrdata !== 32'd0) begin
        fail($sformatf("ahb_hrdata = %h outside the last cycle of an OKAY read", ahb_hrdata));
      end
    end
  end

  // Check the idle bus response while hresetn is held
  always @(negedge hclk) begin
    if (bus_reset_checking && {ahb_hreadyout, ahb_hresp, irq, ahb_hrdata} !== {3'b100, 32'd0}) begin
      fail($sformatf("bus outputs in reset: hreadyout %b, hresp %b, irq %b, hrdata %h", ahb_hreadyout, ahb_hresp,
                     irq, ahb_hrdata));
    end
  end

  // Note when the egress registers first become known
  // Test each signal on its own, because Icarus reports any concatenation wider than 64 bits as unknown.
  always @(egr_tvalid or egr_tdest or egr_tdata) begin
    if (!egress_known && !$isunknown(egr_tvalid) && !$isunknown(egr_tdest) && !$isunknown(egr_tdata)) begin
      egress_known = 1'b1;
      $display("xcheck: egress outputs known from %0.3f ns", $realtime);
    end
  end

  // Check the divided clocks against the core edges
  int half_rises = 0;
  int quarter_rises = 0;
  int last_half_edge = -1;
  int last_quarter_edge = -1;

  always @(posedge dut.half_clk) begin
    if (checking) begin
      half_rises++;
      if (last_half_edge >= 0 && core_edge - last_half_edge != 2) begin
        fail($sformatf("clk_half rose %0d core edges after its last rise", core_edge - last_half_edge));
      end
      last_half_edge = core_edge;
    end
  end

  always @(posedge dut.quarter_clk) begin
    if (checking) begin
      quarter_rises++;
      if (last_quarter_edge >= 0 && core_edge - last_quarter_edge != 4) begin
        fail($sformatf("clk_quarter rose %0d core edges after its last rise", core_edge - last_quarter_edge));
      end
      if (sync_edge >= 0 && (core_edge - sync_edge) % 4 != 0) begin
        fail($sformatf("clk_quarter rose on E0+%0d, off the E0+8+4k phase", core_edge - sync_edge));
      end
      if (last_half_edge != core_edge) begin
        fail("clk_quarter rose without clk_half");
      end
      last_quarter_edge = core_edge;
    end
  end

  // Run one AHB read with the address phase driven just after an hclk edge
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #0.1;
    read_data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
    error = ahb_hresp;
    #0.1;
    read_data_phase = 1'b0;
  endtask

  // Reset and sync sequence
  initial begin : stimulus
    logic [31:0] data;
    logic        error;

    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0000;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'd0;
    ing_tvalid = 1'b0;
    ing_tdest = 6'd0;
    ing_tdata = 32'd0;
    sync = 1'b0;

    // Assert the resets just after time zero so the synchronizers see a falling edge
    #0.2;
    hresetn = 1'b0;
`ifdef XCHECK_SKIP_RESET
    rst_n = 1'b1;
    $display("xcheck: rst_n never asserted (XCHECK_SKIP_RESET)");
`else
    fork
      begin
        if (core_reset_delay > 0.0) begin
          rst_n = 1'b1;
          #(core_reset_delay);
        end
        rst_n = 1'b0;
        $display("xcheck: rst_n asserted at %0.3f ns for %0d clk_core cycles", $realtime, CORE_RESET_CYCLES);
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        rst_n = 1'b1;
        $display("xcheck: rst_n released at %0.3f ns", $realtime);
      end
    join_none
`endif
    $display("xcheck: hresetn asserted at %0.3f ns for %0d hclk cycles", $realtime, BUS_RESET_CYCLES);
    fork
      begin
        repeat (2) @(posedge hclk);
        #0.1;
        bus_reset_checking = 1'b1;
      end
      begin
        #(BUS_RESET_CYCLES * BUS_PERIOD);
        bus_reset_checking = 1'b0;
        hresetn = 1'b1;
        $display("xcheck: hresetn released at %0.3f ns", $realtime);
        @(posedge hclk);
        #0.1;
        hready_from_slave = 1'b1;
      end
    join_none

    // Pulse sync for one clk_core cycle once the core is out of reset
    #(core_reset_delay + CORE_RESET_CYCLES * CORE_PERIOD);
    repeat (8) @(posedge clk_core);
`ifdef XCHECK_SKIP_SYNC
    $display("xcheck: sync never pulsed (XCHECK_SKIP_SYNC)");
`else
    #0.1;
    sync = 1'b1;
    @(posedge clk_core);
    sync_edge = core_edge + 1;
    #0.1;
    sync = 1'b0;
    $display("xcheck: sync captured on core edge %0d at %0.3f ns", sync_edge, $realtime);
`endif

    // Open the window once both sides have settled
    repeat (32) @(posedge clk_core);
    wait (hresetn === 1'b1 && hready_from_slave === 1'b1);
    repeat (4) @(posedge hclk);
    #0.1;
    checking = 1'b1;
    $display("xcheck: checking from %0.3f ns for %0.1f ns", $realtime, window_length);

    // Read ID and STATUS
    ahb_read(16'h0000, data, error);
    $display("xcheck: ID read %h, HRESP %b", data, error);
    if (error !== 1'b0 || data !== 32'h5D30_0001) begin
      fail($sformatf("ID read gave %h with HRESP %b", data, error));
    end
    ahb_read(16'h0004, data, error);
    $display("xcheck: STATUS read %h, HRESP %b", data, error);
    if (error !== 1'b0 || $isunknown(data)) begin
      fail($sformatf("STATUS read gave %h with HRESP %b", data, error));
    end

    #(window_length);
    checking = 1'b0;
    report();
  end

  // Summarize and set the exit status
  task automatic report();
    int unknown_signals;

    unknown_signals = 0;
    $display("xcheck: clk_half rose %0d times, clk_quarter %0d times in the window", half_rises, quarter_rises);
    if (half_rises < 8 || quarter_rises < 4) begin
      fail("divided clocks do not toggle");
    end
    for (int i = 0; i < SIGNAL_COUNT; i++) begin
      if (unknown_count[i] != 0) begin
        unknown_signals++;
      end
    end
    if (unknown_signals == 0 && failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown signals, %0d other errors", unknown_signals, failures);
    for (int i = 0; i < SIGNAL_COUNT; i++) begin
      if (unknown_count[i] != 0) begin
        $display("XCHECK FAIL: %s unknown from %0.3f ns in %0d samples", signal_name[i], first_unknown[i],
                 unknown_count[i]);
      end
    end
    $fatal(1, "four-state check failed");
  endtask

endmodule
