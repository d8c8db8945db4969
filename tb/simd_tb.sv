`timescale 1ns/1ps
// Self-checking top-level testbench of simd_array
module simd_tb;

  import simd_pkg::*;

  localparam int STIM_WORDS = 65536;
  localparam int RES_WORDS = 16384;
  localparam int MEM_WORDS = 65536;
  localparam int MAX_MISSES = 20;

  // resets: held for more than 16 clk cycles at power-up, and a reset is taken to have acted
  // on the ports a few cycles after it is asserted (synchronizer and one register stage)
  localparam int POWER_UP_CYCLES = 24;
  localparam int ACT_CYCLES = 6;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int POLL_MARGIN = 24;
  localparam int FABRIC_RESET_CYCLES = 3;
  localparam int CORE_EXIT_CYCLES = 4;
  localparam int READY_LIMIT = 2000;

  // port-level latency of a reduction reaching an idle array
  localparam int LATENCY_BOUND = 17;

  // The bench drives its own signals this long after a clock edge, so it never races the design.
  localparam realtime SKEW = 0.05;

  // range searched for the number of operations the design holds with its queue full
  localparam int SHIFT_MIN = 4;
  localparam int SHIFT_MAX = 16;

  // stimulus kinds
  localparam logic [7:0] ITEM_END = 8'h00;
  localparam logic [7:0] ITEM_OP = 8'h01;
  localparam logic [7:0] ITEM_AHB_WRITE = 8'h02;
  localparam logic [7:0] ITEM_DOORBELL = 8'h03;
  localparam logic [7:0] ITEM_DOORBELL_ERR = 8'h04;
  localparam logic [7:0] ITEM_WAIT = 8'h05;
  localparam logic [7:0] ITEM_SYNC = 8'h06;
  localparam logic [7:0] ITEM_STATUS_EXPECT = 8'h07;
  localparam logic [7:0] ITEM_STATUS_CLEAR = 8'h08;

  // AHB register map
  localparam logic [7:0] REG_BASE = 8'h00;
  localparam logic [7:0] REG_STRIDE = 8'h04;
  localparam logic [7:0] REG_SHAPE = 8'h08;
  localparam logic [7:0] REG_CTRL = 8'h0C;
  localparam logic [7:0] REG_DOORBELL = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h14;

  // STATUS bits
  localparam int ST_CORE_RESET = 0;
  localparam int ST_IO_BUSY = 3;
  localparam int ST_ERR_AXI = 8;
  localparam int ST_ERR_DESC = 9;
  localparam int ST_OP_IDLE = 13;

  // AHB outcomes and W strobe rules, as in the master and the slave
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int STROBE_ONES = 0;
  localparam int STROBE_ANY = 1;
  localparam int STROBE_ZERO = 2;

  // ports
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [73:0]  scan_in = '0;
  logic [73:0]  scan_out;

  logic         op_valid;
  logic         op_ready;
  logic [63:0]  op_data;
  logic [31:0]  op_scalar;

  logic         res_valid;
  logic [31:0]  res_data;
  logic [3:0]   res_lane;
  logic         res_none;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  simd_array dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .axi_aresetn   (axi_aresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_data       (op_data),
    .op_scalar     (op_scalar),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_lane      (res_lane),
    .res_none      (res_none),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  op_driver u_op (
    .clk       (clk),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_data   (op_data),
    .op_scalar (op_scalar)
  );

  res_monitor u_res (
    .clk       (clk),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_lane  (res_lane),
    .res_none  (res_none)
  );

  axi_slave_mem u_mem (
    .clk     (clk),
    .aresetn (axi_aresetn),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // run settings
  real period_ns = 1.111;
  real hclk_period_ns = 2.222;
  int hphase_ps = 0;
  int seed = 1;
  longint max_cycles = 400000;
  string test_name = "workload";
  string case_dir;

  // case data
  logic [159:0] stim [0:STIM_WORDS-1];
  logic [39:0]  res_file [0:RES_WORDS-1];
  logic [127:0] mem_expect [0:MEM_WORDS-1];

  longint cycle = 0;
  int misses = 0;

  // reset windows, set by the reset tasks and checked every cycle
  bit ready_low_expected = 1'b0;
  longint ready_low_until = 0;
  bit addresses_frozen = 1'b0;
  bit arvalid_before = 1'b0;
  bit awvalid_before = 1'b0;

  // AHB side state
  logic [31:0] shadow [0:3];
  logic [127:0] doorbells [$];
  realtime error_clear_time = 0.0;
  logic [159:0] ahb_items [$];
  bit ahb_busy = 1'b0;
  bit poll_after_doorbell = 1'b0;

  // workload records
  bit recording = 1'b0;
  bit trace_ops = 1'b0;
  bit op_full = 1'b0;
  longint op_cycles [$];
  logic [63:0] op_words [$];
  bit op_steady [$];
  longint r_cycles [$];
  longint w_cycles [$];

  // ---------------------------------------------------------------------------------------------
  // verdict

  task automatic fail(input string text);
    misses++;
    $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    if (misses >= MAX_MISSES)
      finish_run();
  endtask

  function automatic int all_misses();
    return misses + u_op.errors + u_res.errors + u_mem.errors + u_ahb.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = all_misses();
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses in run %s", total, test_name);
      $error("BENCH FAIL %0d misses", total);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------
  // clocks

  // Edges are placed on absolute times, so the 1 ps grid does not stretch the average period.
  task automatic run_core_clock();
    longint edges;
    edges = 0;
    forever begin
      edges++;
      #(real'(edges) * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  endtask

  task automatic run_fabric_clock();
    longint edges;
    edges = 0;
    forever begin
      edges++;
      #(real'(hphase_ps) / 1000.0 + real'(edges) * hclk_period_ns / 2.0 - $realtime);
      hclk = ~hclk;
    end
  endtask

  task automatic clk_edge();
    @(posedge clk);
    #(SKEW);
  endtask

  task automatic hclk_edge();
    @(posedge hclk);
    #(SKEW);
  endtask

  // ---------------------------------------------------------------------------------------------
  // every-cycle checks and records

  always @(posedge clk) begin
    cycle++;

    if (all_misses() >= MAX_MISSES)
      finish_run();

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
      finish_run();
    end

    if ((ready_low_expected || cycle <= ready_low_until) && op_ready !== 1'b0)
      fail("op_ready not low while the core is in reset");

    if (addresses_frozen) begin
      if (axi_arvalid === 1'b1 && !arvalid_before)
        fail("new read address during the reset drain");
      if (axi_awvalid === 1'b1 && !awvalid_before)
        fail("new write address during the reset drain");
    end
    arvalid_before = axi_arvalid === 1'b1;
    awvalid_before = axi_awvalid === 1'b1;

    if (recording) begin
      if (op_valid && op_ready === 1'b1) begin
        if (trace_ops)
          $display("op %0d: cycle %0d opcode %h repeat %0d bank %0d queue full %b", op_cycles.size(), cycle, op_data[5:0],
                   op_data[F_REPEAT_LO +: 8], op_data[F_BANK], op_full);
        op_cycles.push_back(cycle);
        op_words.push_back(op_data);
        op_steady.push_back(op_full);
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1)
        r_cycles.push_back(cycle);
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
        w_cycles.push_back(cycle);
    end
    // The queue stays full from a refused offer for as long as the bench keeps offering.
    if (!op_valid)
      op_full = 1'b0;
    else if (op_ready === 1'b0)
      op_full = 1'b1;
  end

  // ---------------------------------------------------------------------------------------------
  // operation encoding

  function automatic logic [63:0] op_word(input logic [5:0] opcode, input int rd, input int ra,
                                          input int bank, input int addr, input int asel);
    logic [63:0] word;
    word = '0;
    word[F_OPCODE_LO +: 6] = opcode;
    word[F_RD_LO +: 5] = 5'(rd);
    word[F_RA_LO +: 5] = 5'(ra);
    word[F_BANK] = 1'(bank);
    word[F_ADDR_LO +: 8] = 8'(addr);
    word[F_ASEL_LO +: 3] = 3'(asel);
    return word;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AHB helpers, each started just after a rising edge of hclk

  task automatic status_read(output logic [31:0] status);
    realtime begun;
    begun = $realtime;
    u_ahb.read(REG_STATUS, status, OKAY);

    // Busy and error cross together: once an error response has been taken and not cleared,
    // a word that shows the channel idle must also show the error.
    if (!status[ST_CORE_RESET] && u_mem.error_handshakes != 0 && u_mem.last_error_time < begun
        && error_clear_time < u_mem.last_error_time && !status[ST_IO_BUSY] && !status[ST_ERR_AXI])
      fail($sformatf("STATUS %h shows the I/O channel idle without err_axi after an error response", status));

    // A transfer with AXI transactions open for the whole read is still active.
    if (!status[ST_CORE_RESET] && u_mem.last_idle_time < begun && !status[ST_IO_BUSY])
      fail($sformatf("STATUS %h shows io_busy = 0 while AXI transactions were open", status));
  endtask

  task automatic register_write(input logic [7:0] addr, input logic [31:0] data);
    u_ahb.write(addr, data, OKAY);
    if (addr <= REG_CTRL)
      shadow[addr[3:2]] = data;
    if (addr == REG_STATUS && data[ST_ERR_AXI])
      error_clear_time = $realtime;
  endtask

  task automatic descriptor_write(input logic [31:0] base, input logic [31:0] stride, input int beats,
                                  input int rows, input int first_row, input int bank, input int dir,
                                  input int ret);
    register_write(REG_BASE, base);
    register_write(REG_STRIDE, stride);
    register_write(REG_SHAPE, (32'(rows) << 16) | 32'(beats));
    register_write(REG_CTRL, 32'(first_row) | (32'(bank) << 8) | (32'(dir) << 9) | (32'(ret) << 10));
  endtask

  task automatic doorbell(input int expected, output int outcome);
    logic [31:0] unused;
    u_ahb.transfer(1'b1, REG_DOORBELL, 32'h1, unused, outcome);
    if (outcome == OKAY)
      doorbells.push_back({shadow[3], shadow[2], shadow[1], shadow[0]});
    if (outcome != expected && outcome != ABORTED)
      fail($sformatf("doorbell answered %s, expected %s", u_ahb.response(outcome), u_ahb.response(expected)));
  endtask

  // The descriptor queue has two entries, so a doorbell that must succeed waits for a free one.
  task automatic wait_descriptor_free();
    logic [31:0] status;
    for (int polls = 0; ; polls++) begin
      status_read(status);
      if (status[2:1] != 2'd0)
        break;
      if (polls > 20000) begin
        fail("no free descriptor entry");
        break;
      end
    end
  endtask

  task automatic sync_idle(input string where);
    logic [31:0] status;
    hclk_edge();
    for (int polls = 0; ; polls++) begin
      status_read(status);
      if (!status[ST_CORE_RESET] && !status[ST_IO_BUSY] && status[ST_OP_IDLE])
        break;
      if (polls > 40000) begin
        fail($sformatf("%s: STATUS %h never idle", where, status));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // case files

  task automatic need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("missing case file %s", path));
      finish_run();
    end
    $fclose(fd);
  endtask

  task automatic load_memory();
    need_file({case_dir, "mem_init.hex"});
    u_mem.load({case_dir, "mem_init.hex"});
  endtask

  task automatic load_case();
    need_file({case_dir, "stim.hex"});
    need_file({case_dir, "res_expect.hex"});
    need_file({case_dir, "mem_expect.hex"});
    for (int i = 0; i < STIM_WORDS; i++)
      stim[i] = '0;
    $readmemh({case_dir, "stim.hex"}, stim);
    for (int i = 0; i < RES_WORDS; i++)
      res_file[i] = '1;
    $readmemh({case_dir, "res_expect.hex"}, res_file);
    for (int i = 0; i < MEM_WORDS; i++)
      mem_expect[i] = '0;
    $readmemh({case_dir, "mem_expect.hex"}, mem_expect);
  endtask

  // ---------------------------------------------------------------------------------------------
  // stimulus player

  task automatic ahb_item(input logic [159:0] item);
    logic [31:0] status;
    int outcome;
    case (item[159:152])
      ITEM_AHB_WRITE:
        register_write(item[39:32], item[31:0]);
      ITEM_DOORBELL: begin
        wait_descriptor_free();
        doorbell(OKAY, outcome);
        if (poll_after_doorbell)
          for (int polls = 0; ; polls++) begin
            status_read(status);
            if (!status[ST_IO_BUSY])
              break;
            if (polls > 40000) begin
              fail($sformatf("STATUS %h: I/O channel busy for good after a doorbell", status));
              break;
            end
          end
      end
      ITEM_DOORBELL_ERR:
        doorbell(ERROR, outcome);
      ITEM_STATUS_EXPECT: begin
        status_read(status);
        if ((status & item[63:32]) !== (item[31:0] & item[63:32]))
          fail($sformatf("STATUS %h, expected %h under mask %h", status, item[31:0], item[63:32]));
      end
      ITEM_STATUS_CLEAR:
        register_write(REG_STATUS, item[31:0]);
      default:
        fail($sformatf("unknown stimulus kind %h", item[159:152]));
    endcase
  endtask

  task automatic run_ahb_items();
    forever begin
      if (ahb_items.size() == 0) begin
        hclk_edge();
      end else begin
        logic [159:0] item;
        ahb_busy = 1'b1;
        item = ahb_items.pop_front();
        ahb_item(item);
        ahb_busy = 1'b0;
      end
    end
  endtask

  task automatic drain_streams();
    while (!u_op.idle() || ahb_items.size() != 0 || ahb_busy)
      @(posedge clk);
  endtask

  // OPs go to the op driver and AHB items to the AHB engine in list order, so both streams run at
  // once; only WAIT, SYNC and END hold the list until both streams have finished their items.
  task automatic play_case();
    int results;
    for (results = 0; results < RES_WORDS && res_file[results] !== 40'hff_ffff_ffff; results++)
      u_res.expect_result(res_file[results][36:0]);

    for (int i = 0; i < STIM_WORDS; i++) begin
      logic [159:0] item;
      item = stim[i];
      case (item[159:152])
        ITEM_OP:
          u_op.push(item[95:32], item[31:0]);
        ITEM_AHB_WRITE, ITEM_DOORBELL, ITEM_DOORBELL_ERR, ITEM_STATUS_EXPECT, ITEM_STATUS_CLEAR:
          ahb_items.push_back(item);
        ITEM_WAIT: begin
          drain_streams();
          repeat (item[31:0]) @(posedge clk);
        end
        ITEM_SYNC: begin
          drain_streams();
          sync_idle($sformatf("SYNC at item %0d", i));
        end
        ITEM_END:
          break;
        default:
          fail($sformatf("unknown stimulus kind %h at item %0d", item[159:152], i));
      endcase
    end

    drain_streams();
    for (int waited = 0; u_res.expected.size() != 0; waited++) begin
      if (waited > 200000) begin
        fail($sformatf("%0d results missing", u_res.expected.size()));
        break;
      end
      @(posedge clk);
    end
    sync_idle("end of case");
    repeat (64) @(posedge clk);
    $display("case %s: %0d operations, %0d results, %0d doorbells", test_name, op_words.size(), results, doorbells.size());
  endtask

  task automatic compare_memory();
    int differ;
    differ = 0;
    for (int i = 0; i < MEM_WORDS; i++)
      if (u_mem.mem[i] !== mem_expect[i]) begin
        differ++;
        if (differ <= 8)
          fail($sformatf("memory at %h: %h, expected %h", i * 16, u_mem.mem[i], mem_expect[i]));
      end
    if (differ > 8)
      fail($sformatf("%0d memory words differ in total", differ));
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    axi_aresetn = 1'b0;
    u_mem.checks_on = 1'b1;
    repeat (ACT_CYCLES + 2) @(posedge clk);
    ready_low_expected = 1'b1;
    repeat (POWER_UP_CYCLES - ACT_CYCLES - 2) @(posedge clk);
    hclk_edge();
    hresetn = 1'b1;
    u_ahb.checks_on = 1'b1;
    clk_edge();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_core_out("power-up", CORE_EXIT_CYCLES);
  endtask

  // Waits for op_ready, which rises once the core has left reset, and re-arms the port checks.
  task automatic wait_core_out(input string which, input int exit_cycles);
    ready_low_until = cycle + exit_cycles;
    ready_low_expected = 1'b0;
    repeat (exit_cycles) @(posedge clk);
    for (int waited = 0; op_ready !== 1'b1; waited++) begin
      if (waited > READY_LIMIT) begin
        fail($sformatf("op_ready did not rise after the %s reset (AXI slave: %0d read bursts, %0d write bursts awaiting data, %0d responses; valid AR %b AW %b W %b)",
                       which, u_mem.reads.size(), u_mem.writes.size(), u_mem.responses.size(), axi_arvalid, axi_awvalid, axi_wvalid));
        finish_run();
      end
      @(posedge clk);
    end
    addresses_frozen = 1'b0;
    u_mem.strobe_rule = STROBE_ONES;
    u_op.enable = 1'b1;
    u_op.checks_on = 1'b1;
    u_res.arm();
  endtask

  // ---------------------------------------------------------------------------------------------
  // latency probe: a reduction of the lane index reaching an idle array

  task automatic probe_latency();
    longint results;
    longint accepted;
    longint latency;
    results = u_res.received;
    accepted = u_op.accepted;
    u_res.expect_result({1'b0, 4'd0, 32'd120});
    u_op.push(op_word(OP_RADD, 0, 0, 0, 0, ASEL_LANE), '0);
    while (u_op.accepted == accepted)
      @(posedge clk);
    for (int waited = 0; u_res.received == results; waited++) begin
      if (waited > 200) begin
        fail("no result for the latency probe");
        return;
      end
      @(posedge clk);
    end
    latency = u_res.last_result_cycle - u_op.last_accept_cycle;
    $display("FIGURE op_to_result_cycles %0d", latency);
    if (latency > LATENCY_BOUND)
      fail($sformatf("op handshake to res_valid took %0d cycles, bound %0d", latency, LATENCY_BOUND));
  endtask

  task automatic check_idle_status();
    logic [31:0] status;
    hclk_edge();
    status_read(status);
    if (status[13:0] !== 14'h2004)
      fail($sformatf("STATUS %h after reset, expected %h in bits 13:0", status, 14'h2004));
  endtask

  // Register map: stored bits of each descriptor register, reads of DOORBELL and unlisted offsets,
  // and ERROR for a transfer that is not a word.
  task automatic check_register_map();
    logic [31:0] stored [4];
    logic [31:0] value;
    int outcome;
    int second_outcome;
    stored = '{32'hffff_ffff, 32'hffff_ffff, 32'h07ff_07ff, 32'h0000_0f7f};
    hclk_edge();
    for (int i = 0; i < 4; i++) begin
      register_write(8'(4 * i), '1);
      u_ahb.read(8'(4 * i), value, OKAY);
      if (value !== stored[i])
        fail($sformatf("register %h reads %h after writing all ones, expected %h", 4 * i, value, stored[i]));
    end
    register_write(8'h1c, '1);
    foreach (stored[i])
      register_write(8'(4 * i), '0);
    u_ahb.read(REG_DOORBELL, value, OKAY);
    if (value !== '0)
      fail($sformatf("DOORBELL reads %h", value));
    u_ahb.read(8'h1c, value, OKAY);
    if (value !== '0)
      fail($sformatf("unlisted offset 1c reads %h", value));
    u_ahb.transfer(1'b1, REG_BASE, 32'h0000_1230, value, outcome, 3'd1);
    if (outcome != ERROR)
      fail("halfword write to DESC_BASE not answered ERROR");
    u_ahb.transfer(1'b0, REG_STATUS, '0, value, outcome, 3'd0);
    if (outcome != ERROR)
      fail("byte read of STATUS not answered ERROR");
    u_ahb.read(REG_BASE, value, OKAY);
    if (value !== '0)
      fail($sformatf("DESC_BASE reads %h after a refused halfword write", value));

    // a read right behind a write to the same register returns the new value
    u_ahb.transfer_pair(1'b1, REG_STRIDE, 32'h5a5a_5a50, 1'b0, REG_STRIDE, '0, value, outcome, second_outcome);
    if (value !== 32'h5a5a_5a50)
      fail($sformatf("DESC_STRIDE reads %h right behind a write of 5a5a5a50", value));
    u_ahb.transfer_pair(1'b1, REG_STRIDE, '0, 1'b0, REG_STATUS, '0, value, outcome, second_outcome);
    if (second_outcome != OKAY || value[13:0] !== 14'h2004)
      fail($sformatf("STATUS reads %h right behind a register write", value));
  endtask

  // ---------------------------------------------------------------------------------------------
  // special runs: core and AXI resets in mid-transfer

  function automatic logic [31:0] pattern(input int word, input int lane);
    return 32'(seed) * 32'h9e37_79b9 + 32'(word) * 32'h0001_0003 + 32'(lane) * 32'h0100_0001;
  endfunction

  task automatic fill_pattern(input logic [31:0] base, input int words);
    for (int i = 0; i < words; i++)
      for (int j = 0; j < 4; j++)
        u_mem.mem[base[19:4] + 16'(i)][32*j +: 32] = pattern(i, j);
  endtask

  // RADD over the low halves of bank row 0 after a one-row gather from base
  function automatic logic [31:0] row_sum(input logic [31:0] base);
    logic [31:0] sum;
    sum = '0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      sum += u_mem.mem[base[19:4] + 16'(p)][31:0];
      sum += u_mem.mem[base[19:4] + 16'(p)][95:64];
    end
    return sum;
  endfunction

  // Cycles for which the core is certain to stay in reset: the rest of the asserted reset, or the
  // read beats and write responses that the drain must still take.
  function automatic longint reset_left(input longint release_cycle);
    longint left;
    left = release_cycle - cycle;
    foreach (u_mem.reads[i])
      if (u_mem.reads[i].ready_at + u_mem.reads[i].beats - u_mem.reads[i].done - u_mem.cycle > left)
        left = u_mem.reads[i].ready_at + u_mem.reads[i].beats - u_mem.reads[i].done - u_mem.cycle;
    foreach (u_mem.responses[i])
      if (u_mem.responses[i].ready_at - u_mem.cycle > left)
        left = u_mem.responses[i].ready_at - u_mem.cycle;
    return left;
  endfunction

  // Core reset (or AXI reset) in mid-transfer with the drain checks. The next descriptor is already
  // written; its doorbell and a RELEASE go in the first cycle after the core is out of reset.
  task automatic reset_in_transfer(input bit axi_reset, input string where, input logic [31:0] next_base);
    longint fall;
    int outcome;

    u_res.expect_result({1'b0, 4'd0, row_sum(next_base)});
    clk_edge();
    fall = cycle;
    u_op.checks_on = 1'b0;
    u_res.checks_on = 1'b0;
    u_op.enable = 1'b0;
    if (axi_reset)
      axi_aresetn = 1'b0;
    else
      rst_n = 1'b0;
    u_mem.strobe_rule = axi_reset ? STROBE_ONES : STROBE_ANY;
    error_clear_time = $realtime;

    fork
      begin
        repeat (ACT_CYCLES) clk_edge();
        if (!axi_reset)
          u_mem.strobe_rule = STROBE_ZERO;
        addresses_frozen = 1'b1;
        ready_low_expected = 1'b1;
        repeat (CORE_RESET_CYCLES - ACT_CYCLES) clk_edge();
        if (axi_reset)
          axi_aresetn = 1'b1;
        else
          rst_n = 1'b1;

        // first operations of the new core, offered while op_ready is still low
        u_op.enable = 1'b1;
        u_op.push(op_word(OP_RELEASE, 0, 0, 1, 0, ASEL_REG), '0);
        u_op.push(op_word(OP_RADD, 0, 0, 1, 0, ASEL_MEM), '0);
        wait_core_out(where, axi_reset ? 1 : CORE_EXIT_CYCLES);
        if (!axi_reset && (u_mem.reads.size() != 0 || u_mem.writes.size() != 0 || u_mem.responses.size() != 0))
          fail($sformatf("%s: core left reset with %0d read and %0d write bursts outstanding", where,
                         u_mem.reads.size(), u_mem.writes.size() + u_mem.responses.size()));
        @(posedge clk);
        if (u_op.last_accept_cycle != u_op.ready_rise_cycle)
          fail($sformatf("%s: first operation taken at cycle %0d, op_ready rose at %0d", where,
                         u_op.last_accept_cycle, u_op.ready_rise_cycle));
      end
      begin
        logic [31:0] status;
        repeat (2 * ACT_CYCLES) @(posedge clk);
        hclk_edge();
        status_read(status);
        if (!status[ST_CORE_RESET])
          fail($sformatf("%s: STATUS %h without core_reset during the reset", where, status));
        doorbell(ERROR, outcome);
        while (reset_left(fall + CORE_RESET_CYCLES) > POLL_MARGIN) begin
          status_read(status);
          if (!status[ST_CORE_RESET])
            fail($sformatf("%s: STATUS %h without core_reset during the reset", where, status));
        end

        // doorbell in the first hclk cycle that sees the core out of reset
        while (op_ready !== 1'b1)
          hclk_edge();
        doorbell(OKAY, outcome);
      end
    join

    sync_idle(where);
    for (int waited = 0; u_res.expected.size() != 0 && waited < 1000; waited++)
      @(posedge clk);
    if (u_res.expected.size() != 0)
      fail($sformatf("%s: no result for the operation after the reset", where));
  endtask

  task automatic core_reset_run(input bit axi_reset);
    longint start;
    int outcome;
    string name;
    name = "core";
    if (axi_reset)
      name = "AXI";

    u_mem.read_latency_min = 40;
    u_mem.read_latency_max = 100;
    u_mem.write_latency_min = 40;
    u_mem.write_latency_max = 100;
    u_mem.ready_percent = 70;
    fill_pattern(32'h4_0000, 1024);
    fill_pattern(32'h5_0000, 64);

    // gather of 1024 beats into bank 1, reset while bursts are outstanding
    u_op.push(op_word(OP_RELEASE, 0, 0, 1, 0, ASEL_REG), '0);
    hclk_edge();
    descriptor_write(32'h4_0000, 32'h100, 16, 64, 0, 1, 0, 1);
    doorbell(OKAY, outcome);
    descriptor_write(32'h5_0000, 32'h100, 8, 1, 0, 1, 0, 1);
    start = u_mem.r_beats;
    for (int waited = 0; !(u_mem.r_beats - start >= 32 && u_mem.reads.size() >= 6 && u_mem.reads[0].done != 0); waited++) begin
      if (waited > 20000) begin
        fail($sformatf("%s reset: gather never had 6 bursts outstanding in mid-burst", name));
        finish_run();
      end
      @(posedge clk);
    end
    $display("%s reset in gather: %0d read bursts outstanding", name, u_mem.reads.size());
    reset_in_transfer(axi_reset, {name, " reset in gather"}, 32'h5_0000);

    // scatter of 1024 beats out of bank 1, reset in a write burst
    u_op.push(op_word(OP_RELEASE, 0, 0, 1, 0, ASEL_REG), '0);
    hclk_edge();
    descriptor_write(32'h6_0000, 32'h100, 16, 64, 0, 1, 1, 1);
    doorbell(OKAY, outcome);
    descriptor_write(32'h5_0100, 32'h100, 8, 1, 0, 1, 0, 1);
    start = u_mem.w_beats;
    for (int waited = 0; !(u_mem.w_beats - start >= 40 && u_mem.write_bursts_out >= 3 && u_mem.writes.size() != 0
                           && u_mem.writes[0].done != 0); waited++) begin
      if (waited > 20000) begin
        fail($sformatf("%s reset: scatter never had 3 bursts outstanding in mid-burst", name));
        finish_run();
      end
      @(posedge clk);
    end
    $display("%s reset in scatter: %0d write bursts outstanding", name, u_mem.write_bursts_out);
    reset_in_transfer(axi_reset, {name, " reset in scatter"}, 32'h5_0100);

    u_mem.read_latency_min = 8;
    u_mem.read_latency_max = 24;
    u_mem.write_latency_min = 4;
    u_mem.write_latency_max = 16;
    u_mem.ready_percent = 100;
  endtask

  // ---------------------------------------------------------------------------------------------
  // special run: fabric reset around doorbells

  localparam int FABRIC_TRIALS = 6;

  task automatic fabric_reset(input string where);
    logic [31:0] value;
    logic [31:0] status;
    int outcome;

    hresetn = 1'b0;
    u_ahb.checks_on = 1'b0;
    for (int i = 0; i < 4; i++)
      shadow[i] = '0;
    repeat (FABRIC_RESET_CYCLES) hclk_edge();
    hresetn = 1'b1;
    u_ahb.checks_on = 1'b1;

    // write and read in the first cycle after the release, both without wait states
    value = 32'h0007_f000 + 32'(cycle[7:0]) * 32'h10;
    register_write(REG_BASE, value);
    if (u_ahb.last_wait_cycles != 0)
      fail($sformatf("%s: first register write after hresetn took %0d wait states", where, u_ahb.last_wait_cycles));
    u_ahb.read(REG_BASE, status, OKAY);
    if (u_ahb.last_wait_cycles != 0)
      fail($sformatf("%s: first register read after hresetn took %0d wait states", where, u_ahb.last_wait_cycles));
    if (status !== value)
      fail($sformatf("%s: DESC_BASE read %h after writing %h", where, status, value));
    status_read(status);
  endtask

  task automatic fabric_reset_run();
    logic [31:0] base [FABRIC_TRIALS];
    int beats [FABRIC_TRIALS];
    bit must_run [FABRIC_TRIALS];
    int seen [FABRIC_TRIALS];
    int first_log;
    int outcome;
    logic [31:0] status;

    u_op.push(op_word(OP_RELEASE, 0, 0, 1, 0, ASEL_REG), '0);
    first_log = u_mem.ar_log.size();

    for (int t = 0; t < FABRIC_TRIALS; t++) begin
      string where;
      base[t] = 32'h7_0000 + 32'(t) * 32'h1000;
      beats[t] = 9 + t;
      where = $sformatf("fabric reset trial %0d", t);
      hclk_edge();
      descriptor_write(base[t], 32'h100, beats[t], 1, 0, 1, 0, 0);
      if (t == 0) begin
        // before the doorbell
        fabric_reset(where);
        descriptor_write(base[t], 32'h100, beats[t], 1, 0, 1, 0, 0);
        doorbell(OKAY, outcome);
        must_run[t] = 1'b1;
      end else if (t == FABRIC_TRIALS - 1) begin
        // right after the doorbell's response
        doorbell(OKAY, outcome);
        must_run[t] = outcome == OKAY;
        fabric_reset(where);
      end else begin
        // while the doorbell waits for the core
        logic [31:0] unused;
        fork
          u_ahb.transfer(1'b1, REG_DOORBELL, 32'h1, unused, outcome);
          begin
            repeat (t) hclk_edge();
            hresetn = 1'b0;
          end
        join
        must_run[t] = outcome == OKAY;
        if (outcome == OKAY)
          $display("%s: doorbell answered OKAY before the reset", where);
        else
          $display("%s: doorbell cut by the reset", where);
        repeat (FABRIC_RESET_CYCLES - 1) hclk_edge();
        fabric_reset(where);
      end
      sync_idle(where);
    end
    repeat (200) @(posedge clk);

    // every doorbell ran once or, if the reset caught it, not at all
    for (int t = 0; t < FABRIC_TRIALS; t++)
      seen[t] = 0;
    for (int i = first_log; i < u_mem.ar_log.size(); i++) begin
      logic [31:0] addr;
      int length;
      bit found;
      addr = u_mem.ar_log[i][31:0];
      length = int'(u_mem.ar_log[i][39:32]) + 1;
      found = 1'b0;
      for (int t = 0; t < FABRIC_TRIALS; t++)
        if (addr >= base[t] && addr + 32'(length * 16) <= base[t] + 32'(beats[t] * 16)) begin
          seen[t] += length;
          found = 1'b1;
        end
      if (!found)
        fail($sformatf("read burst at %h of %0d beats belongs to no doorbell", addr, length));
    end
    for (int t = 0; t < FABRIC_TRIALS; t++) begin
      $display("fabric reset trial %0d: %0d of %0d beats read", t, seen[t], beats[t]);
      if (seen[t] != 0 && seen[t] != beats[t])
        fail($sformatf("trial %0d: doorbell of %0d beats read %0d", t, beats[t], seen[t]));
      else if (must_run[t] && seen[t] == 0)
        fail($sformatf("trial %0d: doorbell answered OKAY never ran", t));
    end

    hclk_edge();
    status_read(status);
    if (status[ST_ERR_DESC] || status[ST_ERR_AXI])
      fail($sformatf("STATUS %h: error bits after the fabric resets", status));

    // hand bank 1 back
    descriptor_write(32'h7_f000, 32'h100, 8, 1, 0, 1, 0, 1);
    doorbell(OKAY, outcome);
    sync_idle("fabric reset run");
  endtask

  // ---------------------------------------------------------------------------------------------
  // workload figures

  function automatic bit is_fma(input logic [63:0] word);
    logic [5:0] opcode;
    opcode = word[F_OPCODE_LO +: 6];
    return opcode == OP_FMA || opcode == OP_FADD || opcode == OP_FMUL;
  endfunction

  function automatic int instances(input logic [63:0] word);
    return int'(word[F_REPEAT_LO +: 8]) + 1;
  endfunction

  // With the queue full, the handshake of operation j frees the slot of operation j - k, so each
  // interval between steady handshakes is at least the instance count of the operation that left.
  // Only the true occupancy k holds that for every interval; among several, the tightest is kept.
  function automatic int queue_occupancy();
    int best;
    longint best_slack;
    best = -1;
    best_slack = 0;
    for (int k = SHIFT_MIN; k <= SHIFT_MAX; k++) begin
      bit fits;
      longint slack;
      fits = 1'b1;
      slack = 0;
      for (int j = k + 1; j < op_words.size(); j++)
        if (op_steady[j] && op_steady[j - 1]) begin
          longint interval;
          interval = op_cycles[j] - op_cycles[j - 1];
          if (interval < instances(op_words[j - k]))
            fits = 1'b0;
          slack += interval - instances(op_words[j - k]);
        end
      if (fits && (best < 0 || slack < best_slack)) begin
        best = k;
        best_slack = slack;
      end
    end
    return best;
  endfunction

  function automatic bit steady(input int s, input int e);
    for (int j = s; j <= e; j++)
      if (!op_steady[j])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic workload_figures();
    int ops;
    int occupancy;
    int run_first [$];
    int run_last [$];
    int run_bank [$];
    longint group_first [$];
    longint group_last [$];
    int group_bank [$];
    int r_index;
    int w_index;
    int previous_bank;
    int measured;
    real fma_least;
    real beat_least;
    longint from_cycle;
    longint to_cycle;
    longint handover_most;

    ops = op_words.size();
    occupancy = queue_occupancy();
    if (occupancy < 0) begin
      fail("workload: the op link handshakes fit no queue occupancy");
      return;
    end
    $display("workload: %0d operations held by the design when its queue is full", occupancy);

    // compute phases: runs of FMAs with a memory operand on one bank
    for (int j = 0; j < ops; j++) begin
      int bank;
      bank = int'(op_words[j][F_BANK]);
      if (!is_fma(op_words[j]) || op_words[j][F_ASEL_LO +: 3] != ASEL_MEM)
        continue;
      if (run_last.size() != 0 && run_last[$] == j - 1 && run_bank[$] == bank) begin
        run_last[$] = j;
      end else begin
        run_first.push_back(j);
        run_last.push_back(j);
        run_bank.push_back(bank);
      end
    end

    // transfers, with R beats taken by gathers and W beats by scatters in doorbell order
    r_index = 0;
    w_index = 0;
    previous_bank = -1;
    foreach (doorbells[d]) begin
      int beats;
      int bank;
      longint first;
      longint last;
      beats = int'(doorbells[d][74:64]) * int'(doorbells[d][90:80]);
      bank = int'(doorbells[d][104]);
      if (doorbells[d][105]) begin
        if (w_index + beats > w_cycles.size())
          break;
        first = w_cycles[w_index];
        last = w_cycles[w_index + beats - 1];
        w_index += beats;
      end else begin
        if (r_index + beats > r_cycles.size())
          break;
        first = r_cycles[r_index];
        last = r_cycles[r_index + beats - 1];
        r_index += beats;
      end
      if (bank == previous_bank) begin
        if (first < group_first[$])
          group_first[$] = first;
        if (last > group_last[$])
          group_last[$] = last;
      end else begin
        group_first.push_back(first);
        group_last.push_back(last);
        group_bank.push_back(bank);
      end
      previous_bank = bank;
    end

    measured = 0;
    fma_least = 0.0;
    beat_least = 0.0;
    from_cycle = 0;
    to_cycle = 0;
    foreach (run_first[p]) begin
      int s;
      int e;
      int best;
      longint overlap_most;
      longint low;
      longint high;
      longint fmas;
      longint beats;
      longint span;
      real fma_rate;
      real beat_rate;

      // Handshakes s to e free the slots of the run's operations after its first, so a wait of the
      // first one for its bank stays out of the window.
      s = run_first[p] + occupancy;
      e = run_last[p] + occupancy;
      if (e > ops - 1)
        e = ops - 1;
      if (e - s < 1 || !steady(s, e)) begin
        $display("workload phase %0d: no steady window", p);
        continue;
      end

      best = -1;
      overlap_most = 0;
      foreach (group_first[g])
        if (group_bank[g] != run_bank[p]) begin
          longint overlap;
          overlap = ((group_last[g] < op_cycles[e]) ? group_last[g] : op_cycles[e])
                  - ((group_first[g] > op_cycles[s]) ? group_first[g] : op_cycles[s]);
          if (overlap > overlap_most) begin
            overlap_most = overlap;
            best = g;
          end
        end
      if (best < 0) begin
        $display("workload phase %0d: no transfer on the other bank", p);
        continue;
      end

      low = (group_first[best] > op_cycles[s]) ? group_first[best] : op_cycles[s];
      high = (group_last[best] < op_cycles[e]) ? group_last[best] : op_cycles[e];
      while (s < e && op_cycles[s] < low)
        s++;
      while (e > s && op_cycles[e] > high)
        e--;
      if (e - s < 1) begin
        $display("workload phase %0d: window too short", p);
        continue;
      end

      span = op_cycles[e] - op_cycles[s];
      fmas = 0;
      for (int j = s - occupancy + 1; j <= e - occupancy; j++)
        if (is_fma(op_words[j]))
          fmas += 16 * instances(op_words[j]);
      beats = 0;
      foreach (r_cycles[i])
        if (r_cycles[i] > op_cycles[s] && r_cycles[i] <= op_cycles[e])
          beats++;
      foreach (w_cycles[i])
        if (w_cycles[i] > op_cycles[s] && w_cycles[i] <= op_cycles[e])
          beats++;
      fma_rate = real'(fmas) / real'(span);
      beat_rate = real'(beats) / real'(span);
      $display("workload phase %0d: bank %0d, cycles %0d to %0d, %0d FMAs and %0d beats, %.3f FMAs and %.3f beats per cycle",
               p, run_bank[p], op_cycles[s], op_cycles[e], fmas, beats, fma_rate, beat_rate);
      if (measured == 0 || fma_rate < fma_least)
        fma_least = fma_rate;
      if (measured == 0 || beat_rate < beat_least)
        beat_least = beat_rate;
      if (measured == 0)
        from_cycle = op_cycles[s];
      to_cycle = op_cycles[e];
      measured++;
    end

    // Cycles lost at each bank change: from the last FMA of one phase leaving issue to the first FMA
    // of the next leaving it, less the instances of everything but the RELEASE issued in between.
    handover_most = -1;
    for (int p = 0; p + 1 < run_first.size(); p++) begin
      int low;
      int high;
      longint lost;
      if (run_bank[p] == run_bank[p + 1])
        continue;
      low = run_last[p] + occupancy;
      high = run_first[p + 1] + occupancy;
      if (high > ops - 1 || !steady(low, high)) begin
        $display("workload bank change %0d: not in steady state", p);
        continue;
      end
      lost = op_cycles[high] - op_cycles[low];
      for (int j = run_last[p] + 1; j <= run_first[p + 1]; j++)
        if (op_words[j][F_OPCODE_LO +: 6] != OP_RELEASE)
          lost -= instances(op_words[j]);
      $display("workload bank change %0d: %0d cycles lost", p, lost);
      if (lost > handover_most)
        handover_most = lost;
    end

    if (measured < 3)
      fail($sformatf("workload: %0d bank phases measured, at least 3 needed", measured));
    if (handover_most < 0)
      fail("workload: no bank change measured");
    $display("FIGURE fma_per_cycle %.3f", fma_least);
    $display("FIGURE beats_per_cycle %.3f", beat_least);
    $display("FIGURE handover_cycles %0d", handover_most);
    $display("FIGURE workload_from_ns %.1f", real'(from_cycle) * period_ns);
    $display("FIGURE workload_to_ns %.1f", real'(to_cycle) * period_ns);
  endtask

  // ---------------------------------------------------------------------------------------------
  // run

  initial begin
    int value;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.111;
    if ($value$plusargs("hphase_ps=%d", value))
      hphase_ps = value;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("max_cycles=%d", value))
      max_cycles = value;
    if ($test$plusargs("trace_axi"))
      u_mem.trace = 1'b1;
    if ($test$plusargs("trace_ops"))
      trace_ops = 1'b1;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    case_dir = {"tests/cases/", test_name, "/"};
    $display("run %s: clk %.3f ns, hclk %.3f ns at %0d ps, seed %0d", test_name, period_ns, hclk_period_ns,
             hphase_ps, seed);

    for (int i = 0; i < 4; i++)
      shadow[i] = '0;
    u_mem.reseed(32'(seed));
    u_mem.read_latency_min = 8;
    u_mem.read_latency_max = 24;
    u_mem.write_latency_min = 4;
    u_mem.write_latency_max = 16;
    if (test_name == "workload") begin
      u_mem.read_latency_min = 40;
      u_mem.read_latency_max = 40;
    end
    if (test_name == "banks" && seed != 1) begin
      u_mem.ready_percent = 80;
      u_mem.valid_percent = 80;
      u_mem.read_latency_max = 100;
    end
    if (test_name == "axi_error") begin
      u_mem.error_base = 32'h0008_0000;
      u_mem.error_limit = 32'h0008_1000;
      poll_after_doorbell = 1'b1;
    end

    fork
      run_core_clock();
      run_fabric_clock();
      run_ahb_items();
    join_none

    load_case();
    load_memory();
    power_up();
    probe_latency();
    check_idle_status();
    check_register_map();

    case (test_name)
      "reset_core": core_reset_run(1'b0);
      "reset_axi": core_reset_run(1'b1);
      "reset_fabric": fabric_reset_run();
      default: ;
    endcase
    if (test_name == "reset_core" || test_name == "reset_axi" || test_name == "reset_fabric")
      load_memory();

    doorbells.delete();
    recording = 1'b1;
    play_case();
    recording = 1'b0;
    if (test_name == "workload")
      workload_figures();
    compare_memory();
    finish_run();
  end

endmodule
