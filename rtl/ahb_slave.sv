// AHB-Lite control slave on hclk: the four descriptor registers, the doorbell
// and the status register. Register accesses complete with no wait state. A
// doorbell write, a STATUS read and a STATUS write go to the core as one
// command through cmd_crossing, and their data phase is held with hreadyout low
// until the answer is back; while the core is in reset they are answered here.
module ahb_slave (
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_en,
  input  logic ahb_hsel,
  input  logic [7:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic [31:0] desc_base,
  output logic [31:0] desc_stride,
  output logic [10:0] desc_row_beats,
  output logic [10:0] desc_row_count,
  output logic [6:0] desc_first_row,
  output logic desc_bank,
  output logic desc_dir,
  output logic desc_ret,
  output logic desc_ordered,
  input  logic core_in_reset,
  input  logic launch_ready,
  output logic launch,
  output logic [1:0] launch_kind,
  output logic [4:0] launch_clear,
  input  logic answer_valid,
  input  logic answer_error,
  input  logic [13:0] answer_status
);

  localparam logic [1:0] CMD_DOORBELL = 2'd0;
  localparam logic [1:0] CMD_STATUS_READ = 2'd1;
  localparam logic [1:0] CMD_STATUS_CLEAR = 2'd2;

  localparam logic [5:0] WORD_BASE = 6'h00;
  localparam logic [5:0] WORD_STRIDE = 6'h01;
  localparam logic [5:0] WORD_SHAPE = 6'h02;
  localparam logic [5:0] WORD_CTRL = 6'h03;
  localparam logic [5:0] WORD_DOORBELL = 6'h04;
  localparam logic [5:0] WORD_STATUS = 6'h05;

  typedef enum logic [2:0] {
    S_READY,
    S_LAUNCH,
    S_WAIT,
    S_ERROR,
    S_ERROR_END
  } phase_t;

  phase_t state;
  phase_t state_next;
  logic [1:0] kind;
  logic [3:0] write_select;

  // address phase
  logic open;
  logic take;
  logic size_ok;
  logic [5:0] word;
  logic command;
  logic register_write;
  logic register_read;

  assign open = (state == S_READY) | (state == S_ERROR_END);
  assign take = open & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok = ahb_hsize == 3'd2;
  assign word = ahb_haddr[7:2];
  assign command = ((word == WORD_DOORBELL) & ahb_hwrite) | (word == WORD_STATUS);
  assign register_write = take & size_ok & ahb_hwrite & (word < WORD_DOORBELL);
  assign register_read = take & size_ok & ~ahb_hwrite & ~command;

  // command answered here while the core is in reset
  logic local_answer;

  assign local_answer = ((state == S_LAUNCH) | ((state == S_WAIT) & ~answer_valid)) & core_in_reset;
  assign launch = (state == S_LAUNCH) & ~core_in_reset & launch_ready;
  assign launch_kind = kind;
  assign launch_clear = ahb_hwdata[12:8];

  // data phase sequence
  always_comb begin
    state_next = state;
    case (state)
      S_READY, S_ERROR_END: begin
        if (!take)
          state_next = S_READY;
        else if (!size_ok)
          state_next = S_ERROR;
        else if (command)
          state_next = S_LAUNCH;
        else
          state_next = S_READY;
      end
      S_LAUNCH: begin
        if (local_answer)
          state_next = (kind == CMD_DOORBELL) ? S_ERROR : S_READY;
        else if (launch)
          state_next = S_WAIT;
      end
      S_WAIT: begin
        if (answer_valid)
          state_next = answer_error ? S_ERROR : S_READY;
        else if (local_answer)
          state_next = (kind == CMD_DOORBELL) ? S_ERROR : S_READY;
      end
      S_ERROR: state_next = S_ERROR_END;
      default: state_next = S_READY;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= S_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == S_READY) | (state_next == S_ERROR_END);
      ahb_hresp <= (state_next == S_ERROR) | (state_next == S_ERROR_END);
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      kind <= CMD_DOORBELL;
      write_select <= 4'd0;
    end else begin
      if (take)
        kind <= (word == WORD_DOORBELL) ? CMD_DOORBELL : (ahb_hwrite ? CMD_STATUS_CLEAR : CMD_STATUS_READ);
      write_select <= register_write ? 4'(1 << word[1:0]) : 4'd0;
    end
  end

  // descriptor registers
  logic base_clk;
  logic stride_clk;
  logic shape_clk;
  logic ctrl_clk;

  clock_gate u_gate_base (
    .clk(hclk),
    .enable(write_select[0] | ~hresetn),
    .test_enable(scan_en),
    .gated_clk(base_clk)
  );

  clock_gate u_gate_stride (
    .clk(hclk),
    .enable(write_select[1] | ~hresetn),
    .test_enable(scan_en),
    .gated_clk(stride_clk)
  );

  clock_gate u_gate_shape (
    .clk(hclk),
    .enable(write_select[2] | ~hresetn),
    .test_enable(scan_en),
    .gated_clk(shape_clk)
  );

  clock_gate u_gate_ctrl (
    .clk(hclk),
    .enable(write_select[3] | ~hresetn),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!hresetn)
      desc_base <= 32'd0;
    else
      desc_base <= ahb_hwdata;
  end

  always_ff @(posedge stride_clk) begin
    if (!hresetn)
      desc_stride <= 32'd0;
    else
      desc_stride <= ahb_hwdata;
  end

  always_ff @(posedge shape_clk) begin
    if (!hresetn) begin
      desc_row_beats <= 11'd0;
      desc_row_count <= 11'd0;
    end else begin
      desc_row_beats <= ahb_hwdata[10:0];
      desc_row_count <= ahb_hwdata[26:16];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!hresetn) begin
      desc_first_row <= 7'd0;
      desc_bank <= 1'b0;
      desc_dir <= 1'b0;
      desc_ret <= 1'b0;
      desc_ordered <= 1'b0;
    end else begin
      desc_first_row <= ahb_hwdata[6:0];
      desc_bank <= ahb_hwdata[8];
      desc_dir <= ahb_hwdata[9];
      desc_ret <= ahb_hwdata[10];
      desc_ordered <= ahb_hwdata[11];
    end
  end

  // Read data is registered in the address phase, so a write still in its
  // data phase is forwarded from hwdata to keep a write-then-read exact.
  logic [31:0] base_now;
  logic [31:0] stride_now;
  logic [31:0] shape_now;
  logic [31:0] ctrl_now;
  logic [31:0] read_value;

  assign base_now = write_select[0] ? ahb_hwdata : desc_base;
  assign stride_now = write_select[1] ? ahb_hwdata : desc_stride;
  assign shape_now = write_select[2] ? {5'd0, ahb_hwdata[26:16], 5'd0, ahb_hwdata[10:0]} : {5'd0, desc_row_count, 5'd0, desc_row_beats};
  assign ctrl_now = write_select[3] ? {20'd0, ahb_hwdata[11:8], 1'b0, ahb_hwdata[6:0]} : {20'd0, desc_ordered, desc_ret, desc_dir, desc_bank, 1'b0, desc_first_row};

  always_comb begin
    case (word)
      WORD_BASE: read_value = base_now;
      WORD_STRIDE: read_value = stride_now;
      WORD_SHAPE: read_value = shape_now;
      WORD_CTRL: read_value = ctrl_now;
      default: read_value = 32'd0;
    endcase
  end

  // read data
  always_ff @(posedge hclk) begin
    if (!hresetn)
      ahb_hrdata <= 32'd0;
    else if (register_read)
      ahb_hrdata <= read_value;
    else if ((state == S_WAIT) && answer_valid && (kind == CMD_STATUS_READ))
      ahb_hrdata <= {18'd0, answer_status};
    else if (local_answer && (kind == CMD_STATUS_READ))
      ahb_hrdata <= 32'd1;
  end

endmodule
