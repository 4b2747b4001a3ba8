// AHB-Lite master

`timescale 1ns/1ps

module sdm_tb_ahb_master
  import sdm_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic        irq
);

  localparam int TIMEOUT = 4000;

  int transfers;
  int wait_states_max;
  bit busy;
  bit reading;
  int reset_cycles;
  bit hrdata_reported;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
    transfers = 0;
    wait_states_max = 0;
    busy = 0;
    reading = 0;
    reset_cycles = 0;
    hrdata_reported = 0;
  end

  // Check the slave's outputs between transfers and during hresetn
  always @(negedge hclk) begin
    reset_cycles = hresetn ? 0 : reset_cycles + 1;
    if (reset_cycles >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)) begin
      fail("AHB slave is not idle, or irq is high, during hresetn");
    end
    if (hresetn && core_edge > 64 && !(busy && reading && hreadyout === 1'b1 && hresp === 1'b0)
        && hrdata !== '0 && !hrdata_reported) begin
      fail($sformatf("HRDATA is %08h outside the last cycle of a read", hrdata));
      hrdata_reported = 1;
    end
    if (hresetn && core_edge > 64 && !busy && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail("HREADYOUT low or HRESP high between transfers");
    end
  end

  // One single transfer: address phase, then data phase until HREADYOUT
  task automatic transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data,
                          output bit error, output bit aborted, output int wait_states);
    int cycles = 0;
    bit error_first = 0;
    error = 0;
    aborted = 0;
    wait_states = 0;
    read_data = '0;

    @(posedge hclk);
    if (!hresetn) begin
      aborted = 1;
      return;
    end
    hsel <= 1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= size;

    @(posedge hclk);
    busy = 1;
    reading = !write;
    hsel <= 0;
    htrans <= 2'b00;
    hwdata <= write ? data : '0;

    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1;
        break;
      end
      if (hreadyout === 1'b1) begin
        error = (hresp === 1'b1);
        if (error && !error_first) begin
          fail($sformatf("ERROR response to %04h without its first cycle", address));
        end
        read_data = hrdata;
        break;
      end
      if (hreadyout !== 1'b0) begin
        fail("HREADYOUT is unknown");
      end
      if (hresp === 1'b1) begin
        error_first = 1;
      end else begin
        wait_states++;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        fail($sformatf("AHB transfer to %04h never completed", address));
        aborted = 1;
        break;
      end
    end
    busy = 0;
    hwdata <= '0;
    transfers++;
    if (wait_states > wait_states_max && address != 16'h0000) begin
      wait_states_max = wait_states;
    end
  endtask

endmodule
