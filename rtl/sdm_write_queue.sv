// Bank write queue

module sdm_write_queue #(
  parameter int DEPTH = 24
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [5:0]  push_stream,
  input  logic [4:0]  push_word,
  input  logic [1:0]  push_bank,
  input  logic        push_parked,
  input  logic        push_hold,
  input  logic [63:0] push_data,
  output logic        full,
  input  logic        unpark,
  input  logic [5:0]  unpark_stream,
  input  logic [4:0]  unpark_word,
  input  logic        next_read,
  input  logic [1:0]  next_read_bank,
  input  logic        read,
  input  logic [5:0]  read_stream,
  input  logic [4:0]  read_word,
  input  logic        flush_all,
  input  logic        sweep_start,
  input  logic [63:0] sweep_mask,
  output logic [63:0] sweep_streams,
  output logic        port_forward,
  output logic        port_write,
  output logic [1:0]  port_bank,
  output logic [7:0]  port_address,
  output logic [63:0] port_data
);

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] parked_q;
  logic [DEPTH-1:0] push_select;
  logic [DEPTH-1:0] forward_hit;
  logic [DEPTH-1:0] unpark_hit;
  logic [DEPTH-1:0] sweep_hit;
  logic [DEPTH-1:0] hold_q;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] write_pick;
  logic [DEPTH-1:0] port_select_q;
  logic [DEPTH-1:0] release_entry;
  logic [DEPTH-1:0][7:0]  address_rows;
  logic [DEPTH-1:0][5:0]  stream_rows;
  logic [DEPTH-1:0][1:0]  bank_rows;
  logic [DEPTH-1:0][63:0] data_rows;
  logic             forward_any;
  logic             port_forward_q;
  logic             port_write_q;
  logic             port_live;
  logic             write_done;
  logic             sweep_active_q;
  logic [4:0]       sweep_entry_q;
  logic [63:0]      sweep_streams_q;
  logic [5:0]       sweep_stream;
  logic             sweep_match;

  // Pick the lowest free entry
  always_comb begin
    push_select = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        push_select = '0;
        push_select[entry] = 1'b1;
      end
    end
  end

  assign full = &valid_q;

  // Store a pushed word in its entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic [5:0]  stream_q;
    logic [4:0]  word_q;
    logic [1:0]  bank_q;
    logic [63:0] data_q;

    assign entry_enable = push && push_select[entry];

    sdm_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stream_q <= push_stream;
      word_q <= push_word;
      bank_q <= push_bank;
      data_q <= push_data;
    end

    assign address_rows[entry] = {stream_q, word_q[3:2]};
    assign stream_rows[entry] = stream_q;
    assign bank_rows[entry] = bank_q;
    assign data_rows[entry] = data_q;

    // Match the pass in the bank stage and the word that its read releases
    assign forward_hit[entry] = read && valid_q[entry] && !parked_q[entry] && (stream_q == read_stream) && (word_q == read_word);
    assign unpark_hit[entry] = unpark && valid_q[entry] && parked_q[entry] && (stream_q == unpark_stream) && (word_q == unpark_word);
    assign sweep_hit[entry] = sweep_match && (sweep_entry_q == 5'(entry));

    // Skip the entry on the port and the bank of the next read
    assign eligible[entry] = valid_q[entry] && !parked_q[entry] && !hold_q[entry] && !(port_write_q && port_select_q[entry]) && !(next_read && (bank_q == next_read_bank));
  end

  // Pick the lowest eligible entry to write
  always_comb begin
    write_pick = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (eligible[entry]) begin
        write_pick = '0;
        write_pick[entry] = 1'b1;
      end
    end
  end

  // Give the port to a forward before a write
  assign forward_any = |forward_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_select_q <= '0;
      port_forward_q <= 1'b0;
      port_write_q <= 1'b0;
    end else begin
      port_select_q <= forward_any ? forward_hit : write_pick;
      port_forward_q <= forward_any;
      port_write_q <= !forward_any && (|write_pick);
    end
  end

  // Drive the port from the selected entry
  always_comb begin
    port_data = '0;
    port_address = '0;
    port_bank = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      port_data = port_data | ({64{port_select_q[entry]}} & data_rows[entry]);
      port_address = port_address | ({8{port_select_q[entry]}} & address_rows[entry]);
      port_bank = port_bank | ({2{port_select_q[entry]}} & bank_rows[entry]);
    end
  end

  // Write unless a flush took the entry
  // The pick already left out the bank of the read that meets this write, so no check is needed here.
  assign port_live = |(port_select_q & valid_q);
  assign write_done = port_write_q && port_live;
  assign port_write = write_done;
  assign port_forward = port_forward_q;

  // Sweep the entries once after a restart of some streams, one entry per cycle
  // Words of the restarted streams pushed during the sweep are new and arrive held, so that no old
  // word of the same ring entry can be written after them. The sweep ends long before the first
  // read of a restarted stream, which comes ALIGN_MIN_DELAY passes after the restart.
  always_comb begin
    sweep_stream = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      sweep_stream = sweep_stream | ({6{sweep_entry_q == 5'(entry)}} & stream_rows[entry]);
    end
  end

  always_comb begin
    sweep_match = 1'b0;
    for (int stream = 0; stream < 64; stream++) begin
      sweep_match = sweep_match | ((sweep_stream == 6'(stream)) && sweep_streams_q[stream]);
    end
    sweep_match = sweep_match && sweep_active_q;
  end

  assign sweep_streams = sweep_streams_q;

  always_ff @(posedge clk) begin
    if (reset || flush_all) begin
      sweep_active_q <= 1'b0;
      sweep_entry_q <= '0;
      sweep_streams_q <= '0;
    end else if (sweep_start) begin
      sweep_active_q <= 1'b1;
      sweep_entry_q <= '0;
      sweep_streams_q <= sweep_mask;
    end else if (sweep_active_q) begin
      sweep_entry_q <= sweep_entry_q + 5'd1;
      if (sweep_entry_q == 5'(DEPTH - 1)) begin
        sweep_active_q <= 1'b0;
        sweep_streams_q <= '0;
      end
    end
  end

  // Free entries that were forwarded, written or swept, all of them on a restart of every stream
  assign release_entry = forward_hit | ({DEPTH{write_done}} & port_select_q) | (sweep_hit & ~hold_q);

  always_ff @(posedge clk) begin
    if (reset || flush_all) begin
      valid_q <= '0;
    end else begin
      valid_q <= ({DEPTH{push}} & push_select) | (valid_q & ~release_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush_all || !sweep_active_q) begin
      hold_q <= '0;
    end else begin
      hold_q <= ({DEPTH{push && push_hold}} & push_select) | (hold_q & ~push_select);
    end
  end

  always_ff @(posedge clk) begin
    parked_q <= ({DEPTH{push}} & push_select & {DEPTH{push_parked}}) | (parked_q & ~push_select & ~unpark_hit);
  end

endmodule
