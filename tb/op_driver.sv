`timescale 1ns/1ps
// Op link driver: offers queued operations as fast as op_ready allows
module op_driver (
  input  logic        clk,
  output logic        op_valid,
  input  logic        op_ready,
  output logic [63:0] op_data,
  output logic [31:0] op_scalar
);

  bit enable = 1'b0;
  bit checks_on = 1'b0;
  int errors = 0;
  longint cycle = 0;

  logic [95:0] pending [$];
  longint accepted = 0;
  longint last_accept_cycle = -1;
  longint ready_rise_cycle = -1;

  // handshakes of the last two cycles, for the op_ready check
  logic [1:0] recent_accepts = '0;
  logic ready_before = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL op: %s (cycle %0d)", text, cycle);
  endtask

  task automatic push(input logic [63:0] data, input logic [31:0] scalar);
    pending.push_back({data, scalar});
  endtask

  function automatic bit idle();
    return pending.size() == 0;
  endfunction

  initial begin
    op_valid = 1'b0;
    op_data = '0;
    op_scalar = '0;
  end

  always @(posedge clk) begin
    bit handshake;
    cycle++;
    handshake = op_valid && op_ready === 1'b1;

    // op_ready is a registered "queue not full", so it can only fall after the queue took an operation.
    if (checks_on) begin
      if ($isunknown(op_ready))
        fail("op_ready unknown");
      else if (ready_before && !op_ready && recent_accepts == 2'b00)
        fail("op_ready fell with no operation taken in the two cycles before");
    end
    if (op_ready === 1'b1 && !ready_before)
      ready_rise_cycle = cycle;
    ready_before = op_ready === 1'b1;
    recent_accepts = {recent_accepts[0], handshake};

    if (handshake) begin
      void'(pending.pop_front());
      accepted++;
      last_accept_cycle = cycle;
    end

    if (enable && pending.size() != 0) begin
      op_valid <= 1'b1;
      op_data <= pending[0][95:32];
      op_scalar <= pending[0][31:0];
    end else begin
      op_valid <= 1'b0;
    end
  end

endmodule
