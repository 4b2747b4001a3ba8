// Output packer

module sdm_packer #(
  parameter int PASS_LATENCY = 12
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             quarter_clk,
  input  logic             quarter_reset,

  input  logic             sync_restart,
  input  logic             restart_all,
  input  logic             restart_strobe,
  input  logic [63:0]      restart_mask,
  input  logic [63:0][3:0] stream_slots,

  input  logic             out_valid,
  input  logic [5:0]       out_stream,
  input  logic [3:0]       out_value,

  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [15:2]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack_packer,
  output logic             cfg_error_packer,
  output logic [31:0]      cfg_rdata_packer,
  output logic             flag_overrun_any,

  output logic             egr_tvalid,
  output logic [5:0]       egr_tdest,
  output logic [63:0]      egr_tdata
);

  // Restart timing
  logic [PASS_LATENCY-1:0] restart_all_pipe;
  logic [PASS_LATENCY-1:0] restart_strobe_pipe;
  logic [63:0]             restart_mask_q;
  logic                    apply_all_q;
  logic                    apply_strobe_q;
  logic                    flush_q;

  // Nibble writes, core side
  logic                    input_valid_q;
  logic [5:0]              input_stream_q;
  logic [3:0]              input_value_q;
  logic [63:0][3:0]        count_q;
  logic [63:0]             buffer_q;
  logic [63:0]             sent_seen_q;
  logic [3:0]              nibble;
  logic                    buffer_selected;
  logic                    pending_selected;
  logic                    restart_hit;
  logic                    complete;
  logic                    write_enable_q;
  logic [6:0]              write_address_q;
  logic [3:0]              write_nibble_q;
  logic [3:0]              write_value_q;
  logic [63:0]             write_mask;

  // Egress, quarter side
  logic [63:0]             done_seen_q;
  logic                    flush_seen_q;
  logic [63:0][3:0]        slots_seen_q;
  logic [63:0]             sent_q;
  logic [63:0]             pending;
  logic                    grant_valid;
  logic [5:0]              grant_stream;
  logic                    grant_taken;
  logic                    read_buffer;
  logic                    read_valid_q;
  logic [5:0]              read_stream_q;
  logic [63:0]             read_data;
  logic                    egress_valid_q;
  logic [5:0]              egress_stream_q;
  logic [63:0]             egress_data_q;

  // Registers
  logic                    owns_overrun;
  logic [63:0]             overrun_q;
  logic [63:0]             overrun_set;
  logic [63:0]             overrun_clear;

  // Delay the scheduler's restarts to the outputs of the frame's first passes
  always_ff @(posedge core_clk) begin
    if (core_reset || sync_restart) begin
      restart_all_pipe <= '0;
      restart_strobe_pipe <= '0;
    end else begin
      restart_all_pipe <= (restart_all_pipe << 1) | PASS_LATENCY'(restart_all);
      restart_strobe_pipe <= (restart_strobe_pipe << 1) | PASS_LATENCY'(restart_strobe);
    end
  end

  always_ff @(posedge core_clk) begin
    if (restart_strobe) begin
      restart_mask_q <= restart_mask;
    end
  end

  // Register the loop output with its restart
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      input_valid_q <= 1'b0;
      apply_all_q <= 1'b0;
      apply_strobe_q <= 1'b0;
    end else begin
      input_valid_q <= out_valid;
      apply_all_q <= restart_all_pipe[PASS_LATENCY-1];
      apply_strobe_q <= restart_strobe_pipe[PASS_LATENCY-1];
    end
  end

  always_ff @(posedge core_clk) begin
    input_stream_q <= out_stream;
    input_value_q <= out_value;
  end

  // Hold the egress in flush from a sync until frame 0 reaches the packer. Words that passes issued
  // before the sync complete in that time are dropped with the pending ones.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flush_q <= 1'b0;
    end else if (sync_restart) begin
      flush_q <= 1'b1;
    end else if (apply_all_q) begin
      flush_q <= 1'b0;
    end
  end

  // Look up the stream's nibble count and buffer
  assign restart_hit = apply_all_q || (apply_strobe_q && restart_mask_q[input_stream_q]);
  assign nibble = restart_hit ? 4'd0 : count_q[input_stream_q];
  assign buffer_selected = buffer_q[input_stream_q];
  assign pending_selected = buffer_q[input_stream_q] ^ sent_seen_q[input_stream_q];
  assign complete = input_valid_q && (nibble == 4'd15);

  // Count nibbles and flip the buffer when a word is marked pending
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_q <= '0;
      buffer_q <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (input_valid_q && (input_stream_q == 6'(s))) begin
          count_q[s] <= nibble + 4'd1;
          if (complete && !pending_selected) begin
            buffer_q[s] <= ~buffer_q[s];
          end
        end else if (apply_all_q || (apply_strobe_q && restart_mask_q[s])) begin
          count_q[s] <= 4'd0;
        end
      end
    end
  end

  // Follow the words taken by the egress
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sent_seen_q <= '0;
    end else begin
      sent_seen_q <= sent_q;
    end
  end

  // Register the nibble write
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= input_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    write_address_q <= {buffer_selected, input_stream_q};
    write_nibble_q <= nibble;
    write_value_q <= input_value_q;
  end

  for (genvar n = 0; n < 16; n++) begin : g_mask
    assign write_mask[4*n +: 4] = {4{write_nibble_q == 4'(n)}};
  end

  // Word store, written on clk_core and read on clk_quarter
  sdm_regfile_128x64 u_store (
    .read_clk      (quarter_clk),
    .read_enable   (grant_taken),
    .read_address  ({read_buffer, grant_stream}),
    .read_data     (read_data),
    .write_clk     (core_clk),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    ({16{write_value_q}}),
    .write_mask    (write_mask)
  );

  // Capture the core state on clk_quarter
  always_ff @(posedge quarter_clk) begin
    if (quarter_reset) begin
      done_seen_q <= '0;
      flush_seen_q <= 1'b0;
    end else begin
      done_seen_q <= buffer_q;
      flush_seen_q <= flush_q;
    end
  end

  always_ff @(posedge quarter_clk) begin
    slots_seen_q <= stream_slots;
  end

  // Pick one pending word per clk_quarter cycle
  assign pending = done_seen_q ^ sent_q;

  sdm_egress_arbiter u_arbiter (
    .pending      (pending),
    .slots        (slots_seen_q),
    .grant_valid  (grant_valid),
    .grant_stream (grant_stream)
  );

  assign grant_taken = grant_valid && !flush_seen_q && !quarter_reset;
  assign read_buffer = sent_q[grant_stream];

  // Mark the word sent, or drop every pending word during a sync
  always_ff @(posedge quarter_clk) begin
    if (quarter_reset) begin
      sent_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      if (flush_seen_q) begin
        sent_q <= done_seen_q;
      end else if (grant_taken) begin
        sent_q[grant_stream] <= ~sent_q[grant_stream];
      end
      read_valid_q <= grant_taken;
    end
  end

  always_ff @(posedge quarter_clk) begin
    if (grant_taken) begin
      read_stream_q <= grant_stream;
    end
  end

  // Egress registers
  always_ff @(posedge quarter_clk) begin
    if (quarter_reset) begin
      egress_valid_q <= 1'b0;
      egress_stream_q <= 6'd0;
      egress_data_q <= 64'd0;
    end else begin
      egress_valid_q <= read_valid_q;
      if (read_valid_q) begin
        egress_stream_q <= read_stream_q;
        egress_data_q <= read_data;
      end
    end
  end

  assign egr_tvalid = egress_valid_q;
  assign egr_tdest = egress_stream_q;
  assign egr_tdata = egress_data_q;

  // OVERRUN0 and OVERRUN1, write one to clear, a set wins
  assign owns_overrun = cfg_addr[15:3] == 13'h0009;
  assign overrun_set = {63'b0, complete && pending_selected} << input_stream_q;
  assign overrun_clear = (cfg_valid && cfg_write && owns_overrun) ? (cfg_addr[2] ? {cfg_wdata, 32'b0} : {32'b0, cfg_wdata}) : 64'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      overrun_q <= 64'b0;
      flag_overrun_any <= 1'b0;
    end else begin
      overrun_q <= (overrun_q & ~overrun_clear) | overrun_set;
      flag_overrun_any <= |overrun_q;
    end
  end

  // Answer on the next edge, with zero data when there is no answer
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_ack_packer <= 1'b0;
    end else begin
      cfg_ack_packer <= cfg_valid && owns_overrun;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid && owns_overrun && !cfg_write) begin
      cfg_rdata_packer <= cfg_addr[2] ? overrun_q[63:32] : overrun_q[31:0];
    end else begin
      cfg_rdata_packer <= 32'b0;
    end
  end

  assign cfg_error_packer = 1'b0;

endmodule
