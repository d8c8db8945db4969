// I/O request bus station: address clock-gated by valid, write data by gather beats only
module io_station (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_write,
  input  logic [2:0] in_part,
  input  logic in_bank,
  input  logic [6:0] in_row,
  input  logic [127:0] in_wdata,
  output logic out_valid,
  output logic out_write,
  output logic [2:0] out_part,
  output logic out_bank,
  output logic [6:0] out_row,
  output logic [127:0] out_wdata
);

  logic address_clk;
  logic data_clk;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  clock_gate u_data_gate (
    .clk(clk),
    .enable(in_valid & in_write),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge address_clk) begin
    out_write <= in_write;
    out_part <= in_part;
    out_bank <= in_bank;
    out_row <= in_row;
  end

  always_ff @(posedge data_clk) begin
    out_wdata <= in_wdata;
  end

endmodule
