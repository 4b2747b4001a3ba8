// Slot table spacing check

module sdm_spacing_check (
  input  logic            core_clk,
  input  logic            core_reset,
  input  logic            start,
  input  logic            load,
  input  logic [5:0]      load_index,
  output logic            read_shadow,
  output logic [5:0]      read_index,
  input  logic [6:0]      entry,
  output logic            done,
  output logic            pass,
  output logic [63:0][3:0] slot_count
);

  localparam logic [5:0] ACTIVE_TAIL_FIRST = 6'd57;
  localparam logic [5:0] SHADOW_HEAD_LAST = 6'd6;

  logic            reading_q;
  logic            read_shadow_q;
  logic            wrap_q;
  logic [5:0]      read_index_q;
  logic [6:0]      entry_q;
  logic            entry_live_q;
  logic            entry_count_q;
  logic            entry_last_q;
  logic [6:0]      window_q [7];
  logic            fail_q;
  logic            done_q;
  logic [63:0][3:0] slot_count_q;
  logic [6:0]      repeat_hit;
  logic            last_read;

  // Walk active[57..63], shadow[0..63], shadow[0..6]. Between checks the index
  // register holds the address of a register access, which shares the table reads.
  assign last_read = wrap_q && (read_index_q == SHADOW_HEAD_LAST);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reading_q <= 1'b0;
      read_shadow_q <= 1'b0;
      wrap_q <= 1'b0;
      read_index_q <= 6'd0;
    end else if (start) begin
      reading_q <= 1'b1;
      read_shadow_q <= 1'b0;
      wrap_q <= 1'b0;
      read_index_q <= ACTIVE_TAIL_FIRST;
    end else if (load) begin
      read_index_q <= load_index;
    end else if (reading_q) begin
      read_index_q <= read_index_q + 6'd1;
      if (read_index_q == 6'd63) begin
        read_shadow_q <= 1'b1;
        wrap_q <= read_shadow_q;
      end
      if (last_read) begin
        reading_q <= 1'b0;
      end
    end
  end

  // Register the entry read this cycle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_q <= 7'd0;
      entry_live_q <= 1'b0;
      entry_count_q <= 1'b0;
      entry_last_q <= 1'b0;
    end else begin
      entry_q <= entry;
      entry_live_q <= reading_q;
      entry_count_q <= reading_q && read_shadow_q && !wrap_q;
      entry_last_q <= reading_q && last_read;
    end
  end

  // Compare with the seven entries before it
  for (genvar i = 0; i < 7; i++) begin : g_compare
    assign repeat_hit[i] = entry_q[6] && window_q[i][6] && (window_q[i][5:0] == entry_q[5:0]);
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || start) begin
      for (int i = 0; i < 7; i++) begin
        window_q[i] <= 7'd0;
      end
      fail_q <= 1'b0;
    end else if (entry_live_q) begin
      window_q[0] <= entry_q;
      for (int i = 1; i < 7; i++) begin
        window_q[i] <= window_q[i - 1];
      end
      fail_q <= fail_q || (|repeat_hit);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      done_q <= 1'b0;
    end else begin
      done_q <= entry_last_q;
    end
  end

  // Count the slots of each stream in the shadow table
  always_ff @(posedge core_clk) begin
    if (core_reset || start) begin
      slot_count_q <= '0;
    end else if (entry_count_q && entry_q[6]) begin
      slot_count_q[entry_q[5:0]] <= slot_count_q[entry_q[5:0]] + 4'd1;
    end
  end

  assign read_shadow = read_shadow_q;
  assign read_index = read_index_q;
  assign done = done_q;
  assign pass = !fail_q;
  assign slot_count = slot_count_q;

endmodule
