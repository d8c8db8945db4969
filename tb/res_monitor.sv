`timescale 1ns/1ps
// Result port monitor: compares each result with the expected list
module res_monitor (
  input  logic        clk,
  input  logic        res_valid,
  input  logic [31:0] res_data,
  input  logic [3:0]  res_lane,
  input  logic        res_none
);

  bit checks_on = 1'b0;
  int errors = 0;
  longint cycle = 0;

  logic [36:0] expected [$];
  longint received = 0;
  longint last_result_cycle = -1;
  logic [36:0] last_result = '0;
  logic [36:0] held = '0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL res: %s (cycle %0d)", text, cycle);
  endtask

  task automatic expect_result(input logic [36:0] value);
    expected.push_back(value);
  endtask

  // Start checking from the values now on the port, which need not be zero after a reset.
  task automatic arm();
    held = {res_none, res_lane, res_data};
    checks_on = 1'b1;
  endtask

  always @(posedge clk) begin
    logic [36:0] now;
    cycle++;
    now = {res_none, res_lane, res_data};
    if (checks_on) begin
      if ($isunknown(res_valid)) begin
        fail("res_valid unknown");
      end else if (res_valid) begin
        received++;
        last_result_cycle = cycle;
        last_result = now;
        if (expected.size() == 0) begin
          fail($sformatf("result %0d not expected: none %b lane %0d data %h", received, res_none, res_lane, res_data));
        end else begin
          logic [36:0] want;
          want = expected.pop_front();
          if (now !== want)
            fail($sformatf("result %0d: none %b lane %0d data %h, expected none %b lane %0d data %h",
                           received, res_none, res_lane, res_data, want[36], want[35:32], want[31:0]));
        end
        held = now;
      end else if (now !== held) begin
        fail($sformatf("res_* changed from %h to %h without res_valid", held, now));
        held = now;
      end
    end
  end

endmodule
