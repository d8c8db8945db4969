// Scatter return station: AND-OR merge of its inputs into one register.
// The data register keeps its last value while no input is valid, so the
// next stage masks it with the valid bit again.
module scatter_station #(
  parameter int INPUTS = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [INPUTS-1:0] in_valid,
  input  logic [INPUTS-1:0][127:0] in_data,
  output logic out_valid,
  output logic [127:0] out_data
);

  logic any_valid;
  logic [127:0] merged;
  logic data_clk;

  always_comb begin
    merged = 128'd0;
    for (int i = 0; i < INPUTS; i++)
      merged = merged | (in_data[i] & {128{in_valid[i]}});
  end

  assign any_valid = |in_valid;

  clock_gate u_gate (
    .clk(clk),
    .enable(any_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= any_valid;
  end

  always_ff @(posedge data_clk) begin
    out_data <= merged;
  end

endmodule
