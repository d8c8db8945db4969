// One local-memory bank of a lane, 128 rows of 64 bits
module sram_bank (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [6:0] row,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram7_128x64 u_ram (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(row),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
