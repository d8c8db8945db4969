`timescale 1ns/1ps
// AHB-Lite master with single-word transfers and response checks
module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 4000;
  localparam realtime SKEW = 0.05;

  // transfer outcomes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  bit checks_on = 1'b0;
  int errors = 0;
  longint transfers = 0;
  int last_wait_cycles = 0;

  // the bus has one slave, so HREADY is its HREADYOUT during its data phases
  logic data_phase = 1'b0;
  logic error_first = 1'b0;

  assign hready = data_phase ? hreadyout : 1'b1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL ahb: %s (%0t)", text, $realtime);
  endtask

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Bus-level checks, on every edge: a slave with no transfer in its data phase answers ready and OKAY,
  // and an ERROR takes exactly two cycles.
  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      error_first <= 1'b0;
    end else begin
      if (checks_on) begin
        if ($isunknown({hreadyout, hresp}))
          fail("unknown HREADYOUT or HRESP");
        else if (!data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail($sformatf("HREADYOUT %b HRESP %b with no transfer in its data phase", hreadyout, hresp));
        else if (error_first && !(hreadyout && hresp))
          fail("ERROR response not completed in its second cycle");
        else if (!error_first && hreadyout && hresp)
          fail("ERROR response without its first cycle");
      end
      error_first <= data_phase && hresp === 1'b1 && hreadyout === 1'b0;
      if (hready)
        data_phase <= hsel && htrans[1];
    end
  end

  // One transfer, started a little after a rising edge of hclk. It samples the bus on the edges and
  // drives it SKEW after them, so bench and design never race, and it returns SKEW after the edge
  // that ends its data phase. Transfers therefore run back to back.
  task automatic transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int outcome, input logic [2:0] size = 3'd2);
    int waited;
    hsel = 1'b1;
    haddr = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    rdata = '0;
    outcome = OKAY;

    @(posedge hclk);
    if (!hresetn) begin
      #(SKEW);
      hsel = 1'b0;
      htrans = IDLE;
      outcome = ABORTED;
      return;
    end
    #(SKEW);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    if (write)
      hwdata = wdata;

    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        outcome = ABORTED;
        break;
      end
      if (hreadyout === 1'b1) begin
        outcome = (hresp === 1'b1) ? ERROR : OKAY;
        rdata = hrdata;
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("transfer at %h held for %0d cycles", addr, waited));
        outcome = ABORTED;
        break;
      end
    end
    #(SKEW);
    last_wait_cycles = waited;
    transfers++;
  endtask

  // Two transfers with the second address phase in the first one's data phase, as a pipelined
  // master issues them. Returns the second transfer's read data.
  task automatic transfer_pair(input bit first_write, input logic [7:0] first_addr, input logic [31:0] first_data,
                               input bit second_write, input logic [7:0] second_addr, input logic [31:0] second_data,
                               output logic [31:0] rdata, output int first_outcome, output int second_outcome);
    int waited;
    hsel = 1'b1;
    haddr = first_addr;
    htrans = NONSEQ;
    hwrite = first_write;
    hsize = 3'd2;
    rdata = '0;
    first_outcome = ABORTED;
    second_outcome = ABORTED;

    @(posedge hclk);
    #(SKEW);
    haddr = second_addr;
    hwrite = second_write;
    if (first_write)
      hwdata = first_data;

    for (waited = 0; waited <= WAIT_LIMIT; waited++) begin
      @(posedge hclk);
      if (!hresetn)
        break;
      if (hreadyout === 1'b1) begin
        first_outcome = (hresp === 1'b1) ? ERROR : OKAY;
        break;
      end
    end
    #(SKEW);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (second_write)
      hwdata = second_data;
    if (first_outcome == ABORTED) begin
      fail($sformatf("first of two transfers at %h never completed", first_addr));
      return;
    end

    for (waited = 0; waited <= WAIT_LIMIT; waited++) begin
      @(posedge hclk);
      if (!hresetn)
        break;
      if (hreadyout === 1'b1) begin
        second_outcome = (hresp === 1'b1) ? ERROR : OKAY;
        rdata = hrdata;
        break;
      end
    end
    #(SKEW);
    if (second_outcome == ABORTED)
      fail($sformatf("second of two transfers at %h never completed", second_addr));
    transfers += 2;
  endtask

  function automatic string response(input int outcome);
    if (outcome == ERROR)
      return "ERROR";
    return "OKAY";
  endfunction

  task automatic write(input logic [7:0] addr, input logic [31:0] data, input int expected);
    logic [31:0] unused;
    int outcome;
    transfer(1'b1, addr, data, unused, outcome);
    if (outcome != expected && outcome != ABORTED)
      fail($sformatf("write %h to %h answered %s", data, addr, response(outcome)));
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data, input int expected);
    int outcome;
    transfer(1'b0, addr, '0, data, outcome);
    if (outcome != expected && outcome != ABORTED)
      fail($sformatf("read of %h answered %s", addr, response(outcome)));
  endtask

endmodule
