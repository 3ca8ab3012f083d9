`timescale 1ns/1ps

// APB3 master; drives on the falling edge and samples 1 ns after it
module apb_master (
  input  logic        pclk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int errors;
  int wait_limit = 400;
  bit busy;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // One transfer. With start_now set the setup phase is driven at once,
  // which the reset cases use to place it in the first cycle after a release.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output int waits,
                          input bit start_now = 1'b0);
    wait (!busy);
    busy = 1'b1;
    if (!start_now) begin
      @(negedge pclk);
    end
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;

    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #1;
      if (pready === 1'b1) begin
        break;
      end
      if (pready !== 1'b0) begin
        $display("BENCH FAIL: pready is %b at address %03h", pready, address);
        errors++;
      end
      @(negedge pclk);
      waits++;
      if (waits > wait_limit) begin
        $display("BENCH FAIL: APB access to %03h not answered in %0d cycles", address, waits);
        errors++;
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    if ($isunknown(pslverr) || (!write && $isunknown(prdata))) begin
      $display("BENCH FAIL: unknown response %h/%b at address %03h", prdata, pslverr, address);
      errors++;
    end

    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    busy = 1'b0;
  endtask

endmodule
