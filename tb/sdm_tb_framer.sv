// Framer model and egress checker

`timescale 1ns/1ps

module sdm_tb_framer
  import sdm_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        egr_tvalid,
  input  logic [5:0]  egr_tdest,
  input  logic [63:0] egr_tdata
);

  int current [STREAMS];
  int position [STREAMS];
  int received [STREAMS];
  int words_checked;
  bit quarter_known;
  longint quarter_base;
  longint quiet_from;
  bit quiet;
  bit hold_known;
  logic [5:0] last_tdest;
  logic [63:0] last_tdata;
  logic seen_tvalid;
  logic [5:0] seen_tdest;
  logic [63:0] seen_tdata;
  longint moved_on;
  bit move_reported;
  bit phase_failed;
  bit trace;

  initial begin
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      current[s] = 0;
      position[s] = 0;
      received[s] = 0;
    end
    words_checked = 0;
    quarter_known = 0;
    quarter_base = 0;
    quiet = 0;
    quiet_from = 0;
    hold_known = 0;
    seen_tvalid = 0;
    seen_tdest = '0;
    seen_tdata = '0;
    moved_on = 0;
    move_reported = 0;
    phase_failed = 0;
    trace = $test$plusargs("trace");
  end

  function automatic logic [63:0] expected_word(int stream, int number, int index);
    logic [63:0] entry = word_index(stream, number);
    return case_memory[entry[31:0] + index];
  endfunction

  function automatic int word_count(int stream, int number);
    logic [63:0] entry = word_index(stream, number);
    return int'(entry[47:32]);
  endfunction

  function automatic int word_minimum(int stream, int number);
    logic [63:0] entry = word_index(stream, number);
    return int'(entry[63:48]);
  endfunction

  function automatic void accept(int stream, int number, int index, longint edge_now);
    current[stream] = number;
    position[stream] = index + 1;
    received[stream]++;
    words_checked++;
    if (window_open) begin
      window_samples += 16;
    end
    if (stream == latency_stream && index == latency_word) begin
      latency_out[number] = moved_on > edge_now - 4 ? moved_on : edge_now;
      $display("[edge %0d] stream %0d epoch %0d word %0d valid from edge %0d, %0d core cycles after beat %0d was captured",
               edge_now, stream, number, index, latency_out[number], latency_out[number] - latency_in[number],
               latency_sample / 2);
    end
  endfunction

  // Match a word to the stream's expected words, of which a sync leaves at most the case's count and
  // may drop the tail past its minimum
  function automatic void check_word(int stream, logic [63:0] data, longint edge_now);
    int number = current[stream];
    int index = position[stream];
    if (index < word_count(stream, number) && data == expected_word(stream, number, index)) begin
      accept(stream, number, index, edge_now);
      return;
    end
    if (index < word_minimum(stream, number)) begin
      fail($sformatf("stream %0d epoch %0d word %0d: expected %016h, got %016h",
                     stream, number, index, expected_word(stream, number, index), data));
      accept(stream, number, index, edge_now);
      return;
    end
    /*verilator unroll_disable*/
    for (int later = number + 1; later < MAX_EPOCHS; later++) begin
      if (word_count(stream, later) > 0 && data == expected_word(stream, later, 0)) begin
        accept(stream, later, 0, edge_now);
        return;
      end
      if (word_minimum(stream, later) > 0) begin
        fail($sformatf("stream %0d epoch %0d word 0: expected %016h, got %016h",
                       stream, later, expected_word(stream, later, 0), data));
        accept(stream, later, 0, edge_now);
        return;
      end
    end
    fail($sformatf("stream %0d: word %016h after epoch %0d word %0d was not expected",
                   stream, data, number, index));
  endfunction

  // Check that every word that had to arrive did
  function automatic void final_check();
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      if (position[s] < word_minimum(s, current[s])) begin
        fail($sformatf("stream %0d epoch %0d: %0d words arrived, %0d expected",
                       s, current[s], position[s], word_minimum(s, current[s])));
      end
      /*verilator unroll_disable*/
      for (int later = current[s] + 1; later < MAX_EPOCHS; later++) begin
        if (word_minimum(s, later) > 0) begin
          fail($sformatf("stream %0d epoch %0d: no word arrived, %0d expected",
                         s, later, word_minimum(s, later)));
        end
      end
    end
  endfunction

  // Sample on the framer's clk_quarter edges, which follow E0+8+4k after each sync
  always @(negedge clk_core) begin
    automatic longint edge_now = core_edge;

    if (!rst_n && !quiet) begin
      quiet = 1;
      quiet_from = edge_now + 16;
      hold_known = 0;
    end
    if (quiet && edge_now >= quiet_from && (egr_tvalid !== 1'b0 || egr_tdest !== '0 || egr_tdata !== '0)) begin
      fail($sformatf("egress not idle and zero after rst_n: tvalid %b tdest %0d tdata %016h",
                     egr_tvalid, egr_tdest, egr_tdata));
      quiet_from = edge_now + 1000000;
    end
    if (sync_pending == edge_now) begin
      quarter_known = 0;
      quarter_base = edge_now + 8;
    end
    if (!quarter_known && edge_now == quarter_base && synced) begin
      quarter_known = 1;
      hold_known = quiet;
      last_tdest = '0;
      last_tdata = '0;
      quiet = 0;
      move_reported = 0;
      phase_failed = 0;
    end

    // Check that the egress registers move only on the clk_quarter edges E0+8+4k
    if (egr_tvalid !== seen_tvalid || egr_tdest !== seen_tdest || egr_tdata !== seen_tdata) begin
      moved_on = edge_now;
      if (quarter_known && !quiet) begin
        if (((edge_now - quarter_base) % 4) != 0 && !phase_failed) begin
          fail($sformatf("egress moved on edge %0d, E0+%0d for the sync on edge %0d, not on a clk_quarter edge E0+8+4k",
                         edge_now, edge_now - sync_edge, sync_edge));
          phase_failed = 1;
          move_reported = 1;
        end else if (!move_reported) begin
          $display("[edge %0d] egress first moves on E0+%0d after the sync on edge %0d, a clk_quarter edge",
                   edge_now, edge_now - sync_edge, sync_edge);
          move_reported = 1;
        end
      end
    end
    seen_tvalid = egr_tvalid;
    seen_tdest = egr_tdest;
    seen_tdata = egr_tdata;

    if (quarter_known && !quiet && ((edge_now - quarter_base) % 4) == 0) begin
      if (egr_tvalid === 1'b1) begin
        if (trace) begin
          $display("[edge %0d] word of stream %0d: %016h", edge_now, egr_tdest, egr_tdata);
        end
        check_word(int'(egr_tdest), egr_tdata, edge_now);
        last_tdest = egr_tdest;
        last_tdata = egr_tdata;
        hold_known = 1;
      end else if (egr_tvalid !== 1'b0) begin
        fail("egr_tvalid is unknown");
      end else if (hold_known && (egr_tdest !== last_tdest || egr_tdata !== last_tdata)) begin
        fail($sformatf("egress changed without egr_tvalid: stream %0d data %016h", egr_tdest, egr_tdata));
        hold_known = 0;
      end
    end
  end

endmodule
