// Unit testbench of the AHB slave, the command crossing, the core's command execution and the resets
module tb_ctrl;

  localparam int CLK_PERIOD = 1111;
  localparam logic [7:0] A_BASE = 8'h00;
  localparam logic [7:0] A_STRIDE = 8'h04;
  localparam logic [7:0] A_SHAPE = 8'h08;
  localparam logic [7:0] A_CTRL = 8'h0C;
  localparam logic [7:0] A_DOORBELL = 8'h10;
  localparam logic [7:0] A_STATUS = 8'h14;
  localparam logic [31:0] STICKY_MASK = 32'h0000_1F00;

  int phase_ps = 0;
  int hclk_half_ps = 1111;
  int errors = 0;
  int next_tag = 'h101;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    forever begin
      #555 clk = 1'b1;
      #556 clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("phase=%d", phase_ps));
    void'($value$plusargs("hclk_half=%d", hclk_half_ps));
    #(phase_ps);
    forever begin
      #(hclk_half_ps) hclk = ~hclk;
    end
  end

  // stimulus
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic axi_aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = 8'd0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic [1:0] bank_grant = 2'b00;
  logic op_idle = 1'b1;
  logic wait_bank = 1'b0;
  logic wait_release = 1'b0;
  logic err_axi = 1'b0;
  logic stack_overflow = 1'b0;
  logic stack_underflow = 1'b0;
  logic res_valid = 1'b0;
  logic res_none = 1'b0;
  logic io_stall = 1'b0;
  int retire_cycles = 20;
  int axi_work_load = 0;
  logic axi_work_start = 1'b0;

  // design
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic drain_req;
  logic cold;
  logic drain_done;
  logic io_rst;
  logic core_rst;
  logic part_rst;
  logic core_rst_flag;
  logic core_rst_echo;
  logic fabric_rst_clk;
  logic core_rst_hclk;
  logic fabric_rst_flag;
  logic fabric_rst_echo;
  logic [31:0] desc_base;
  logic [31:0] desc_stride;
  logic [10:0] desc_row_beats;
  logic [10:0] desc_row_count;
  logic [6:0] desc_first_row;
  logic desc_bank;
  logic desc_dir;
  logic desc_ret;
  logic desc_ordered;
  logic launch_ready;
  logic launch;
  logic [1:0] launch_kind;
  logic [4:0] launch_clear;
  logic answer_valid;
  logic answer_error;
  logic [13:0] answer_status;
  logic cmd_valid;
  logic [1:0] cmd_kind;
  logic [4:0] cmd_clear;
  logic [31:0] cmd_base;
  logic [31:0] cmd_stride;
  logic [10:0] cmd_row_beats;
  logic [10:0] cmd_row_count;
  logic [6:0] cmd_first_row;
  logic cmd_bank;
  logic cmd_dir;
  logic cmd_ret;
  logic cmd_ordered;
  logic reply_error;
  logic [13:0] reply_status;
  logic desc_push;
  logic desc_bad;
  logic [1:0] desc_free;
  logic io_busy;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  reset_ctrl u_reset (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .axi_aresetn(axi_aresetn),
    .drain_req(drain_req),
    .cold(cold),
    .drain_done(drain_done),
    .io_rst(io_rst),
    .core_rst(core_rst),
    .part_rst(part_rst),
    .core_rst_flag(core_rst_flag),
    .core_rst_echo(core_rst_echo),
    .fabric_rst_clk(fabric_rst_clk),
    .core_rst_hclk(core_rst_hclk),
    .fabric_rst_flag(fabric_rst_flag),
    .fabric_rst_echo(fabric_rst_echo)
  );

  ahb_slave u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .desc_base(desc_base),
    .desc_stride(desc_stride),
    .desc_row_beats(desc_row_beats),
    .desc_row_count(desc_row_count),
    .desc_first_row(desc_first_row),
    .desc_bank(desc_bank),
    .desc_dir(desc_dir),
    .desc_ret(desc_ret),
    .desc_ordered(desc_ordered),
    .core_in_reset(core_rst_hclk),
    .launch_ready(launch_ready),
    .launch(launch),
    .launch_kind(launch_kind),
    .launch_clear(launch_clear),
    .answer_valid(answer_valid),
    .answer_error(answer_error),
    .answer_status(answer_status)
  );

  cmd_crossing u_cross (
    .hclk(hclk),
    .clk(clk),
    .scan_en(scan_en),
    .hresetn(hresetn),
    .fabric_rst_flag(fabric_rst_flag),
    .fabric_rst_echo(fabric_rst_echo),
    .core_rst_hclk(core_rst_hclk),
    .launch(launch),
    .launch_kind(launch_kind),
    .launch_clear(launch_clear),
    .desc_base(desc_base),
    .desc_stride(desc_stride),
    .desc_row_beats(desc_row_beats),
    .desc_row_count(desc_row_count),
    .desc_first_row(desc_first_row),
    .desc_bank(desc_bank),
    .desc_dir(desc_dir),
    .desc_ret(desc_ret),
    .desc_ordered(desc_ordered),
    .launch_ready(launch_ready),
    .answer_valid(answer_valid),
    .answer_error(answer_error),
    .answer_status(answer_status),
    .core_rst_flag(core_rst_flag),
    .core_rst_echo(core_rst_echo),
    .fabric_rst_clk(fabric_rst_clk),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_clear(cmd_clear),
    .cmd_base(cmd_base),
    .cmd_stride(cmd_stride),
    .cmd_row_beats(cmd_row_beats),
    .cmd_row_count(cmd_row_count),
    .cmd_first_row(cmd_first_row),
    .cmd_bank(cmd_bank),
    .cmd_dir(cmd_dir),
    .cmd_ret(cmd_ret),
    .cmd_ordered(cmd_ordered),
    .reply_error(reply_error),
    .reply_status(reply_status)
  );

  ctrl_core u_ctrl (
    .clk(clk),
    .rst(core_rst),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_clear(cmd_clear),
    .reply_error(reply_error),
    .reply_status(reply_status),
    .desc_push(desc_push),
    .desc_bad(desc_bad),
    .desc_free(desc_free),
    .io_busy(io_busy),
    .wait_release(wait_release),
    .err_axi(err_axi),
    .bank_grant(bank_grant),
    .op_idle(op_idle),
    .wait_bank(wait_bank),
    .stack_overflow(stack_overflow),
    .stack_underflow(stack_underflow),
    .res_valid(res_valid),
    .res_none(res_none)
  );

  io_standin u_io (
    .clk(clk),
    .rst(io_rst),
    .cold(cold),
    .drain_req(drain_req),
    .drain_done(drain_done),
    .desc_push(desc_push),
    .desc_base(cmd_base),
    .desc_stride(cmd_stride),
    .desc_row_beats(cmd_row_beats),
    .desc_row_count(cmd_row_count),
    .desc_first_row(cmd_first_row),
    .desc_bad(desc_bad),
    .desc_free(desc_free),
    .io_busy(io_busy),
    .stall(io_stall),
    .retire_cycles(retire_cycles),
    .axi_work_load(axi_work_load),
    .axi_work_start(axi_work_start)
  );

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  // descriptors made from a tag, so that a mixed one is recognized
  function automatic logic [31:0] tag_base(input int tag);
    return {tag[15:0], tag[11:0], 4'h0};
  endfunction

  function automatic logic [31:0] tag_stride(input int tag);
    return {~tag[15:0], tag[15:4], 4'h0};
  endfunction

  function automatic logic [31:0] tag_shape(input int tag);
    return {5'd0, 11'(1 + tag % 4), 5'd0, 11'(1 + (tag / 4) % 16)};
  endfunction

  function automatic logic [31:0] tag_ctrl(input int tag);
    return {20'd0, tag[3:0], 1'b0, 7'((tag / 16) % 64)};
  endfunction

  // pushed descriptors
  int push_count [int];

  function automatic int pushes(input int tag);
    return push_count.exists(tag) ? push_count[tag] : 0;
  endfunction

  always @(posedge clk) begin
    if (desc_push && cmd_base[31:24] != 8'd0) begin
      int tag;
      tag = int'(cmd_base[31:16]);
      if (cmd_base != tag_base(tag) || cmd_stride != tag_stride(tag) || {5'd0, cmd_row_count, 5'd0, cmd_row_beats} != tag_shape(tag) || {20'd0, cmd_ordered, cmd_ret, cmd_dir, cmd_bank, 1'b0, cmd_first_row} != tag_ctrl(tag))
        fail($sformatf("descriptor pushed with mixed fields: %08x %08x %03x %03x %02x", cmd_base, cmd_stride, cmd_row_beats, cmd_row_count, cmd_first_row));
      push_count[tag] = pushes(tag) + 1;
      if (push_count[tag] > 1)
        fail($sformatf("descriptor %0x pushed twice", tag));
    end
  end

  // The holding registers may change only at a launch, so a capture in clk
  // never sees them move.
  logic [103:0] hold_now;
  logic [103:0] hold_before = 104'd0;
  logic start_before = 1'b0;

  assign hold_now = {u_cross.hold_kind, u_cross.hold_clear, u_cross.hold_base, u_cross.hold_stride, u_cross.hold_row_beats, u_cross.hold_row_count, u_cross.hold_first_row, u_cross.hold_bank, u_cross.hold_dir, u_cross.hold_ret, u_cross.hold_ordered};

  always @(posedge hclk) begin
    if (hold_now != hold_before && !start_before)
      fail("holding registers changed without a launch");
    hold_before <= hold_now;
    start_before <= u_cross.start;
  end

  // no control output is unknown once the power-up reset is over
  bit powered = 1'b0;

  always @(posedge hclk) begin
    if (powered && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, launch_ready, launch, answer_valid, core_rst_hclk, fabric_rst_flag, fabric_rst_echo}))
      fail("unknown control output in hclk");
  end

  always @(posedge clk) begin
    if (powered && $isunknown({core_rst, part_rst, io_rst, drain_req, cold, core_rst_flag, core_rst_echo, fabric_rst_clk, cmd_valid, desc_push}))
      fail("unknown control output in clk");
  end

  // length of the last core reset, in clk cycles
  int core_rst_run = 0;
  int core_rst_last = 0;

  always @(posedge clk) begin
    if (core_rst) begin
      core_rst_run <= core_rst_run + 1;
    end else if (core_rst_run != 0) begin
      core_rst_last <= core_rst_run;
      core_rst_run <= 0;
    end
  end

  // AHB-Lite master
  typedef struct packed {
    logic [1:0] trans;
    logic write;
    logic [7:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
  } transfer_t;

  transfer_t pending [$];
  int pending_id [$];
  int next_id = 0;
  bit done [int];
  bit failed [int];
  bit aborted [int];
  logic [31:0] rdata [int];
  int waits [int];
  longint accepted_at [int];
  longint released_at = 0;
  bit fabric_reset_request = 1'b1;

  bit address_valid = 1'b0;
  int address_id = 0;
  transfer_t address_phase;
  bit data_valid = 1'b0;
  int data_id = 0;
  transfer_t data_phase;
  bit error_first = 1'b0;
  bit idle_now = 1'b0;

  always @(posedge hclk) begin
    // the slave's response in the cycle that ends here
    if (hresetn) begin
      if (error_first && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response without its second cycle");
      if (!error_first && ahb_hresp && ahb_hreadyout)
        fail("ERROR response without its first cycle");
      if (!data_valid && !ahb_hreadyout)
        fail("wait state with no transfer in its data phase");
      error_first = ahb_hresp && !ahb_hreadyout;
      if (data_valid && !ahb_hreadyout)
        waits[data_id] = waits[data_id] + 1;
      if (ahb_hreadyout) begin
        if (data_valid) begin
          failed[data_id] = ahb_hresp;
          rdata[data_id] = ahb_hrdata;
          done[data_id] = 1'b1;
        end
        data_valid = address_valid;
        data_id = address_id;
        data_phase = address_phase;
        if (address_valid)
          accepted_at[address_id] = $time;
        address_valid = 1'b0;
      end
    end else begin
      error_first = 1'b0;
    end

    // the next cycle
    if (fabric_reset_request) begin
      hresetn <= 1'b0;
      if (data_valid) begin
        aborted[data_id] = 1'b1;
        done[data_id] = 1'b1;
      end
      if (address_valid) begin
        aborted[address_id] = 1'b1;
        done[address_id] = 1'b1;
      end
      data_valid = 1'b0;
      address_valid = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else begin
      if (!hresetn)
        released_at = $time;
      hresetn <= 1'b1;
      // IDLE and BUSY entries are put on the bus for one cycle, with no
      // response, and their data follows as if they were transfers
      if (data_valid)
        ahb_hwdata <= data_phase.wdata;
      else if (idle_now)
        ahb_hwdata <= address_phase.wdata;
      idle_now = 1'b0;
      if (!address_valid && pending.size() != 0) begin
        address_phase = pending.pop_front();
        address_id = pending_id.pop_front();
        waits[address_id] = 0;
        if (address_phase.trans[1]) begin
          address_valid = 1'b1;
        end else begin
          idle_now = 1'b1;
          failed[address_id] = 1'b0;
          done[address_id] = 1'b1;
        end
      end
      ahb_hsel <= address_valid | idle_now;
      ahb_htrans <= (address_valid | idle_now) ? address_phase.trans : 2'b00;
      ahb_haddr <= address_phase.addr;
      ahb_hwrite <= address_phase.write;
      ahb_hsize <= address_phase.size;
    end
  end

  task automatic issue_as(input logic [1:0] trans, input bit write, input logic [7:0] addr, input logic [31:0] wdata, input logic [2:0] size, output int id);
    transfer_t transfer;
    transfer.trans = trans;
    transfer.write = write;
    transfer.addr = addr;
    transfer.size = size;
    transfer.wdata = wdata;
    id = next_id;
    next_id++;
    pending.push_back(transfer);
    pending_id.push_back(id);
  endtask

  task automatic issue(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input logic [2:0] size, output int id);
    issue_as(2'b10, write, addr, wdata, size, id);
  endtask

  task automatic finish(input int id);
    while (!done.exists(id))
      @(posedge hclk);
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] data, input bit error, input string what);
    int id;
    issue(1'b1, addr, data, 3'd2, id);
    finish(id);
    check(!aborted.exists(id) && failed[id] == error, $sformatf("%s: write %02x answered %s", what, addr, failed[id] ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] data, input string what);
    int id;
    issue(1'b0, addr, 32'd0, 3'd2, id);
    finish(id);
    check(!aborted.exists(id) && !failed[id], $sformatf("%s: read %02x answered ERROR", what, addr));
    check(rdata[id] == data, $sformatf("%s: read %02x gave %08x, expected %08x", what, addr, rdata[id], data));
  endtask

  task automatic read_status(output logic [31:0] word);
    int id;
    issue(1'b0, A_STATUS, 32'd0, 3'd2, id);
    finish(id);
    check(!aborted.exists(id) && !failed[id], "STATUS read answered ERROR");
    word = rdata[id];
  endtask

  task automatic program_desc(input int tag);
    int id [4];
    issue(1'b1, A_BASE, tag_base(tag), 3'd2, id[0]);
    issue(1'b1, A_STRIDE, tag_stride(tag), 3'd2, id[1]);
    issue(1'b1, A_SHAPE, tag_shape(tag), 3'd2, id[2]);
    issue(1'b1, A_CTRL, tag_ctrl(tag), 3'd2, id[3]);
    for (int i = 0; i < 4; i++) begin
      finish(id[i]);
      check(!aborted.exists(id[i]) && !failed[id[i]] && waits[id[i]] == 0, "descriptor register write not completed at once");
    end
  endtask

  task automatic ring(output int id);
    issue(1'b1, A_DOORBELL, 32'hFFFF_FFFF, 3'd2, id);
  endtask

  // a doorbell that must be taken exactly once
  int fewest_waits = 1000;
  int most_waits = 0;

  task automatic doorbell_ok(input int tag, input string what);
    int id;
    program_desc(tag);
    ring(id);
    finish(id);
    check(!aborted.exists(id) && !failed[id], $sformatf("%s: doorbell answered ERROR", what));
    check(pushes(tag) == 1, $sformatf("%s: doorbell pushed %0d times", what, pushes(tag)));
    if (waits[id] < fewest_waits)
      fewest_waits = waits[id];
    if (waits[id] > most_waits)
      most_waits = waits[id];
  endtask

  // polls with back-to-back reads, so that one is waiting in every cycle
  task automatic wait_core_ready();
    logic [31:0] word;
    int id [3];
    int tries;
    tries = 0;
    word = 32'd1;
    while (word[0] && tries < 2000) begin
      for (int i = 0; i < 3; i++)
        issue(1'b0, A_STATUS, 32'd0, 3'd2, id[i]);
      for (int i = 0; i < 3; i++) begin
        finish(id[i]);
        check(!failed[id[i]], "STATUS read answered ERROR");
        if (word[0])
          word = rdata[id[i]];
      end
      tries++;
    end
    check(!word[0], "core never leaves reset");
    check(word == live_status(2'd2, 1'b0, 5'd0), $sformatf("first status %08x after a core reset is not the cleared core's", word));
  endtask

  function automatic logic [31:0] live_status(input logic [1:0] free, input logic busy, input logic [4:0] sticky);
    return {18'd0, op_idle, sticky, wait_bank, wait_release, bank_grant, busy, free, 1'b0};
  endfunction

  // inputs of the core side change after a clk edge
  task automatic core_event(input int which);
    @(negedge clk);
    case (which)
      0: err_axi = 1'b1;
      1: stack_overflow = 1'b1;
      2: stack_underflow = 1'b1;
      3: begin
        res_valid = 1'b1;
        res_none = 1'b1;
      end
      default: res_valid = 1'b1;
    endcase
    @(negedge clk);
    err_axi = 1'b0;
    stack_overflow = 1'b0;
    stack_underflow = 1'b0;
    res_valid = 1'b0;
    res_none = 1'b0;
  endtask

  task automatic start_axi_work(input int cycles);
    @(negedge clk);
    axi_work_load = cycles;
    axi_work_start = 1'b1;
    @(negedge clk);
    axi_work_start = 1'b0;
  endtask

  task automatic let_queue_empty();
    logic [31:0] word;
    word = 32'd0;
    while (word[2:1] != 2'd2)
      read_status(word);
  endtask

  // registers
  task automatic test_registers();
    int id;
    for (int a = 0; a < 16; a += 4)
      expect_read(8'(a), 32'd0, "reset value");
    expect_write(A_BASE, 32'hFFFF_FFFF, 1'b0, "all ones");
    expect_write(A_STRIDE, 32'hFFFF_FFFF, 1'b0, "all ones");
    expect_write(A_SHAPE, 32'hFFFF_FFFF, 1'b0, "all ones");
    expect_write(A_CTRL, 32'hFFFF_FFFF, 1'b0, "all ones");
    expect_read(A_BASE, 32'hFFFF_FFFF, "all ones");
    expect_read(A_STRIDE, 32'hFFFF_FFFF, "all ones");
    expect_read(A_SHAPE, 32'h07FF_07FF, "all ones");
    expect_read(A_CTRL, 32'h0000_0F7F, "all ones");
    expect_write(A_BASE, 32'h1234_5670, 1'b0, "pattern");
    expect_write(A_STRIDE, 32'hA5A5_A5A0, 1'b0, "pattern");
    expect_write(A_SHAPE, 32'h5A5A_5A5A, 1'b0, "pattern");
    expect_write(A_CTRL, 32'h0000_0A55, 1'b0, "pattern");
    expect_read(A_BASE, 32'h1234_5670, "pattern");
    expect_read(A_STRIDE, 32'hA5A5_A5A0, "pattern");
    expect_read(A_SHAPE, 32'h025A_025A, "pattern");
    expect_read(A_CTRL, 32'h0000_0A55, "pattern");

    // unlisted offsets and the write-only doorbell
    for (int a = 24; a < 256; a += 52) begin
      expect_write(8'(a), 32'hFFFF_FFFF, 1'b0, "unlisted");
      expect_read(8'(a), 32'd0, "unlisted");
    end
    expect_read(8'hFC, 32'd0, "unlisted");
    expect_read(A_DOORBELL, 32'd0, "doorbell read");
    expect_read(A_BASE, 32'h1234_5670, "after unlisted");
    expect_read(A_CTRL, 32'h0000_0A55, "after unlisted");

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        issue(1'b1, A_BASE, 32'hDEAD_BEE0, 3'(size), id);
        finish(id);
        check(failed[id], $sformatf("write of size %0d not answered ERROR", size));
        issue(1'b0, A_STRIDE, 32'd0, 3'(size), id);
        finish(id);
        check(failed[id], $sformatf("read of size %0d not answered ERROR", size));
        issue(1'b1, A_DOORBELL, 32'd0, 3'(size), id);
        finish(id);
        check(failed[id], $sformatf("doorbell of size %0d not answered ERROR", size));
        issue(1'b0, A_STATUS, 32'd0, 3'(size), id);
        finish(id);
        check(failed[id], $sformatf("STATUS read of size %0d not answered ERROR", size));
        issue(1'b1, 8'h40, 32'd0, 3'(size), id);
        finish(id);
        check(failed[id], $sformatf("unlisted write of size %0d not answered ERROR", size));
      end
    end
    expect_read(A_BASE, 32'h1234_5670, "after size errors");
  endtask

  // status word bits
  task automatic test_status_bits();
    logic [31:0] word;
    int id;
    @(negedge clk);
    bank_grant = 2'b01;
    wait_release = 1'b1;
    wait_bank = 1'b0;
    op_idle = 1'b0;
    read_status(word);
    check(word == live_status(2'd2, 1'b0, 5'd0), $sformatf("status %08x with bank 0 released", word));
    @(negedge clk);
    bank_grant = 2'b10;
    wait_release = 1'b0;
    wait_bank = 1'b1;
    op_idle = 1'b1;
    read_status(word);
    check(word == live_status(2'd2, 1'b0, 5'd0), $sformatf("status %08x with bank 1 released", word));

    // The core takes the word after the read began: a change made in the
    // read's address phase is already in the answer.
    @(negedge clk);
    wait_bank = 1'b0;
    issue(1'b0, A_STATUS, 32'd0, 3'd2, id);
    while (!accepted_at.exists(id))
      @(posedge hclk);
    wait_bank = 1'b1;
    finish(id);
    check(rdata[id][7] == 1'b1, "STATUS read returned a word older than the read");
    check(waits[id] > 0, "STATUS read completed without crossing");
    @(negedge clk);
    wait_bank = 1'b0;
    bank_grant = 2'b00;
    read_status(word);
    check(word == live_status(2'd2, 1'b0, 5'd0), $sformatf("status %08x after clearing the inputs", word));
  endtask

  // doorbells and the queue
  task automatic test_doorbells();
    logic [31:0] word;
    int id;
    int full_tag;
    doorbell_ok(next_tag++, "first doorbell");
    let_queue_empty();

    io_stall = 1'b1;
    doorbell_ok(next_tag++, "queue of two");
    read_status(word);
    check(word == live_status(2'd1, 1'b1, 5'd0), $sformatf("status %08x with one descriptor queued", word));
    doorbell_ok(next_tag++, "queue of two");
    read_status(word);
    check(word == live_status(2'd0, 1'b1, 5'd0), $sformatf("status %08x with the queue full", word));
    full_tag = next_tag++;
    program_desc(full_tag);
    ring(id);
    finish(id);
    check(failed[id], "doorbell into a full queue not answered ERROR");
    check(pushes(full_tag) == 0, "doorbell into a full queue was pushed");
    check(waits[id] > 2, "refused doorbell completed without crossing");
    read_status(word);
    check(word == live_status(2'd0, 1'b1, 5'd0), $sformatf("status %08x after the full queue refused", word));
    io_stall = 1'b0;
    let_queue_empty();
  endtask

  task automatic test_bad_descriptors();
    logic [31:0] word;
    logic [31:0] shape;
    logic [31:0] base;
    logic [31:0] stride;
    logic [31:0] ctrl;
    int id;
    for (int rule = 0; rule < 8; rule++) begin
      base = 32'h0001_0000;
      stride = 32'h0000_0100;
      shape = {5'd0, 11'd8, 5'd0, 11'd16};
      ctrl = 32'd0;
      case (rule)
        0: base = 32'h0001_0008;
        1: stride = 32'h0000_0101;
        2: shape = {5'd0, 11'd8, 5'd0, 11'd0};
        3: shape = {5'd0, 11'd0, 5'd0, 11'd16};
        4: shape = {5'd0, 11'd1, 5'd0, 11'd1025};
        5: ctrl = 32'd120;
        6: shape = {5'd0, 11'd33, 5'd0, 11'd32};
        default: begin
          shape = {5'd0, 11'd1, 5'd0, 11'd1024};
          ctrl = 32'd0;
        end
      endcase
      expect_write(A_BASE, base, 1'b0, "bad descriptor");
      expect_write(A_STRIDE, stride, 1'b0, "bad descriptor");
      expect_write(A_SHAPE, shape, 1'b0, "bad descriptor");
      expect_write(A_CTRL, ctrl, 1'b0, "bad descriptor");
      ring(id);
      finish(id);
      if (rule == 7) begin
        check(!failed[id], "descriptor of exactly 1024 beats refused");
        read_status(word);
        check(word[9] == 1'b0, "err_desc set by a good descriptor");
        let_queue_empty();
      end else begin
        check(failed[id], $sformatf("bad descriptor rule %0d not answered ERROR", rule));
        read_status(word);
        check(word[9] == 1'b1, $sformatf("bad descriptor rule %0d did not set err_desc", rule));
        expect_write(A_STATUS, 32'hFFFF_FFFF & ~32'h0000_0200, 1'b0, "clear others");
        read_status(word);
        check(word[9] == 1'b1, "err_desc cleared by a mask without its bit");
        expect_write(A_STATUS, 32'h0000_0200, 1'b0, "clear err_desc");
        read_status(word);
        check(word == live_status(2'd2, 1'b0, 5'd0), $sformatf("status %08x after clearing err_desc", word));
      end
    end

    // a full queue and a bad descriptor together: refused, err_desc set
    io_stall = 1'b1;
    doorbell_ok(next_tag++, "fill");
    doorbell_ok(next_tag++, "fill");
    expect_write(A_BASE, 32'h0000_0004, 1'b0, "bad and full");
    ring(id);
    finish(id);
    check(failed[id], "bad descriptor into a full queue not refused");
    read_status(word);
    check(word == live_status(2'd0, 1'b1, 5'b00010), $sformatf("status %08x after a bad descriptor into a full queue", word));
    io_stall = 1'b0;
    expect_write(A_STATUS, STICKY_MASK, 1'b0, "clear all");
    let_queue_empty();
  endtask

  task automatic test_sticky();
    logic [31:0] word;
    logic [4:0] expected;
    int id;
    expected = 5'd0;
    for (int which = 0; which < 5; which++) begin
      core_event(which);
      if (which == 0)
        expected[0] = 1'b1;
      else if (which == 1)
        expected[2] = 1'b1;
      else if (which == 2)
        expected[3] = 1'b1;
      else if (which == 3)
        expected[4] = 1'b1;
      read_status(word);
      check(word == live_status(2'd2, 1'b0, expected), $sformatf("status %08x after event %0d", word, which));
    end

    // the STATUS write crosses, and clears exactly the bits written as one
    issue(1'b1, A_STATUS, 32'h0000_0400, 3'd2, id);
    finish(id);
    check(!failed[id] && waits[id] > 0, "STATUS write not answered OKAY after crossing");
    expected[2] = 1'b0;
    read_status(word);
    check(word == live_status(2'd2, 1'b0, expected), $sformatf("status %08x after clearing err_overflow", word));
    expect_write(A_STATUS, 32'hFFFF_E0FF, 1'b0, "clear nothing sticky");
    read_status(word);
    check(word == live_status(2'd2, 1'b0, expected), $sformatf("status %08x after a write of non-sticky bits", word));
    expect_write(A_STATUS, STICKY_MASK, 1'b0, "clear all");
    read_status(word);
    check(word == live_status(2'd2, 1'b0, 5'd0), $sformatf("status %08x after clearing all", word));

    // an event in the very cycle of its clear is kept
    fork
      begin
        @(negedge clk);
        while (!(cmd_valid && cmd_kind == 2'd2))
          @(negedge clk);
        err_axi = 1'b1;
        @(negedge clk);
        err_axi = 1'b0;
      end
    join_none
    expect_write(A_STATUS, STICKY_MASK, 1'b0, "clear with an event");
    read_status(word);
    check(word == live_status(2'd2, 1'b0, 5'd1), $sformatf("status %08x after an event in the cycle of its clear", word));
    expect_write(A_STATUS, STICKY_MASK, 1'b0, "clear all");
  endtask

  // pipelined transfers with no idle cycle between them
  task automatic test_back_to_back();
    int id [10];
    int tag;
    tag = next_tag++;
    io_stall = 1'b1;
    issue(1'b1, A_BASE, tag_base(tag), 3'd2, id[0]);
    issue(1'b0, A_BASE, 32'd0, 3'd2, id[1]);
    issue(1'b1, A_STRIDE, tag_stride(tag), 3'd2, id[2]);
    issue(1'b1, A_SHAPE, tag_shape(tag), 3'd2, id[3]);
    issue(1'b1, A_CTRL, tag_ctrl(tag), 3'd2, id[4]);
    issue(1'b1, A_DOORBELL, 32'd0, 3'd2, id[5]);
    issue(1'b0, A_STATUS, 32'd0, 3'd2, id[6]);
    issue(1'b1, A_CTRL, 32'd0, 3'd2, id[7]);
    issue(1'b0, A_CTRL, 32'd0, 3'd2, id[8]);
    issue(1'b1, A_DOORBELL, 32'd0, 3'd1, id[9]);
    for (int i = 0; i < 10; i++)
      finish(id[i]);
    for (int i = 0; i < 9; i++)
      check(!failed[id[i]], $sformatf("back-to-back transfer %0d answered ERROR", i));
    check(failed[id[9]], "back-to-back doorbell of the wrong size not answered ERROR");
    check(rdata[id[1]] == tag_base(tag), "read right after a write of the same register");
    check(rdata[id[8]] == 32'd0, "read right after a write of DESC_CTRL");
    check(pushes(tag) == 1, "back-to-back doorbell not pushed exactly once");
    check(rdata[id[6]] == live_status(2'd1, 1'b1, 5'd0), "STATUS right after a doorbell does not show it queued");
    io_stall = 1'b0;
    for (int i = 0; i < 5; i++)
      check(waits[id[i]] == 0, "register access with a wait state");
    for (int i = 1; i < 10; i++)
      check(accepted_at[id[i]] > accepted_at[id[i - 1]], "transfers out of order");
    check(accepted_at[id[1]] - accepted_at[id[0]] == longint'(2 * hclk_half_ps), "idle cycle between back-to-back transfers");
    let_queue_empty();

    // SEQ is a transfer; BUSY and IDLE are not, even when selected
    issue_as(2'b11, 1'b1, A_STRIDE, 32'h0000_1230, 3'd2, id[0]);
    issue_as(2'b01, 1'b1, A_STRIDE, 32'hFFFF_FFF0, 3'd2, id[1]);
    issue_as(2'b00, 1'b1, A_DOORBELL, 32'd0, 3'd2, id[2]);
    issue_as(2'b11, 1'b0, A_STRIDE, 32'd0, 3'd2, id[3]);
    finish(id[3]);
    check(!failed[id[0]] && !failed[id[3]] && rdata[id[3]] == 32'h0000_1230, "SEQ write and read of DESC_STRIDE");
    check(pushes(tag) == 1, "IDLE doorbell was taken");
  endtask

  // core reset: status, doorbells, the drain stretch and axi_aresetn
  task automatic test_core_reset();
    logic [31:0] word;
    longint reset_at;
    longint seen_in_reset;
    int id;
    int tag;
    tag = next_tag++;
    program_desc(tag);
    core_event(0);
    start_axi_work(300);
    reset_at = $time;
    rst_n = 1'b0;
    fork
      begin
        #(10 * CLK_PERIOD);
        rst_n = 1'b1;
      end
    join_none
    #(12 * CLK_PERIOD);
    read_status(word);
    check(word == 32'd1, $sformatf("STATUS read in core reset gave %08x", word));
    ring(id);
    finish(id);
    check(failed[id], "doorbell in core reset not answered ERROR");
    check(waits[id] == 2, "doorbell in core reset crossed");
    check(pushes(tag) == 0, "doorbell in core reset was pushed");
    issue(1'b1, A_STATUS, STICKY_MASK, 3'd2, id);
    finish(id);
    check(!failed[id], "STATUS write in core reset answered ERROR");
    check(waits[id] == 1, "STATUS write in core reset crossed");

    // core_reset stays up through the drain
    seen_in_reset = 0;
    word = 32'd1;
    while (word[0]) begin
      issue(1'b0, A_STATUS, 32'd0, 3'd2, id);
      finish(id);
      word = rdata[id];
      if (word[0])
        seen_in_reset = accepted_at[id];
    end
    check(seen_in_reset - reset_at > longint'(290 * CLK_PERIOD), $sformatf("core_reset fell %0d ps into a drain of 300 cycles", seen_in_reset - reset_at));
    check(core_rst_last >= 300 && core_rst_last < 310, $sformatf("core reset held %0d cycles for a drain of 300", core_rst_last));
    check(word == live_status(2'd2, 1'b0, 5'd0), $sformatf("status %08x after the core reset", word));
    doorbell_ok(tag, "after the core reset");
    let_queue_empty();

    // axi_aresetn clears at once, with no drain
    start_axi_work(300);
    core_event(1);
    @(negedge clk);
    axi_aresetn = 1'b0;
    repeat (3)
      @(negedge clk);
    axi_aresetn = 1'b1;
    wait_core_ready();
    check(core_rst_last < 8, $sformatf("core reset held %0d cycles by axi_aresetn", core_rst_last));
    read_status(word);
    check(word == live_status(2'd2, 1'b0, 5'd0), $sformatf("status %08x after axi_aresetn", word));
    doorbell_ok(next_tag++, "after axi_aresetn");
    let_queue_empty();
  endtask

  // A core reset, or a short axi_aresetn, at many points around a doorbell.
  // The bank bits differ before and after the reset, so that an answer left
  // over from before it is recognized.
  int executed_then_error = 0;
  int not_executed = 0;
  int executed_ok = 0;

  task automatic test_core_reset_sweep();
    int id;
    int tag;
    for (int k = 0; k < 32; k++) begin
      tag = next_tag++;
      program_desc(tag);
      bank_grant = 2'b11;
      ring(id);
      @(posedge hclk);
      #(k * 577);
      bank_grant = 2'b00;
      if (k % 4 == 3) begin
        @(negedge clk);
        axi_aresetn = 1'b0;
        repeat (1 + k % 3)
          @(negedge clk);
        axi_aresetn = 1'b1;
      end else begin
        rst_n = 1'b0;
        #((9 + k % 4) * CLK_PERIOD + k * 61);
        rst_n = 1'b1;
      end
      finish(id);
      check(!aborted.exists(id), "doorbell aborted by a core reset");
      if (!failed[id]) begin
        check(pushes(tag) == 1, $sformatf("core reset sweep %0d: OKAY doorbell pushed %0d times", k, pushes(tag)));
        executed_ok++;
      end else begin
        check(pushes(tag) <= 1, $sformatf("core reset sweep %0d: doorbell pushed %0d times", k, pushes(tag)));
        if (pushes(tag) == 1)
          executed_then_error++;
        else
          not_executed++;
      end
      wait_core_ready();
      doorbell_ok(next_tag++, $sformatf("core reset sweep %0d, next doorbell", k));
    end
  endtask

  // a fabric reset at many points around a doorbell, then transfers from the
  // first cycle after the release
  int fabric_aborted = 0;

  task automatic test_fabric_reset_sweep();
    int id;
    int tag;
    int next;
    int first [7];
    logic [31:0] word;
    for (int k = 0; k < 30; k++) begin
      tag = next_tag++;
      program_desc(tag);
      ring(id);
      repeat (k % 15)
        @(posedge hclk);
      @(negedge hclk);
      fabric_reset_request = 1'b1;
      repeat (1 + k % 3)
        @(negedge hclk);
      next = next_tag++;
      issue(1'b1, A_BASE, tag_base(next), 3'd2, first[0]);
      issue(1'b1, A_STRIDE, tag_stride(next), 3'd2, first[1]);
      issue(1'b1, A_SHAPE, tag_shape(next), 3'd2, first[2]);
      issue(1'b1, A_CTRL, tag_ctrl(next), 3'd2, first[3]);
      issue(1'b1, A_DOORBELL, 32'd0, 3'd2, first[4]);
      issue(1'b0, A_BASE, 32'd0, 3'd2, first[5]);
      issue(1'b0, A_STATUS, 32'd0, 3'd2, first[6]);
      fabric_reset_request = 1'b0;
      for (int i = 0; i < 7; i++)
        finish(first[i]);
      for (int i = 0; i < 7; i++)
        check(!aborted.exists(first[i]) && !failed[first[i]], $sformatf("fabric reset sweep %0d: transfer %0d after release failed", k, i));
      check(accepted_at[first[0]] - released_at == longint'(2 * hclk_half_ps), "first transfer after hresetn rose not taken in the first cycle");
      for (int i = 0; i < 4; i++)
        check(waits[first[i]] == 0, "register write after hresetn rose had wait states");
      check(pushes(next) == 1, $sformatf("fabric reset sweep %0d: doorbell after release pushed %0d times", k, pushes(next)));
      check(rdata[first[5]] == tag_base(next), "DESC_BASE read back after release");
      if (aborted.exists(id)) begin
        fabric_aborted++;
        check(pushes(tag) <= 1, $sformatf("fabric reset sweep %0d: caught doorbell pushed %0d times", k, pushes(tag)));
      end else begin
        check(pushes(tag) == (failed[id] ? 0 : 1), $sformatf("fabric reset sweep %0d: completed doorbell pushed %0d times", k, pushes(tag)));
      end
      let_queue_empty();
    end

    // the first access after the release is a doorbell or a STATUS read
    @(negedge hclk);
    fabric_reset_request = 1'b1;
    repeat (2)
      @(negedge hclk);
    ring(id);
    fabric_reset_request = 1'b0;
    finish(id);
    check(accepted_at[id] - released_at == longint'(2 * hclk_half_ps), "doorbell after hresetn rose not taken in the first cycle");
    check(failed[id] && waits[id] > 1, "doorbell of the cleared registers not refused by the core");
    @(negedge hclk);
    fabric_reset_request = 1'b1;
    @(negedge hclk);
    issue(1'b0, A_STATUS, 32'd0, 3'd2, id);
    fabric_reset_request = 1'b0;
    finish(id);
    check(accepted_at[id] - released_at == longint'(2 * hclk_half_ps), "STATUS read after hresetn rose not taken in the first cycle");
    check(!failed[id] && rdata[id] == live_status(2'd2, 1'b0, 5'b00010), $sformatf("STATUS read after hresetn rose gave %08x", rdata[id]));
    expect_write(A_STATUS, STICKY_MASK, 1'b0, "clear all");
    read_status(word);
    check(word == live_status(2'd2, 1'b0, 5'd0), $sformatf("status %08x at the end of the fabric reset sweep", word));
  endtask

  // both resets near a doorbell
  task automatic test_both_resets();
    int id;
    int tag;
    for (int k = 0; k < 8; k++) begin
      tag = next_tag++;
      program_desc(tag);
      ring(id);
      repeat (k)
        @(posedge hclk);
      #(k * 397);
      rst_n = 1'b0;
      @(negedge hclk);
      fabric_reset_request = 1'b1;
      repeat (1 + k % 2)
        @(negedge hclk);
      fabric_reset_request = 1'b0;
      #((k % 3) * 2 * CLK_PERIOD + 8 * CLK_PERIOD);
      rst_n = 1'b1;
      finish(id);
      check(pushes(tag) <= 1, $sformatf("both resets %0d: doorbell pushed %0d times", k, pushes(tag)));
      if (!aborted.exists(id) && !failed[id])
        check(pushes(tag) == 1, "both resets: OKAY doorbell not pushed");
      wait_core_ready();
      doorbell_ok(next_tag++, $sformatf("both resets %0d, next doorbell", k));
      let_queue_empty();
    end
  endtask

  initial begin
    #(200_000_000);
    $fatal(1, "time-out: a transfer never completed");
  end

  initial begin
    // power-up with every reset asserted
    repeat (20)
      @(posedge clk);
    @(negedge clk);
    axi_aresetn = 1'b1;
    #(2 * CLK_PERIOD + 300);
    rst_n = 1'b1;
    @(negedge hclk);
    fabric_reset_request = 1'b0;
    powered = 1'b1;
    wait_core_ready();

    test_registers();
    $display("%0t ps: registers done, %0d failed checks", $time, errors);
    test_status_bits();
    $display("%0t ps: status_bits done, %0d failed checks", $time, errors);
    test_doorbells();
    $display("%0t ps: doorbells done, %0d failed checks", $time, errors);
    test_bad_descriptors();
    $display("%0t ps: bad_descriptors done, %0d failed checks", $time, errors);
    test_sticky();
    $display("%0t ps: sticky done, %0d failed checks", $time, errors);
    test_back_to_back();
    $display("%0t ps: back_to_back done, %0d failed checks", $time, errors);
    test_core_reset();
    $display("%0t ps: core_reset done, %0d failed checks", $time, errors);
    test_core_reset_sweep();
    $display("%0t ps: core_reset_sweep done, %0d failed checks", $time, errors);
    test_fabric_reset_sweep();
    $display("%0t ps: fabric_reset_sweep done, %0d failed checks", $time, errors);
    test_both_resets();
    $display("%0t ps: both_resets done, %0d failed checks", $time, errors);

    $display("core reset sweep: %0d OKAY, %0d ERROR not queued, %0d ERROR queued then reset", executed_ok, not_executed, executed_then_error);
    $display("fabric reset sweep: %0d doorbells caught by the reset", fabric_aborted);
    $display("doorbell wait states: %0d to %0d", fewest_waits, most_waits);
    $display("phase %0d ps, hclk half period %0d ps, %0d transfers", phase_ps, hclk_half_ps, next_id);
    if (errors != 0)
      $fatal(1, "%0d checks failed", errors);
    $display("PASS");
    $finish;
  end

endmodule
