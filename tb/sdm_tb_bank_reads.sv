// Alignment bank read check

`timescale 1ns/1ps

module sdm_tb_bank_reads #(
  parameter int MIN_DELAY = 12
) (
  input logic             clk,
  input logic             reset,
  input logic             slot_valid,
  input logic [5:0]       slot_stream,
  input logic             restart_all,
  input logic             restart_strobe,
  input logic [63:0]      restart_mask,
  input logic [63:0][5:0] trim,
  input logic [3:0]       bank_enable,
  input logic [3:0]       bank_write,
  input logic [3:0][7:0]  bank_address
);

  localparam int STAGES = 3;

  int          next_sample [sdm_tb_pkg::STREAMS];
  logic [63:0] restarted;

  bit          stage_valid [1:STAGES];
  logic [5:0]  stage_stream [1:STAGES];
  int          stage_sample [1:STAGES];

  initial begin
    /*verilator unroll_disable*/
    for (int s = 0; s < sdm_tb_pkg::STREAMS; s++) begin
      next_sample[s] = -MIN_DELAY;
    end
    for (int stage = 1; stage <= STAGES; stage++) begin
      stage_valid[stage] = 0;
    end
    sdm_tb_pkg::bank_check_bound = 1;
    sdm_tb_pkg::bank_reads_checked = 0;
    sdm_tb_pkg::fill_passes_checked = 0;
  end

  // A pass issued in the cycle of its stream's restart is pass 0, and its trim is the one loaded then
  assign restarted = {64{restart_all || reset}} | ({64{restart_strobe}} & restart_mask);

  // Number each pass as it is issued
  always @(posedge clk) begin
    int sample;

    if (slot_valid && !reset) begin
      if (restarted[slot_stream]) begin
        sample = -(int'(trim[slot_stream]) + MIN_DELAY);
      end else begin
        sample = next_sample[slot_stream];
      end
      if (sample < 0) begin
        sdm_tb_pkg::fill_passes_checked++;
      end
    end

    /*verilator unroll_disable*/
    for (int s = 0; s < sdm_tb_pkg::STREAMS; s++) begin
      if (restarted[s]) begin
        next_sample[s] = -(int'(trim[s]) + MIN_DELAY);
      end
    end
    if (slot_valid && !reset) begin
      next_sample[slot_stream] = sample + 1;
    end

    for (int stage = STAGES; stage > 1; stage--) begin
      stage_valid[stage] <= stage_valid[stage - 1] && !reset;
      stage_stream[stage] <= stage_stream[stage - 1];
      stage_sample[stage] <= stage_sample[stage - 1];
    end
    stage_valid[1] <= slot_valid && !reset;
    stage_stream[1] <= slot_stream;
    stage_sample[1] <= sample;
  end

  // Compare the reads at the bank pins with the pass in the bank stage
  // Only a live pass at the first sample of a word may read, and it reads word n/4 of its ring.
  always @(posedge clk) begin
    bit         due;
    logic [3:0] word;
    logic [1:0] due_bank;
    logic [7:0] due_address;
    bit         read;

    due = !reset && stage_valid[STAGES] && stage_sample[STAGES] >= 0 && stage_sample[STAGES] % 4 == 0;
    word = 4'(stage_sample[STAGES] / 4);
    due_bank = word[1:0] + stage_stream[STAGES][1:0];
    due_address = {stage_stream[STAGES], word[3:2]};

    for (int bank = 0; bank < 4; bank++) begin
      read = !reset && bank_enable[bank] && !bank_write[bank];
      if (read && !(due && due_bank == 2'(bank))) begin
        if (stage_valid[STAGES] && stage_sample[STAGES] < 0) begin
          sdm_tb_pkg::fail($sformatf("bank %0d read at %02h in a fill pass of stream %0d (sample %0d)", bank,
                                     bank_address[bank], stage_stream[STAGES], stage_sample[STAGES]));
        end else if (stage_valid[STAGES]) begin
          sdm_tb_pkg::fail($sformatf("bank %0d read at %02h in the pass of stream %0d at sample %0d, which needs no read",
                                     bank, bank_address[bank], stage_stream[STAGES], stage_sample[STAGES]));
        end else begin
          sdm_tb_pkg::fail($sformatf("bank %0d read at %02h with no pass in the bank stage", bank, bank_address[bank]));
        end
      end else if (due && due_bank == 2'(bank) && !read) begin
        sdm_tb_pkg::fail($sformatf("bank %0d not read for word %0d of stream %0d (sample %0d)", bank, word,
                                   stage_stream[STAGES], stage_sample[STAGES]));
      end else if (read && bank_address[bank] != due_address) begin
        sdm_tb_pkg::fail($sformatf("bank %0d read at %02h for word %0d of stream %0d, expected %02h", bank,
                                   bank_address[bank], word, stage_stream[STAGES], due_address));
      end else if (read) begin
        sdm_tb_pkg::bank_reads_checked++;
      end
    end
  end

endmodule

// Attach the check to the alignment unit
bind sdm_align sdm_tb_bank_reads #(
  .MIN_DELAY (ALIGN_MIN_DELAY)
) u_bank_reads (
  .clk            (core_clk),
  .reset          (core_reset),
  .slot_valid     (slot_valid),
  .slot_stream    (slot_stream),
  .restart_all    (restart_all),
  .restart_strobe (restart_strobe),
  .restart_mask   (restart_mask),
  .trim           (trim_q),
  .bank_enable    (bank_enable),
  .bank_write     (bank_write),
  .bank_address   ({bank_address[3], bank_address[2], bank_address[1], bank_address[0]})
);
