// Synchronizer model with metastability: a first stage that samples a changing
// input may keep its old value for one more cycle, so each synchronized signal
// arrives one or two cycles after it could, independently of the others.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sampled;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Only an input that changed since the last edge can be caught late.
  always_ff @(posedge clk) begin
    sampled <= d;
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != sampled[i] && $urandom_range(1) == 0)
        stage1[i] <= stage1[i];
      else
        stage1[i] <= d[i];
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
