// agadez_sdm top-level testbench

`timescale 1ns/1ps

module agadez_sdm_tb
  import sdm_tb_pkg::*;
;

  real core_period;
  string test;
  string case_file;

  logic clk_core;
  logic hclk;
  logic scan_clk;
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
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  // clocks: clk_core from +period_ns, hclk 5 ns, scan_clk 10 ns
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.94118;
    end
    clk_core = 0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    hclk = 0;
    #1.3;
    forever #2.5 hclk = ~hclk;
  end

  initial begin
    scan_clk = 0;
    forever #5.0 scan_clk = ~scan_clk;
  end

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  sdm_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .irq       (irq)
  );

  sdm_tb_channelizer u_channelizer (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .ing_tvalid (ing_tvalid),
    .ing_tdest  (ing_tdest),
    .ing_tdata  (ing_tdata)
  );

  sdm_tb_framer u_framer (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .egr_tvalid (egr_tvalid),
    .egr_tdest  (egr_tdest),
    .egr_tdata  (egr_tdata)
  );

  // Count core edges and take the sync edge
  always @(posedge clk_core) begin
    core_edge++;
    if (core_edge == sync_pending) begin
      sync_edge = core_edge;
      synced = 1;
    end
  end

  // Stop a run that hangs
  longint watchdog_edges;
  initial begin
    watchdog_edges = 0;
    wait (watchdog_edges > 0);
    while (core_edge < watchdog_edges) begin
      @(negedge clk_core);
    end
    fail($sformatf("watchdog: no end of test by core edge %0d", watchdog_edges));
    end_of_test();
  end

  int core_accesses;
  int core_access_edges_max;
  int core_access_edges_min;

  // Name the bits of a read that differ, as stream numbers in the per-stream flag registers
  function automatic string bit_list(logic [15:0] address, logic [31:0] bits);
    bit streams = address >= 16'h0028 && address <= 16'h004C;
    int first = streams && address[2] ? 32 : 0;
    string text = streams ? "streams" : "bits";
    string gap = " ";
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      if (bits[i]) begin
        text = $sformatf("%s%s%0d", text, gap, first + i);
        gap = ", ";
      end
    end
    return text;
  endfunction

  // Run one bus access and compare its outcome with the case
  task automatic access(input bit write, input logic [63:0] entry, input logic [31:0] data,
                        input logic [31:0] mask);
    logic [15:0] address = entry[47:32];
    bit expect_error = entry[48];
    bit either = entry[49];
    logic [2:0] size = entry[52:50];
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int wait_states;
    longint started = core_edge;
    string kind;

    if (write) begin
      kind = "write";
    end else begin
      kind = "read";
    end

    u_ahb.transfer(write, address, size, data, read_data, error, aborted, wait_states);
    if (aborted) begin
      fail($sformatf("%s %04h aborted", kind, address));
      return;
    end
    if (address != 16'h0000 && address != ADDRESS_SWAP && !error) begin
      int edges = int'(core_edge - started);
      core_accesses++;
      if (edges > core_access_edges_max) core_access_edges_max = edges;
      if (edges < core_access_edges_min) core_access_edges_min = edges;
    end
    if (address == 16'h0000 && size == 3'b010 && !error && wait_states != 0) begin
      fail($sformatf("ID access took %0d wait states", wait_states));
    end
    if (!either && error != expect_error) begin
      fail($sformatf("%s %04h: %0s response, expected %0s", kind, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
    if (!write && !error && ((read_data ^ data) & mask) != '0) begin
      fail($sformatf("read %04h: %08h, expected %08h under mask %08h, %s differ", address, read_data, data, mask,
                     bit_list(address, (read_data ^ data) & mask)));
    end
    if (write && !error) begin
      mirror_write(address, data);
    end
  endtask

  task automatic wait_edge(longint target);
    if (core_edge > target) begin
      fail($sformatf("script is %0d core edges behind its case", core_edge - target));
    end
    while (core_edge < target) begin
      @(negedge clk_core);
    end
  endtask

  task automatic assert_resets(logic [1:0] kinds);
    if (kinds[0]) begin
      rst_n = 0;
      core_reset = 1;
    end
    if (kinds[1]) begin
      hresetn = 0;
    end
  endtask

  task automatic reset_pulse(logic [1:0] kinds, int core_length, int bus_length);
    if (kinds[0]) begin
      rst_n = 0;
      core_reset = 1;
    end
    if (kinds[1]) begin
      hresetn = 0;
    end
    fork
      begin
        if (kinds[0]) begin
          repeat (core_length) @(posedge clk_core);
          @(negedge clk_core);
          rst_n = 1;
        end
      end
      begin
        if (kinds[1]) begin
          repeat (bus_length) @(posedge hclk);
          #1.0;
          hresetn = 1;
        end
      end
    join
  endtask

  function automatic string note_text(int count, int at);
    string text = "";
    int last;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      logic [63:0] chunk = case_memory[at + i];
      text = {text, $sformatf("%s", chunk)};
    end
    last = text.len() - 1;
    while (last > 0 && text[last] == " ") begin
      last--;
    end
    return text.substr(0, last);
  endfunction

  bit finished;

  task automatic end_of_test();
    real figure;
    if (finished) begin
      return;
    end
    finished = 1;
    $display("[edge %0d] end of %s: %0d words checked, %0d bus transfers", core_edge, test,
             u_framer.words_checked, u_ahb.transfers);
    if (u_channelizer.strays_sent > 0) begin
      $display("%0d beats sent to streams without slots", u_channelizer.strays_sent);
    end
    if (bank_check_bound) begin
      $display("bank reads: %0d checked, %0d fill passes seen", bank_reads_checked, fill_passes_checked);
    end
    if (core_accesses > 0) begin
      $display("core register accesses took %0d to %0d core edges", core_access_edges_min,
               core_access_edges_max);
    end
    if (window_stop > window_start) begin
      figure = real'(window_samples) / real'(window_stop - window_start);
      $display("FIGURE samples_per_cycle %0.4f", figure);
      if (figure < 1.0) begin
        fail($sformatf("%0d samples in %0d core cycles", window_samples, window_stop - window_start));
      end
    end
    if (latency_expected > 0) begin
      longint low = 0;
      longint high = 0;
      int count = 0;
      /*verilator unroll_disable*/
      for (int e = 0; e < MAX_EPOCHS; e++) begin
        if (latency_in[e] > 0 && latency_out[e] > 0) begin
          longint value = latency_out[e] - latency_in[e];
          if (count == 0 || value < low) low = value;
          if (count == 0 || value > high) high = value;
          count++;
        end
      end
      $display("latency of sample %0d of stream %0d: %0d to %0d core cycles over %0d restarts",
               latency_sample, latency_stream, low, high, count);
      $display("FIGURE latency_spread_cycles %0d", high - low);
      if (count != latency_expected) begin
        fail($sformatf("latency measured %0d times, expected %0d", count, latency_expected));
      end
      if (high != low) begin
        fail("ingress-to-egress latency differs between restarts");
      end
      if (count > 0 && (low != latency_value || high != latency_value)) begin
        fail($sformatf("latency is not the %0d core cycles of the egress timing", latency_value));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Script
  initial begin : script
    int pc;
    logic [63:0] entry;
    logic [63:0] extra;
    longint base = 0;

    finished = 0;
    rst_n = 0;
    hresetn = 0;
    sync = 0;
    core_edge = 0;
    sync_edge = 0;
    sync_pending = -1;
    synced = 0;
    core_reset = 1;
    errors = 0;
    window_open = 0;
    window_start = 0;
    window_stop = 0;
    window_samples = 0;
    latency_stream = -1;
    latency_sample = 0;
    latency_word = 0;
    latency_expected = 0;
    latency_value = 0;
    core_accesses = 0;
    core_access_edges_max = 0;
    core_access_edges_min = 1 << 30;
    /*verilator unroll_disable*/
    for (int e = 0; e < MAX_EPOCHS; e++) begin
      latency_in[e] = 0;
      latency_out[e] = 0;
    end
    mirror_reset();

    // load the case
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test= given");
      $finish;
    end
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases";
    end
    case_file = {case_file, "/", test, ".hex"};
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      case_memory[i] = '0;
    end
    $readmemh(case_file, case_memory);
    if (case_memory[0][63:32] != 32'h5D30CA5E) begin
      $display("BENCH FAIL: %s is missing or is not a case file", case_file);
      $finish;
    end
    script_base = int'(case_memory[1][31:0]);
    beat_index_base = int'(case_memory[2][31:0]);
    word_index_base = int'(case_memory[3][31:0]);
    watchdog_edges = longint'(case_memory[4][31:0]) + 40000;
    $display("case %s: stop at core edge %0d, clk_core period %0.5f ns", test, case_memory[4][31:0],
             core_period);

    pc = script_base;
    forever begin
      entry = case_memory[pc];
      pc++;
      case (entry[63:56])
        OP_WAIT: begin
          wait_edge(base + longint'(entry[31:0]));
        end
        OP_WRITE: begin
          access(1, entry, entry[31:0], '1);
        end
        OP_READ: begin
          extra = case_memory[pc];
          pc++;
          access(0, entry, entry[31:0], extra[31:0]);
        end
        OP_WRITE_FRAME: begin
          automatic logic [15:0] frame = synced && core_edge >= sync_edge + 16 ?
                               16'((core_edge - sync_edge - 16) / SLOTS) : 16'h0;
          access(1, entry, {16'h0, frame + entry[15:0]}, '1);
        end
        OP_SYNC: begin
          if (entry[32]) begin
            @(negedge clk_core);
          end else if (core_edge + 1 != base + longint'(entry[31:0])) begin
            fail($sformatf("sync on edge %0d, case has %0d", core_edge + 1, base + entry[31:0]));
          end
          sync_pending = core_edge + 1;
          core_reset = 0;
          sync = 1;
          base = core_edge + 1;
          @(posedge clk_core);
          @(negedge clk_core);
          sync = 0;
        end
        OP_RESET: begin
          if (entry[34]) begin
            assert_resets(entry[33:32]);
          end else if (entry[35]) begin
            if (entry[32]) begin
              @(negedge clk_core);
              rst_n = 1;
            end
            if (entry[33]) begin
              hresetn = 1;
            end
          end else begin
            reset_pulse(entry[33:32], int'(entry[15:0]), int'(entry[31:16]));
          end
        end
        OP_RESET_DURING: begin
          int delay;
          int kind;
          int length;
          extra = case_memory[pc];
          pc++;
          delay = int'(extra[7:0]);
          kind = int'(extra[9:8]);
          length = int'(extra[31:16]);
          fork
            begin
              logic [31:0] read_data;
              bit error;
              bit aborted;
              int wait_states;
              u_ahb.transfer(1, entry[47:32], 3'b010, entry[31:0], read_data, error, aborted, wait_states);
            end
            begin
              repeat (delay + 1) @(posedge hclk);
              #0.4;
              reset_pulse(2'(kind), length, length);
            end
          join
        end
        OP_IRQ: begin
          automatic int cycles = 0;
          while (irq !== entry[0] && cycles < int'(entry[55:32])) begin
            @(posedge hclk);
            cycles++;
          end
          if (irq !== entry[0]) begin
            fail($sformatf("irq is %b, expected %b", irq, entry[0]));
          end
        end
        OP_IDLE: begin
          repeat (int'(entry[31:0])) @(posedge hclk);
        end
        OP_HOLD: begin
          hold_until[entry[37:32]] = base + longint'(entry[31:0]);
        end
        OP_STRAY: begin
          stray_until[entry[37:32]] = base + longint'(entry[31:0]);
        end
        OP_LATENCY: begin
          extra = case_memory[pc];
          pc++;
          latency_stream = int'(entry[37:32]);
          latency_expected = int'(entry[55:40]);
          latency_sample = int'(entry[15:0]);
          latency_word = int'(entry[31:16]);
          latency_value = int'(extra[31:0]);
        end
        OP_WINDOW: begin
          if (entry[32]) begin
            window_open = 0;
            window_stop = core_edge;
          end else begin
            window_open = 1;
            window_start = core_edge;
            window_samples = 0;
          end
        end
        OP_NOTE: begin
          $display("[edge %0d] %s", core_edge, note_text(int'(entry[55:32]), pc));
          pc += int'(entry[55:32]);
        end
        OP_END: begin
          u_framer.final_check();
          end_of_test();
        end
        default: begin
          fail($sformatf("unknown script entry %016h at %0d", entry, pc - 1));
          end_of_test();
        end
      endcase
      if (errors > error_limit && !finished) begin
        $display("[edge %0d] stopping after %0d errors", core_edge, errors);
        end_of_test();
      end
      if (finished) begin
        break;
      end
    end
  end

endmodule
