// Predicate enable of one lane and its stack of pushed enables
module enable_stack #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  logic flip,
  input  logic pop,
  input  logic condition,
  output logic enable
);

  // The issue unit counts the depth and drops ops that would overflow or
  // underflow, so the stack is a plain shift register.
  logic [DEPTH-1:0] stack;
  logic update;
  logic gated_clk;

  assign update = rst || push || flip || pop;

  clock_gate u_gate (
    .clk(clk),
    .enable(update),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      enable <= 1'b1;
      stack <= '0;
    end else if (push) begin
      enable <= enable && condition;
      stack <= {stack[DEPTH-2:0], enable};
    end else if (flip) begin
      enable <= stack[0] && !enable;
    end else if (pop) begin
      enable <= stack[0];
      stack <= {1'b0, stack[DEPTH-1:1]};
    end
  end

endmodule
