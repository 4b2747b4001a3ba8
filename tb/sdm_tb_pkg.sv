// Testbench shared state

`timescale 1ns/1ps

package sdm_tb_pkg;

  // Loops in the testbench carry unroll_disable. Verilator unrolls them otherwise, and the
  // bench then takes minutes to compile.

  localparam int CASE_DEPTH = 65536;
  localparam int MAX_EPOCHS = 64;
  localparam int STREAMS = 64;
  localparam int SLOTS = 64;

  // script operations, as written by the case generator
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_SYNC = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_IRQ = 8'h06;
  localparam logic [7:0] OP_LATENCY = 8'h07;
  localparam logic [7:0] OP_WINDOW = 8'h08;
  localparam logic [7:0] OP_END = 8'h09;
  localparam logic [7:0] OP_WRITE_FRAME = 8'h0A;
  localparam logic [7:0] OP_IDLE = 8'h0B;
  localparam logic [7:0] OP_RESET_DURING = 8'h0C;
  localparam logic [7:0] OP_NOTE = 8'h0D;
  localparam logic [7:0] OP_HOLD = 8'h0E;
  localparam logic [7:0] OP_EXTRA = 8'h0F;
  localparam logic [7:0] OP_STRAY = 8'h10;

  localparam logic [15:0] ADDRESS_SWAP = 16'h000C;
  localparam logic [15:0] ADDRESS_RESTART_MASK0 = 16'h001C;
  localparam logic [15:0] ADDRESS_RESTART_MASK1 = 16'h0020;
  localparam logic [15:0] ADDRESS_RESTART = 16'h0024;

  logic [63:0] case_memory [CASE_DEPTH];
  int unsigned script_base;
  int unsigned beat_index_base;
  int unsigned word_index_base;

  // time base, written only by the top
  longint core_edge;
  longint sync_edge;
  longint sync_pending;
  bit synced;
  bit core_reset;

  // table mirror, as software gave it to the channelizer
  logic [6:0] shadow_mirror [SLOTS];
  logic [6:0] active_mirror [SLOTS];
  int slots_of [STREAMS];
  logic [6:0] swap_table [SLOTS];
  bit swap_armed;
  logic [15:0] swap_target;
  logic [63:0] restart_mask;
  logic [63:0] restart_armed_mask;
  bit restart_armed;
  logic [15:0] restart_target;

  // stream epochs, counted at every restart
  int epoch [STREAMS];
  longint hold_until [STREAMS];
  longint stray_until [STREAMS];

  // measurements
  int latency_stream;
  int latency_sample;
  int latency_word;
  int latency_expected;
  int latency_value;
  longint latency_in [MAX_EPOCHS];
  longint latency_out [MAX_EPOCHS];
  bit window_open;
  longint window_start;
  longint window_stop;
  longint window_samples;

  // bank read check, when make bench binds it into the alignment
  bit bank_check_bound;
  longint bank_reads_checked;
  longint fill_passes_checked;

  int errors;
  int error_limit = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR [edge %0d] %s", core_edge, message);
    end
  endfunction

  function automatic logic [63:0] beat_index(int stream, int number);
    return case_memory[beat_index_base + stream * MAX_EPOCHS + number];
  endfunction

  function automatic logic [63:0] word_index(int stream, int number);
    return case_memory[word_index_base + stream * MAX_EPOCHS + number];
  endfunction

  // Count the slots of every stream after the active mirror changes
  function automatic void count_slots();
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      slots_of[s] = 0;
    end
    /*verilator unroll_disable*/
    for (int j = 0; j < SLOTS; j++) begin
      if (active_mirror[j][6]) begin
        slots_of[active_mirror[j][5:0]]++;
      end
    end
  endfunction

  // Keep the channelizer's copy of the tables and requests in step with software
  function automatic void mirror_write(logic [15:0] address, logic [31:0] data);
    if (address >= 16'h0100 && address < 16'h0200) begin
      shadow_mirror[address[7:2]] = data[6:0];
    end else if (address == ADDRESS_SWAP) begin
      swap_armed = 1;
      swap_target = data[15:0];
      /*verilator unroll_disable*/
      for (int j = 0; j < SLOTS; j++) begin
        swap_table[j] = shadow_mirror[j];
      end
    end else if (address == ADDRESS_RESTART_MASK0) begin
      restart_mask[31:0] = data;
    end else if (address == ADDRESS_RESTART_MASK1) begin
      restart_mask[63:32] = data;
    end else if (address == ADDRESS_RESTART) begin
      restart_armed = 1;
      restart_target = data[15:0];
      restart_armed_mask = restart_mask;
    end
  endfunction

  function automatic void mirror_reset();
    /*verilator unroll_disable*/
    for (int j = 0; j < SLOTS; j++) begin
      shadow_mirror[j] = '0;
      active_mirror[j] = '0;
    end
    swap_armed = 0;
    restart_armed = 0;
    restart_mask = '0;
    count_slots();
  endfunction

endpackage
