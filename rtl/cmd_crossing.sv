// Command crossing from hclk to clk and its answer back, one toggle handshake.
// The hclk half loads the holding registers and toggles the request; the clk
// half captures the held command with a gate enabled from the synchronized
// toggle, gives it to the core for one cycle and toggles the acknowledge, with
// the answer held beside it for the hclk half to capture the same way.
// A toggle is cleared only once the other half is known to be held in reset,
// and a half leaves reset only after the cleared toggle has reached it, so no
// reset is ever read as a request or an answer.
module cmd_crossing (
  input  logic hclk,
  input  logic clk,
  input  logic scan_en,
  input  logic hresetn,
  input  logic fabric_rst_flag,
  input  logic fabric_rst_echo,
  input  logic core_rst_hclk,
  input  logic launch,
  input  logic [1:0] launch_kind,
  input  logic [4:0] launch_clear,
  input  logic [31:0] desc_base,
  input  logic [31:0] desc_stride,
  input  logic [10:0] desc_row_beats,
  input  logic [10:0] desc_row_count,
  input  logic [6:0] desc_first_row,
  input  logic desc_bank,
  input  logic desc_dir,
  input  logic desc_ret,
  input  logic desc_ordered,
  output logic launch_ready,
  output logic answer_valid,
  output logic answer_error,
  output logic [13:0] answer_status,
  input  logic core_rst_flag,
  input  logic core_rst_echo,
  input  logic fabric_rst_clk,
  output logic cmd_valid,
  output logic [1:0] cmd_kind,
  output logic [4:0] cmd_clear,
  output logic [31:0] cmd_base,
  output logic [31:0] cmd_stride,
  output logic [10:0] cmd_row_beats,
  output logic [10:0] cmd_row_count,
  output logic [6:0] cmd_first_row,
  output logic cmd_bank,
  output logic cmd_dir,
  output logic cmd_ret,
  output logic cmd_ordered,
  input  logic reply_error,
  input  logic [13:0] reply_status
);

  localparam logic [1:0] CMD_DOORBELL = 2'd0;

  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;

  // hclk half
  logic hclk_held;
  logic waiting;
  logic start;
  logic answer_arrived;

  // An acknowledge cleared by a core reset may still be on its way after the
  // core flag has gone, so a launch also waits for the two toggles to agree.
  assign hclk_held = ~hresetn | fabric_rst_flag | fabric_rst_echo | core_rst_hclk;
  assign launch_ready = ~hclk_held & ~waiting & (acknowledge_seen == request);
  assign start = launch & launch_ready;
  assign answer_arrived = waiting & (acknowledge_seen == request);

  sync_2ff u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // The request is cleared only while the clk half is known to be held: the
  // fabric flag has come back from clk, or the core reset flag is seen here.
  always_ff @(posedge hclk) begin
    if (fabric_rst_echo | core_rst_hclk)
      request <= 1'b0;
    else if (start)
      request <= ~request;
  end

  always_ff @(posedge hclk) begin
    if (hclk_held)
      waiting <= 1'b0;
    else if (start)
      waiting <= 1'b1;
    else if (answer_arrived)
      waiting <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (hclk_held)
      answer_valid <= 1'b0;
    else
      answer_valid <= answer_arrived;
  end

  // holding registers, no reset
  logic hold_command_clk;
  logic hold_desc_clk;
  logic [1:0] hold_kind;
  logic [4:0] hold_clear;
  logic [31:0] hold_base;
  logic [31:0] hold_stride;
  logic [10:0] hold_row_beats;
  logic [10:0] hold_row_count;
  logic [6:0] hold_first_row;
  logic hold_bank;
  logic hold_dir;
  logic hold_ret;
  logic hold_ordered;

  clock_gate u_gate_hold_command (
    .clk(hclk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(hold_command_clk)
  );

  clock_gate u_gate_hold_desc (
    .clk(hclk),
    .enable(start & (launch_kind == CMD_DOORBELL)),
    .test_enable(scan_en),
    .gated_clk(hold_desc_clk)
  );

  always_ff @(posedge hold_command_clk) begin
    hold_kind <= launch_kind;
    hold_clear <= launch_clear;
  end

  always_ff @(posedge hold_desc_clk) begin
    hold_base <= desc_base;
    hold_stride <= desc_stride;
    hold_row_beats <= desc_row_beats;
    hold_row_count <= desc_row_count;
    hold_first_row <= desc_first_row;
    hold_bank <= desc_bank;
    hold_dir <= desc_dir;
    hold_ret <= desc_ret;
    hold_ordered <= desc_ordered;
  end

  // answer capture
  logic answer_clk;
  logic reply_error_held;
  logic [13:1] reply_status_held;
  logic [13:1] answer_status_held;

  clock_gate u_gate_answer (
    .clk(hclk),
    .enable(answer_arrived),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_error <= reply_error_held;
    answer_status_held <= reply_status_held;
  end

  assign answer_status = {answer_status_held, 1'b0};

  // clk half
  logic clk_held;
  logic fabric_hold;
  logic busy;
  logic capture;

  sync_2ff u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // After a fabric reset the request may be cleared in the same hclk cycle
  // as the fabric flag falls, so the clk half stays held until it has seen
  // the cleared request itself.
  always_ff @(posedge clk) begin
    if (fabric_rst_clk)
      fabric_hold <= 1'b1;
    else if (!request_seen)
      fabric_hold <= 1'b0;
  end

  assign clk_held = core_rst_flag | core_rst_echo | fabric_rst_clk | fabric_hold;
  assign capture = (request_seen != acknowledge) & ~busy & ~clk_held;
  assign cmd_valid = busy & ~clk_held;

  always_ff @(posedge clk) begin
    if (clk_held)
      busy <= 1'b0;
    else
      busy <= capture;
  end

  // The acknowledge is cleared only while the hclk half is known to be held.
  always_ff @(posedge clk) begin
    if (core_rst_echo | fabric_rst_clk)
      acknowledge <= 1'b0;
    else if (cmd_valid)
      acknowledge <= ~acknowledge;
  end

  // command capture, enabled by the synchronized request
  logic command_clk;

  clock_gate u_gate_command (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_kind <= hold_kind;
    cmd_clear <= hold_clear;
    cmd_base <= hold_base;
    cmd_stride <= hold_stride;
    cmd_row_beats <= hold_row_beats;
    cmd_row_count <= hold_row_count;
    cmd_first_row <= hold_first_row;
    cmd_bank <= hold_bank;
    cmd_dir <= hold_dir;
    cmd_ret <= hold_ret;
    cmd_ordered <= hold_ordered;
  end

  // reply held for the hclk half; the core's word has bit 0 at zero
  logic reply_clk;

  clock_gate u_gate_reply (
    .clk(clk),
    .enable(cmd_valid),
    .test_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_error_held <= reply_error;
    reply_status_held <= reply_status[13:1];
  end

endmodule
