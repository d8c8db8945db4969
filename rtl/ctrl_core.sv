// Command execution in the core clock domain, the status word and its sticky bits.
// A command is valid for exactly one cycle, in which a doorbell is pushed into
// the descriptor queue or refused, and the reply is taken by cmd_crossing.
module ctrl_core (
  input  logic clk,
  input  logic rst,
  input  logic cmd_valid,
  input  logic [1:0] cmd_kind,
  input  logic [4:0] cmd_clear,
  output logic reply_error,
  output logic [13:0] reply_status,
  output logic desc_push,
  input  logic desc_bad,
  input  logic [1:0] desc_free,
  input  logic io_busy,
  input  logic wait_release,
  input  logic err_axi,
  input  logic [1:0] bank_grant,
  input  logic op_idle,
  input  logic wait_bank,
  input  logic stack_overflow,
  input  logic stack_underflow,
  input  logic res_valid,
  input  logic res_none
);

  localparam logic [1:0] CMD_DOORBELL = 2'd0;
  localparam logic [1:0] CMD_STATUS_CLEAR = 2'd2;

  // doorbell
  logic doorbell;
  logic refuse;

  assign doorbell = cmd_valid & (cmd_kind == CMD_DOORBELL);
  assign refuse = desc_bad | (desc_free == 2'd0);
  assign desc_push = doorbell & ~refuse;
  assign reply_error = doorbell & refuse;

  // sticky bits, in STATUS order from bit 8; an event in the cycle of a clear is kept
  logic [4:0] sticky;
  logic [4:0] event_now;
  logic [4:0] clear_now;

  assign event_now = {res_valid & res_none, stack_underflow, stack_overflow, doorbell & desc_bad, err_axi};
  assign clear_now = (cmd_valid && cmd_kind == CMD_STATUS_CLEAR) ? cmd_clear : 5'd0;

  always_ff @(posedge clk) begin
    if (rst)
      sticky <= 5'd0;
    else
      sticky <= event_now | (sticky & ~clear_now);
  end

  // status word; core_reset (bit 0) is 0 here, the slave answers it while the core is in reset
  assign reply_status = {op_idle, sticky, wait_bank, wait_release, bank_grant, io_busy, desc_free, 1'b0};

endmodule
