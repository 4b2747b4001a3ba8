// Slot scheduler

module sdm_sched (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             restart,

  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [15:2]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack_sched,
  output logic             cfg_error_sched,
  output logic [31:0]      cfg_rdata_sched,

  input  logic             flag_underrun_any,
  input  logic             flag_overflow_any,
  input  logic             flag_overload_any,
  input  logic             flag_overrun_any,
  output logic             irq_level,

  output logic             slot_valid,
  output logic [5:0]       slot_stream,
  output logic             slot_first,
  output logic             slot_set,
  output logic [15:0]      slot_dither,

  output logic             restart_all,
  output logic             restart_strobe,
  output logic [63:0]      restart_mask,

  output logic [63:0]      active_set,
  output logic [63:0]      flip_armed_mask,
  output logic [63:0][3:0] stream_slots
);

  // Restart is seen on edge E0+2 and slot 0 of frame 0 must be read on edge E0+14.
  localparam logic [3:0] START_DELAY = 4'd12;

  // A flip stays armed this many cycles after the set changes, so that coefficient
  // writes cannot reach the old set while passes issued before the flip still read it.
  localparam logic [4:0] FLIP_SETTLE = 5'd31;

  // Time base
  logic [5:0]       slot_q;
  logic [15:0]      frame_q;
  logic             run_q;
  logic [3:0]       start_count_q;
  logic             start_q;
  logic             wrap;
  logic [15:0]      frame_plus_one_q;

  // Tables
  logic [63:0][6:0] active_q;
  logic [63:0][6:0] shadow_q;
  logic [63:0][3:0] stream_slots_q;
  logic [63:0]      active_set_q;
  logic [63:0]      first_q;

  // Requests
  logic             swap_armed_q;
  logic [15:0]      swap_target_q;
  logic             flip_armed_q;
  logic             flip_taken_q;
  logic [15:0]      flip_target_q;
  logic [63:0]      flip_armed_mask_q;
  logic [4:0]       flip_settle_q;
  logic             flip_apply_q;
  logic             restart_armed_q;
  logic [15:0]      restart_target_q;
  logic [63:0]      restart_armed_mask_q;
  logic [2:0]       dropped_q;
  logic             swap_now;
  logic             flip_now;
  logic             restart_now;
  logic [63:0]      enable_mask;
  logic [63:0]      new_restart_mask;
  logic             enable_any;
  logic             restart_any;

  // Restart pulses
  logic             strobe_wrap_q;
  logic             strobe_stage1_q;
  logic             restart_strobe_q;
  logic [63:0]      restart_mask_q;
  logic             restart_all_stage1_q;
  logic             restart_all_q;

  // Slot issue
  logic [6:0]       slot_entry;
  logic [15:0]      dither;
  logic             stage1_valid_q;
  logic [5:0]       stage1_stream_q;
  logic [15:0]      stage1_dither_q;
  logic             slot_valid_q;
  logic [5:0]       slot_stream_q;
  logic             slot_first_q;
  logic             slot_set_q;
  logic [15:0]      slot_dither_q;

  // Register access
  logic             exec_q;
  logic             write_q;
  logic             op_status_q;
  logic             op_irq_enable_q;
  logic             op_swap_q;
  logic             op_flip_mask0_q;
  logic             op_flip_mask1_q;
  logic             op_flip_q;
  logic             op_restart_mask0_q;
  logic             op_restart_mask1_q;
  logic             op_restart_q;
  logic             op_active_set0_q;
  logic             op_active_set1_q;
  logic             op_shadow_q;
  logic             op_active_q;
  logic             op_slots_q;
  logic             checking_q;
  logic [63:0]      flip_mask_q;
  logic [63:0]      restart_mask_reg_q;
  logic [6:0]       irq_enable_q;
  logic [3:0]       flags_q;
  logic             irq_level_q;
  logic             cfg_ack_q;
  logic             cfg_error_q;
  logic [31:0]      cfg_rdata_q;
  logic             page0;
  logic [5:0]       word;
  logic [15:0]      target;
  logic [15:0]      distance_now;
  logic [15:0]      distance_next;
  logic             window_now;
  logic             window_next;
  logic             window_zero;
  logic             target_ok;
  logic             check_start;
  logic             check_done;
  logic             check_pass;
  logic             check_read_shadow;
  logic [5:0]       check_read_index;
  logic [63:0][3:0] check_slot_count;
  logic [5:0]       table_index;
  logic             table_shadow;
  logic [6:0]       table_entry;
  logic             arm_swap;
  logic             arm_flip;
  logic             arm_restart;
  logic             write_status;
  logic             write_shadow;
  logic [31:0]      status_value;
  logic [31:0]      read_value;
  logic             request_error;
  logic             respond;

  // Advance slot and frame counters
  assign wrap = run_q && (slot_q == 6'd63);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_q <= 6'd0;
      frame_q <= 16'd0;
      frame_plus_one_q <= 16'd1;
      run_q <= 1'b0;
      start_count_q <= 4'd0;
      start_q <= 1'b0;
    end else if (restart) begin
      slot_q <= 6'd0;
      frame_q <= 16'd0;
      frame_plus_one_q <= 16'd1;
      run_q <= 1'b0;
      start_count_q <= START_DELAY;
      start_q <= 1'b0;
    end else begin
      start_q <= (start_count_q == 4'd1);
      if (start_count_q != 4'd0) begin
        start_count_q <= start_count_q - 4'd1;
      end
      if (start_count_q == 4'd1) begin
        run_q <= 1'b1;
      end
      if (run_q) begin
        slot_q <= slot_q + 6'd1;
      end
      if (wrap) begin
        frame_q <= frame_plus_one_q;
        frame_plus_one_q <= frame_plus_one_q + 16'd1;
      end
    end
  end

  // Hold the dither generator at 1 until frame 0 starts
  sdm_dither_lfsr u_dither (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .load       (restart || (start_count_q != 4'd0)),
    .dither     (dither)
  );

  // Take frame-start events on the wrap, two edges before slot 0 is issued
  assign swap_now = wrap && swap_armed_q && (swap_target_q == frame_plus_one_q) && !restart;
  assign flip_now = wrap && flip_armed_q && !flip_taken_q && (flip_target_q == frame_plus_one_q) && !restart;
  assign restart_now = wrap && restart_armed_q && (restart_target_q == frame_plus_one_q) && !restart;

  for (genvar s = 0; s < 64; s++) begin : g_enable
    assign enable_mask[s] = (check_slot_count[s] != 4'd0) && (stream_slots_q[s] == 4'd0);
  end

  assign enable_any = |enable_mask;
  assign restart_any = |restart_armed_mask_q;

  always_comb begin
    new_restart_mask = 64'd0;
    if (swap_now) begin
      new_restart_mask = new_restart_mask | enable_mask;
    end
    if (restart_now) begin
      new_restart_mask = new_restart_mask | restart_armed_mask_q;
    end
  end

  // Copy the shadow table and its slot counts at a swap
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      active_q <= '0;
      stream_slots_q <= '0;
    end else if (swap_now) begin
      active_q <= shadow_q;
      stream_slots_q <= check_slot_count;
    end
  end

  // Carry the restart mask to the slot 0 issue
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      strobe_wrap_q <= 1'b0;
      strobe_stage1_q <= 1'b0;
      restart_strobe_q <= 1'b0;
      restart_mask_q <= 64'd0;
    end else begin
      strobe_wrap_q <= (swap_now && enable_any) || (restart_now && restart_any);
      strobe_stage1_q <= strobe_wrap_q && !restart;
      restart_strobe_q <= strobe_stage1_q && !restart;
      if (swap_now || restart_now) begin
        restart_mask_q <= new_restart_mask;
      end
    end
  end

  // Mark streams whose next pass is their first
  for (genvar s = 0; s < 64; s++) begin : g_first
    always_ff @(posedge core_clk) begin
      if (core_reset || restart) begin
        first_q[s] <= 1'b1;
      end else if (strobe_wrap_q && restart_mask_q[s]) begin
        first_q[s] <= 1'b1;
      end else if (stage1_valid_q && (stage1_stream_q == 6'(s))) begin
        first_q[s] <= 1'b0;
      end
    end
  end

  // Toggle active sets one cycle after the wrap
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flip_apply_q <= 1'b0;
      active_set_q <= 64'd0;
    end else begin
      flip_apply_q <= flip_now;
      if (flip_apply_q) begin
        active_set_q <= active_set_q ^ flip_armed_mask_q;
      end
    end
  end

  // Read the table entry of the current slot
  assign slot_entry = active_q[slot_q];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage1_valid_q <= 1'b0;
      restart_all_stage1_q <= 1'b0;
    end else begin
      stage1_valid_q <= run_q && slot_entry[6] && !restart;
      restart_all_stage1_q <= start_q && !restart;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_stream_q <= slot_entry[5:0];
    stage1_dither_q <= dither;
  end

  // Issue the slot descriptor
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_valid_q <= 1'b0;
      restart_all_q <= 1'b0;
    end else begin
      slot_valid_q <= stage1_valid_q && !restart;
      restart_all_q <= restart_all_stage1_q && !restart;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_stream_q <= stage1_stream_q;
    slot_first_q <= first_q[stage1_stream_q];
    slot_set_q <= active_set_q[stage1_stream_q];
    slot_dither_q <= stage1_dither_q;
  end

  // Decode the register address
  assign page0 = (cfg_addr[15:8] == 8'h00);
  assign word = cfg_addr[7:2];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      exec_q <= 1'b0;
      op_status_q <= 1'b0;
      op_irq_enable_q <= 1'b0;
      op_swap_q <= 1'b0;
      op_flip_mask0_q <= 1'b0;
      op_flip_mask1_q <= 1'b0;
      op_flip_q <= 1'b0;
      op_restart_mask0_q <= 1'b0;
      op_restart_mask1_q <= 1'b0;
      op_restart_q <= 1'b0;
      op_active_set0_q <= 1'b0;
      op_active_set1_q <= 1'b0;
      op_shadow_q <= 1'b0;
      op_active_q <= 1'b0;
      op_slots_q <= 1'b0;
    end else begin
      exec_q <= 1'b0;
      if (cfg_valid) begin
        op_status_q <= page0 && (word == 6'd1);
        op_irq_enable_q <= page0 && (word == 6'd2);
        op_swap_q <= page0 && (word == 6'd3);
        op_flip_mask0_q <= page0 && (word == 6'd4);
        op_flip_mask1_q <= page0 && (word == 6'd5);
        op_flip_q <= page0 && (word == 6'd6);
        op_restart_mask0_q <= page0 && (word == 6'd7);
        op_restart_mask1_q <= page0 && (word == 6'd8);
        op_restart_q <= page0 && (word == 6'd9);
        op_active_set0_q <= page0 && (word == 6'd10);
        op_active_set1_q <= page0 && (word == 6'd11);
        op_shadow_q <= (cfg_addr[15:8] == 8'h01);
        op_active_q <= (cfg_addr[15:8] == 8'h02);
        op_slots_q <= (cfg_addr[15:8] == 8'h04);
        exec_q <= (page0 && (word >= 6'd1) && (word <= 6'd11))
               || (cfg_addr[15:8] == 8'h01)
               || (cfg_addr[15:8] == 8'h02)
               || (cfg_addr[15:8] == 8'h04);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      write_q <= cfg_write;
    end
  end

  // Read the tables for the check and for register reads
  assign table_index = check_read_index;
  assign table_shadow = checking_q ? check_read_shadow : op_shadow_q;
  assign table_entry = table_shadow ? shadow_q[table_index] : active_q[table_index];

  sdm_spacing_check u_check (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .start       (check_start),
    .load        (cfg_valid),
    .load_index  (word),
    .read_shadow (check_read_shadow),
    .read_index  (check_read_index),
    .entry       (table_entry),
    .done        (check_done),
    .pass        (check_pass),
    .slot_count  (check_slot_count)
  );

  // Accept a target 1 to 32767 frames ahead of the frame after this edge. All three
  // candidate frames are compared in parallel to keep the subtract off the wrap decode.
  assign target = cfg_wdata[15:0];
  assign distance_now = target - frame_q;
  assign distance_next = target - frame_plus_one_q;
  assign window_now = (distance_now != 16'd0) && !distance_now[15];
  assign window_next = (distance_next != 16'd0) && !distance_next[15];
  assign window_zero = (target != 16'd0) && !target[15];

  always_comb begin
    if (restart) begin
      target_ok = window_zero;
    end else if (wrap) begin
      target_ok = window_next;
    end else begin
      target_ok = window_now;
    end
  end

  assign check_start = exec_q && op_swap_q && write_q && !swap_armed_q;
  assign arm_swap = checking_q && check_done && check_pass && target_ok;
  assign arm_flip = exec_q && op_flip_q && write_q && !flip_armed_q && target_ok;
  assign arm_restart = exec_q && op_restart_q && write_q && !restart_armed_q && target_ok;
  assign write_status = exec_q && op_status_q && write_q;
  assign write_shadow = exec_q && op_shadow_q && write_q && !swap_armed_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      checking_q <= 1'b0;
    end else if (check_start) begin
      checking_q <= 1'b1;
    end else if (check_done) begin
      checking_q <= 1'b0;
    end
  end

  // Arm, take and drop the swap
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      swap_armed_q <= 1'b0;
      swap_target_q <= 16'd0;
    end else begin
      if (arm_swap) begin
        swap_target_q <= target;
      end
      if (restart) begin
        swap_armed_q <= 1'b0;
      end else if (arm_swap) begin
        swap_armed_q <= 1'b1;
      end else if (swap_now) begin
        swap_armed_q <= 1'b0;
      end
    end
  end

  // Arm, take, settle and drop the flip
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flip_armed_q <= 1'b0;
      flip_taken_q <= 1'b0;
      flip_target_q <= 16'd0;
      flip_armed_mask_q <= 64'd0;
      flip_settle_q <= 5'd0;
    end else begin
      if (arm_flip) begin
        flip_target_q <= target;
      end
      if (flip_now) begin
        flip_settle_q <= FLIP_SETTLE;
      end else if (flip_settle_q != 5'd0) begin
        flip_settle_q <= flip_settle_q - 5'd1;
      end
      if (restart && !flip_taken_q) begin
        flip_armed_q <= 1'b0;
        flip_armed_mask_q <= 64'd0;
      end else if (arm_flip) begin
        flip_armed_q <= 1'b1;
        flip_armed_mask_q <= flip_mask_q;
      end else if (flip_now) begin
        flip_taken_q <= 1'b1;
      end else if (flip_taken_q && (flip_settle_q == 5'd0)) begin
        flip_armed_q <= 1'b0;
        flip_taken_q <= 1'b0;
        flip_armed_mask_q <= 64'd0;
      end
    end
  end

  // Arm, take and drop the stream restart
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      restart_armed_q <= 1'b0;
      restart_target_q <= 16'd0;
      restart_armed_mask_q <= 64'd0;
    end else begin
      if (arm_restart) begin
        restart_target_q <= target;
        restart_armed_mask_q <= restart_mask_reg_q;
      end
      if (restart) begin
        restart_armed_q <= 1'b0;
      end else if (arm_restart) begin
        restart_armed_q <= 1'b1;
      end else if (restart_now) begin
        restart_armed_q <= 1'b0;
      end
    end
  end

  // Record requests dropped by sync
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      dropped_q <= 3'd0;
    end else begin
      if (write_status) begin
        dropped_q <= dropped_q & ~cfg_wdata[5:3];
      end
      if (restart && (swap_armed_q || arm_swap)) begin
        dropped_q[0] <= 1'b1;
      end
      if (restart && !flip_taken_q && (flip_armed_q || arm_flip)) begin
        dropped_q[1] <= 1'b1;
      end
      if (restart && (restart_armed_q || arm_restart)) begin
        dropped_q[2] <= 1'b1;
      end
    end
  end

  // Write control registers and the shadow table
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      irq_enable_q <= 7'd0;
      flip_mask_q <= 64'd0;
      restart_mask_reg_q <= 64'd0;
    end else if (exec_q && write_q) begin
      if (op_irq_enable_q) begin
        irq_enable_q <= {cfg_wdata[11:8], cfg_wdata[5:3]};
      end
      if (op_flip_mask0_q) begin
        flip_mask_q[31:0] <= cfg_wdata;
      end
      if (op_flip_mask1_q) begin
        flip_mask_q[63:32] <= cfg_wdata;
      end
      if (op_restart_mask0_q) begin
        restart_mask_reg_q[31:0] <= cfg_wdata;
      end
      if (op_restart_mask1_q) begin
        restart_mask_reg_q[63:32] <= cfg_wdata;
      end
    end
  end

  for (genvar j = 0; j < 64; j++) begin : g_shadow
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        shadow_q[j] <= 7'd0;
      end else if (write_shadow && (table_index == 6'(j))) begin
        shadow_q[j] <= cfg_wdata[6:0];
      end
    end
  end

  // Assemble status and read data
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flags_q <= 4'd0;
      irq_level_q <= 1'b0;
    end else begin
      flags_q <= {flag_overrun_any, flag_overload_any, flag_overflow_any, flag_underrun_any};
      irq_level_q <= |({flags_q, dropped_q} & irq_enable_q);
    end
  end

  assign status_value = {frame_q, 4'd0, flags_q, 2'd0, dropped_q, restart_armed_q, flip_armed_q, swap_armed_q};

  // Select the register read, the op flags are one-hot
  assign read_value = ({32{op_status_q}} & status_value)
                    | ({32{op_irq_enable_q}} & {20'd0, irq_enable_q[6:3], 2'd0, irq_enable_q[2:0], 3'd0})
                    | ({32{op_swap_q && swap_armed_q}} & {16'd0, swap_target_q})
                    | ({32{op_flip_mask0_q}} & flip_mask_q[31:0])
                    | ({32{op_flip_mask1_q}} & flip_mask_q[63:32])
                    | ({32{op_flip_q && flip_armed_q}} & {16'd0, flip_target_q})
                    | ({32{op_restart_mask0_q}} & restart_mask_reg_q[31:0])
                    | ({32{op_restart_mask1_q}} & restart_mask_reg_q[63:32])
                    | ({32{op_restart_q && restart_armed_q}} & {16'd0, restart_target_q})
                    | ({32{op_active_set0_q}} & active_set_q[31:0])
                    | ({32{op_active_set1_q}} & active_set_q[63:32])
                    | ({32{op_shadow_q || op_active_q}} & {25'd0, table_entry})
                    | ({32{op_slots_q}} & {28'd0, stream_slots_q[table_index]});

  // Answer the request
  assign request_error = write_q && ((op_swap_q && swap_armed_q)
                                  || (op_flip_q && !arm_flip)
                                  || (op_restart_q && !arm_restart)
                                  || (op_shadow_q && swap_armed_q));
  assign respond = (exec_q && !check_start) || (checking_q && check_done);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_ack_q <= 1'b0;
      cfg_error_q <= 1'b0;
    end else begin
      cfg_ack_q <= respond;
      if (checking_q) begin
        cfg_error_q <= !arm_swap;
      end else begin
        cfg_error_q <= request_error;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (respond) begin
      cfg_rdata_q <= write_q ? 32'd0 : read_value;
    end
  end

  assign cfg_ack_sched = cfg_ack_q;
  assign cfg_error_sched = cfg_error_q;
  assign cfg_rdata_sched = cfg_rdata_q;
  assign irq_level = irq_level_q;
  assign slot_valid = slot_valid_q;
  assign slot_stream = slot_stream_q;
  assign slot_first = slot_first_q;
  assign slot_set = slot_set_q;
  assign slot_dither = slot_dither_q;
  assign restart_all = restart_all_q;
  assign restart_strobe = restart_strobe_q;
  assign restart_mask = restart_mask_q;
  assign active_set = active_set_q;
  assign flip_armed_mask = flip_armed_mask_q;
  assign stream_slots = stream_slots_q;

endmodule
