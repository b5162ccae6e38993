// AHB-Lite master for single transfers, with response checks
`timescale 1ns/1ps
module tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  import kayagum_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  bit data_phase = 0;
  bit error_second = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
  end

  // OKAY with no wait state, or ERROR over two cycles
  always @(posedge hclk) begin
    if (!bus_checks) begin
      error_second <= 0;
    end else if (error_second) begin
      if (!(hresp && hreadyout))
        tb_error($sformatf("AHB ERROR response: second cycle has hresp %b hreadyout %b", hresp, hreadyout));
      error_second <= 0;
    end else if ($isunknown({hreadyout, hresp})) begin
      tb_error($sformatf("AHB hreadyout %b hresp %b unknown", hreadyout, hresp));
    end else if (data_phase) begin
      if (hresp && !hreadyout)
        error_second <= 1;
      else if (hresp || !hreadyout)
        tb_error($sformatf("AHB data phase ended with hresp %b hreadyout %b", hresp, hreadyout));
    end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      tb_error($sformatf("AHB idle bus shows hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  // Address phase, then the data phase until hreadyout
  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, input logic [2:0] size = 3'b010,
                          input bit now = 0);
    if (!now) begin
      @(posedge hclk);
      #1;
    end
    hsel = 1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    data_phase = 1;
    #1;
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
    hwdata = wdata;
    error = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout)
        break;
      error = hresp;
    end
    error = error | hresp;
    rdata = hrdata;
    data_phase = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] unused;
    transfer(address, 1, value, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output bit error);
    transfer(address, 0, '0, value, error);
  endtask

  // Accesses that must succeed
  task automatic write_ok(input logic [11:0] address, input logic [31:0] value);
    bit error;
    write(address, value, error);
    if (error)
      tb_error($sformatf("AHB write of %h to %h answered ERROR", value, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] value);
    bit error;
    read(address, value, error);
    if (error)
      tb_error($sformatf("AHB read of %h answered ERROR", address));
  endtask

endmodule
