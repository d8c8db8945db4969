// Unit testbench of the I/O channel
module io_channel_tb;
  import io_tb_pkg::*;

  localparam longint WAIT_LIMIT = 40000;
  localparam longint RUN_LIMIT = 400000;

  logic clk = 1'b0;
  longint cycle = 0;
  int seed = 1;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
    if (cycle > RUN_LIMIT) begin
      $display("FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // device under test
  logic rst = 1'b1;
  logic cold = 1'b1;
  logic drain_req = 1'b0;
  logic scan_en = 1'b0;
  logic drain_done;
  logic desc_push = 1'b0;
  logic [31:0] desc_base = '0;
  logic [31:0] desc_stride = '0;
  logic [10:0] desc_row_beats = '0;
  logic [10:0] desc_row_count = '0;
  logic [6:0] desc_first_row = '0;
  logic desc_bank = 1'b0;
  logic desc_dir = 1'b0;
  logic desc_ret = 1'b0;
  logic desc_ordered = 1'b0;
  logic desc_bad;
  logic [1:0] desc_free;
  logic [1:0] bank_grant;
  logic [1:0] bank_return;
  logic io_busy;
  logic wait_release;
  logic err_axi;
  logic io_valid;
  logic io_write;
  logic [2:0] io_part;
  logic io_bank;
  logic [6:0] io_row;
  logic [127:0] io_wdata;
  logic io_rvalid;
  logic [127:0] io_rdata;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid;
  logic axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  io_channel dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .drain_req(drain_req),
    .cold(cold),
    .drain_done(drain_done),
    .desc_push(desc_push),
    .desc_base(desc_base),
    .desc_stride(desc_stride),
    .desc_row_beats(desc_row_beats),
    .desc_row_count(desc_row_count),
    .desc_first_row(desc_first_row),
    .desc_bank(desc_bank),
    .desc_dir(desc_dir),
    .desc_ret(desc_ret),
    .desc_ordered(desc_ordered),
    .desc_bad(desc_bad),
    .desc_free(desc_free),
    .bank_grant(bank_grant),
    .bank_return(bank_return),
    .io_busy(io_busy),
    .wait_release(wait_release),
    .err_axi(err_axi),
    .io_valid(io_valid),
    .io_write(io_write),
    .io_part(io_part),
    .io_bank(io_bank),
    .io_row(io_row),
    .io_wdata(io_wdata),
    .io_rvalid(io_rvalid),
    .io_rdata(io_rdata),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  // NoC memory
  int latency = 10;
  int ready_percent = 100;
  int gap_percent = 0;
  logic [31:0] error_lo = '0;
  logic [31:0] error_hi = '0;

  axi_memory_model u_mem (
    .clk(clk),
    .reset(cold),
    .latency(latency),
    .ready_percent(ready_percent),
    .gap_percent(gap_percent),
    .error_lo(error_lo),
    .error_hi(error_hi),
    .drain(drain_req),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  // stations and partitions, which the core reset clears from the start of
  // the drain on
  logic [1:0] owner;

  io_bank_model u_bank (
    .clk(clk),
    .reset(drain_req | rst | cold),
    .owner(owner),
    .io_valid(io_valid),
    .io_write(io_write),
    .io_part(io_part),
    .io_bank(io_bank),
    .io_row(io_row),
    .io_wdata(io_wdata),
    .io_rvalid(io_rvalid),
    .io_rdata(io_rdata)
  );

  // Bank ownership as the issue unit keeps it, cleared by the core reset from
  // the start of the drain. A return hands the bank to compute at once, the
  // grant drops grant_lag cycles later, and with regrant_delay set the program
  // releases the bank again after that many more cycles. The test flow
  // releases a bank by counting up releases[b].
  int errors = 0;
  int grant_lag = 0;
  int regrant_delay [2] = '{-1, -1};
  longint grant_drop_at [2] = '{-1, -1};
  longint regrant_at [2] = '{-1, -1};
  int returns [2] = '{0, 0};
  int releases [2] = '{0, 0};
  int releases_seen [2] = '{0, 0};

  function automatic void fail(string message);
    $display("ERROR tb cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (drain_req || rst || cold) begin
        owner[b] <= 1'b0;
        bank_grant[b] <= 1'b0;
        grant_drop_at[b] = -1;
        regrant_at[b] = -1;
        releases_seen[b] = releases[b];
      end else begin
        if (bank_return[b]) begin
          if (!owner[b])
            fail($sformatf("bank %0d returned while compute owns it", b));
          returns[b]++;
          owner[b] <= 1'b0;
          grant_drop_at[b] = cycle + longint'(grant_lag);
          if (regrant_delay[b] >= 0)
            regrant_at[b] = cycle + longint'(grant_lag + 1 + regrant_delay[b]);
        end
        // a release that meets a pending grant drop follows it, as a RELEASE
        // needs several cycles to reach M
        if (releases_seen[b] != releases[b]) begin
          if (grant_drop_at[b] >= cycle)
            regrant_at[b] = grant_drop_at[b] + 1;
          else
            regrant_at[b] = cycle;
        end
        if (grant_drop_at[b] == cycle)
          bank_grant[b] <= 1'b0;
        if (regrant_at[b] == cycle) begin
          owner[b] <= 1'b1;
          bank_grant[b] <= 1'b1;
          regrant_at[b] = -1;
        end
        releases_seen[b] = releases[b];
      end
    end
  end

  // monitors
  longint r_beats = 0;
  longint r_first = 0;
  longint r_last = 0;
  longint w_beats = 0;
  longint w_first = 0;
  longint w_last = 0;
  int err_pulses = 0;
  logic prev_arvalid = 1'b0;
  logic prev_awvalid = 1'b0;
  logic prev_arready = 1'b0;
  logic prev_awready = 1'b0;
  logic prev_drain = 1'b0;
  logic check_ordered = 1'b0;

  always @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      if (r_beats == 0)
        r_first = cycle;
      r_last = cycle;
      r_beats++;
    end
    if (axi_wvalid && axi_wready) begin
      if (w_beats == 0)
        w_first = cycle;
      w_last = cycle;
      w_beats++;
    end
    if (err_axi)
      err_pulses++;
    if (prev_drain && axi_arvalid && !(prev_arvalid && !prev_arready))
      fail("AR raised during a drain");
    if (prev_drain && axi_awvalid && !(prev_awvalid && !prev_awready))
      fail("AW raised during a drain");
    if (check_ordered && axi_arvalid && !prev_arvalid) begin
      if (u_mem.write_bursts_open != 0 || u_mem.read_beats_open != 0)
        fail("ordered transfer raised AR before earlier responses were in");
      check_ordered = 1'b0;
    end
    if (!rst && !cold && drain_done && (axi_arvalid || axi_awvalid || axi_wvalid))
      fail("drain_done high with a VALID raised");
    prev_arvalid = axi_arvalid;
    prev_awvalid = axi_awvalid;
    prev_arready = axi_arready;
    prev_awready = axi_awready;
    prev_drain = drain_req;
  end

  // reference
  logic [127:0] ref_bank [2][8][128];
  logic [127:0] ref_mem [logic [27:0]];

  function automatic logic [127:0] ref_word(logic [27:0] addr);
    if (ref_mem.exists(addr))
      return ref_mem[addr];
    return memory_pattern(addr);
  endfunction

  function automatic void apply_reference(descriptor_t d);
    for (int k = 0; k < d.row_beats * d.row_count; k++) begin
      logic [31:0] addr;
      int part;
      int row;
      addr = beat_address(d, k);
      part = k % 8;
      row = d.first_row + k / 8;
      if (d.dir == 0)
        ref_bank[d.bank][part][row] = ref_word(addr[31:4]);
      else
        ref_mem[addr[31:4]] = ref_bank[d.bank][part][row];
    end
  endfunction

  function automatic void compare_all(string name);
    int bad;
    logic [27:0] key;
    bad = 0;
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 8; p++) begin
        for (int r = 0; r < 128; r++) begin
          if (u_bank.mem[b][p][r] !== ref_bank[b][p][r]) begin
            if (bad < 5)
              fail($sformatf("%s: bank %0d partition %0d row %0d is %h, expected %h", name, b, p, r, u_bank.mem[b][p][r], ref_bank[b][p][r]));
            bad++;
          end
        end
      end
    end
    if (ref_mem.first(key)) begin
      do begin
        if (u_mem.word(key) !== ref_mem[key]) begin
          if (bad < 10)
            fail($sformatf("%s: memory %h is %h, expected %h", name, {key, 4'd0}, u_mem.word(key), ref_mem[key]));
          bad++;
        end
      end while (ref_mem.next(key));
    end
    if (u_mem.mem.first(key)) begin
      do begin
        if (!ref_mem.exists(key)) begin
          if (bad < 10)
            fail($sformatf("%s: stray write to memory %h", name, {key, 4'd0}));
          bad++;
        end
      end while (u_mem.mem.next(key));
    end
    if (bad > 0)
      fail($sformatf("%s: %0d mismatches", name, bad));
  endfunction

  // After a drain or a cold reset the interrupted transfers leave partial
  // results, which the reference takes over as they are.
  function automatic void resync_reference();
    logic [27:0] key;
    for (int b = 0; b < 2; b++)
      for (int p = 0; p < 8; p++)
        for (int r = 0; r < 128; r++)
          ref_bank[b][p][r] = u_bank.mem[b][p][r];
    ref_mem.delete();
    if (u_mem.mem.first(key)) begin
      do
        ref_mem[key] = u_mem.mem[key];
      while (u_mem.mem.next(key));
    end
  endfunction

  // test steps
  function automatic descriptor_t make(logic [31:0] base, logic [31:0] stride, int row_beats, int row_count, int first_row, int bank, int dir, int ret, int ordered);
    descriptor_t d;
    d.base = base;
    d.stride = stride;
    d.row_beats = row_beats;
    d.row_count = row_count;
    d.first_row = first_row;
    d.bank = bank;
    d.dir = dir;
    d.ret = ret;
    d.ordered = ordered;
    return d;
  endfunction

  function automatic bit expected_bad(descriptor_t d);
    return d.base[3:0] != 0 || d.stride[3:0] != 0 || d.row_beats == 0 || d.row_count == 0 || d.row_beats > 1024 || d.first_row * 8 + d.row_beats * d.row_count > 1024;
  endfunction

  task automatic drive(descriptor_t d);
    desc_base = d.base;
    desc_stride = d.stride;
    desc_row_beats = 11'(d.row_beats);
    desc_row_count = 11'(d.row_count);
    desc_first_row = 7'(d.first_row);
    desc_bank = 1'(d.bank);
    desc_dir = 1'(d.dir);
    desc_ret = 1'(d.ret);
    desc_ordered = 1'(d.ordered);
  endtask

  task automatic push(descriptor_t d);
    longint start;
    start = cycle;
    while (desc_free == 2'd0) begin
      step();
      if (cycle - start > WAIT_LIMIT) begin
        fail("descriptor queue never freed");
        return;
      end
    end
    drive(d);
    desc_push = 1'b1;
    #1;
    if (desc_bad)
      fail("good descriptor flagged bad");
    step();
    desc_push = 1'b0;
    apply_reference(d);
  endtask

  task automatic wait_idle(string name);
    longint start;
    start = cycle;
    step();
    while (io_busy) begin
      step();
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: transfers never finished", name));
        return;
      end
    end
    // the last gather beat reaches its bank a few cycles after the slot frees
    repeat (8) step();
    if (!drain_done)
      fail($sformatf("%s: drain_done low while idle", name));
    if (!u_mem.idle())
      fail($sformatf("%s: memory still has work while the channel is idle", name));
  endtask

  // Inputs change one time unit after a rising edge, away from the sampling.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic release_bank(int b);
    releases[b]++;
    step();
  endtask

  task automatic set_memory(int new_latency, int new_ready, int new_gap);
    latency = new_latency;
    ready_percent = new_ready;
    gap_percent = new_gap;
  endtask

  task automatic clear_monitors();
    r_beats = 0;
    w_beats = 0;
    err_pulses = 0;
  endtask

  function automatic real read_rate();
    return (r_beats == 0) ? 0.0 : real'(r_beats) / real'(r_last - r_first + 1);
  endfunction

  function automatic real write_rate();
    return (w_beats == 0) ? 0.0 : real'(w_beats) / real'(w_last - w_first + 1);
  endfunction

  task automatic core_reset_with_drain(string name);
    longint start;
    start = cycle;
    drain_req = 1'b1;
    step();
    while (!drain_done) begin
      step();
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: drain never finished", name));
        break;
      end
    end
    $display("  %s: drain took %0d cycles", name, cycle - start);
    if (!u_mem.idle())
      fail($sformatf("%s: memory still owes or expects beats after the drain", name));
    rst = 1'b1;
    repeat (4) step();
    rst = 1'b0;
    drain_req = 1'b0;
  endtask

  task automatic cold_reset();
    cold = 1'b1;
    repeat (4) step();
    cold = 1'b0;
  endtask

  // results
  int passed = 0;
  int failed = 0;
  int errors_before = 0;

  function automatic int error_total();
    return errors + u_mem.errors + u_bank.errors;
  endfunction

  task automatic begin_test(string name);
    $display("test %s", name);
    if (error_total() != errors_before) begin
      $display("FAIL between the tests (%0d errors)", error_total() - errors_before);
      failed++;
    end
    errors_before = error_total();
    clear_monitors();
    returns[0] = 0;
    returns[1] = 0;
    release_bank(0);
    release_bank(1);
  endtask

  task automatic end_test(string name);
    if (error_total() == errors_before) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", name, error_total() - errors_before);
      failed++;
    end
    errors_before = error_total();
  endtask

  // tests
  // control outputs are known after reset, which only a four-state simulator
  // can tell
  task automatic test_reset_state();
    begin_test("reset_state");
    if ($isunknown({drain_done, desc_free, desc_bad, bank_return, io_busy, wait_release, err_axi, io_valid, io_write, io_part, io_bank, io_row}))
      fail("I/O channel control output unknown after reset");
    if ($isunknown({axi_awvalid, axi_awaddr, axi_awlen, axi_wvalid, axi_wstrb, axi_wlast, axi_bready, axi_arvalid, axi_araddr, axi_arlen, axi_rready}))
      fail("AXI control output unknown after reset");
    if (!drain_done || io_busy || desc_free != 2'd2 || axi_rready)
      fail("I/O channel not idle after reset");
    end_test("reset_state");
  endtask

  task automatic test_basic();
    begin_test("basic");
    set_memory(10, 100, 0);
    release_bank(0);
    release_bank(1);
    push(make(32'h0000_1000, 32'h100, 8, 4, 0, 0, 0, 0, 0));
    push(make(32'h0002_0000, 32'h80, 8, 4, 0, 1, 1, 0, 0));
    wait_idle("basic");
    compare_all("basic");
    if (err_pulses != 0)
      fail("err_axi without an error response");
    end_test("basic");
  endtask

  task automatic test_gather_rate();
    real rate;
    begin_test("gather_rate");
    set_memory(100, 100, 0);
    push(make(32'h0010_0000, 32'h2000, 128, 8, 0, 0, 0, 0, 0));
    push(make(32'h0020_0000, 32'h1000, 256, 4, 0, 1, 0, 0, 0));
    push(make(32'h0030_0040, 32'h0, 1024, 1, 0, 0, 0, 0, 0));
    push(make(32'h0040_0000, 32'h800, 64, 16, 0, 1, 0, 0, 0));
    wait_idle("gather_rate");
    compare_all("gather_rate");
    rate = read_rate();
    $display("  beats_per_cycle gather 4 x 1024 beats, latency 100: %.4f (%0d beats in %0d cycles)", rate, r_beats, r_last - r_first + 1);
    if (rate < 0.98)
      fail($sformatf("gather rate %.4f under 0.98", rate));
    end_test("gather_rate");
  endtask

  task automatic test_scatter_rate();
    real rate;
    begin_test("scatter_rate");
    set_memory(100, 100, 0);
    push(make(32'h0050_0000, 32'h2000, 128, 8, 0, 0, 1, 0, 0));
    push(make(32'h0060_0000, 32'h1000, 256, 4, 0, 1, 1, 0, 0));
    push(make(32'h0070_0040, 32'h0, 1024, 1, 0, 0, 1, 0, 0));
    push(make(32'h0080_0000, 32'h800, 64, 16, 0, 1, 1, 0, 0));
    wait_idle("scatter_rate");
    compare_all("scatter_rate");
    rate = write_rate();
    $display("  beats_per_cycle scatter 4 x 1024 beats, latency 100: %.4f (%0d beats in %0d cycles)", rate, w_beats, w_last - w_first + 1);
    if (rate < 0.98)
      fail($sformatf("scatter rate %.4f under 0.98", rate));
    end_test("scatter_rate");
  endtask

  task automatic test_long_pressure();
    begin_test("long_pressure");
    set_memory(100, 60, 20);
    push(make(32'h0090_0000, 32'h1000, 256, 4, 0, 0, 0, 0, 0));
    push(make(32'h00A0_0000, 32'h1000, 256, 4, 0, 1, 1, 0, 0));
    push(make(32'h00B0_0040, 32'h0, 1024, 1, 0, 1, 0, 0, 0));
    push(make(32'h00C0_0000, 32'h800, 64, 16, 0, 0, 1, 0, 0));
    wait_idle("long_pressure");
    compare_all("long_pressure");
    $display("  beats_per_cycle mixed transfers, READY at 60%%, R gaps at 20%%, latency 100: R %.4f, W %.4f over their own spans", read_rate(), write_rate());
    end_test("long_pressure");
  endtask

  task automatic test_short_rows();
    int lengths [3] = '{8, 4, 1};
    real floors [3] = '{0.95, 0.55, 0.13};
    begin_test("short_rows");
    set_memory(100, 100, 0);
    for (int i = 0; i < 3; i++) begin
      for (int dir = 0; dir < 2; dir++) begin
        real rate;
        int count;
        count = (lengths[i] == 1) ? 256 : 1024 / lengths[i];
        clear_monitors();
        push(make(32'h0100_0000 + 32'(i * 32'h10_0000) + 32'(dir * 32'h8_0000), 32'h400, lengths[i], count, 0, dir, dir, 0, 0));
        wait_idle("short_rows");
        rate = (dir == 0) ? read_rate() : write_rate();
        $display("  beats_per_cycle %0s rows of %0d beats, latency 100: %.4f (16 L / T = %.2f)", (dir == 0) ? "gather" : "scatter", lengths[i], rate, 16.0 * lengths[i] / 100.0);
        if (rate < floors[i])
          fail($sformatf("rows of %0d beats ran at %.4f, under %.2f", lengths[i], rate, floors[i]));
      end
    end
    compare_all("short_rows");
    end_test("short_rows");
  endtask

  task automatic test_boundaries();
    begin_test("boundaries");
    set_memory(37, 70, 20);
    push(make(32'h0200_0FC0, 32'h1230, 40, 5, 3, 0, 0, 0, 0));
    push(make(32'h0210_3FF0, 32'hFFFF_F800, 17, 6, 10, 1, 1, 0, 0));
    push(make(32'h0220_0FF0, 32'h10010, 1, 50, 40, 0, 0, 0, 0));
    push(make(32'h0230_1F00, 32'h1000, 33, 9, 60, 1, 0, 0, 0));
    push(make(32'h0240_0800, 32'h20, 2, 100, 90, 0, 1, 0, 0));
    wait_idle("boundaries");
    compare_all("boundaries");
    end_test("boundaries");
  endtask

  task automatic test_same_bank();
    begin_test("same_bank");
    set_memory(30, 75, 15);
    grant_lag = 2;
    // scatter then gather of the same rows, the gather hands the bank back
    push(make(32'h0300_0000, 32'h200, 32, 8, 0, 0, 1, 0, 0));
    push(make(32'h0310_0000, 32'h200, 32, 8, 0, 0, 0, 1, 0));
    wait_idle("same_bank");
    if (returns[0] != 1)
      fail($sformatf("bank 0 returned %0d times, expected once", returns[0]));
    // scatter with ret, then a gather that waits for the next release
    regrant_delay[0] = 40;
    release_bank(0);
    push(make(32'h0320_0000, 32'h100, 16, 8, 32, 0, 1, 1, 0));
    push(make(32'h0330_0000, 32'h100, 16, 8, 32, 0, 0, 1, 0));
    wait_idle("same_bank");
    regrant_delay[0] = -1;
    if (returns[0] != 3)
      fail($sformatf("bank 0 returned %0d times, expected 3", returns[0]));
    // two gathers with the second's beats queued right behind the first's
    set_memory(30, 100, 0);
    regrant_delay[1] = 25;
    push(make(32'h0340_0000, 32'h100, 16, 8, 0, 1, 0, 1, 0));
    push(make(32'h0350_0000, 32'h100, 16, 8, 16, 1, 0, 1, 0));
    wait_idle("same_bank");
    regrant_delay[1] = -1;
    if (returns[1] != 2)
      fail($sformatf("bank 1 returned %0d times, expected 2", returns[1]));
    compare_all("same_bank");
    grant_lag = 0;
    end_test("same_bank");
  endtask

  task automatic test_wait_release();
    int accesses;
    begin_test("wait_release");
    set_memory(20, 100, 0);
    release_bank(1);
    release_bank(0);
    push(make(32'h0400_0000, 32'h100, 8, 16, 0, 1, 0, 1, 0));
    wait_idle("wait_release");
    // Bank 1 is back with compute. The next gather waits for it, and the
    // scatter behind it waits for the gather to hand the bank back and for
    // the next release.
    accesses = u_bank.writes + u_bank.reads;
    regrant_delay[1] = 10;
    push(make(32'h0410_0000, 32'h100, 8, 16, 0, 1, 0, 1, 0));
    push(make(32'h0420_0000, 32'h100, 8, 8, 64, 1, 1, 0, 0));
    repeat (300) step();
    if (!wait_release)
      fail("wait_release low while the head waits for its bank");
    if (u_bank.writes + u_bank.reads != accesses)
      fail("bank accessed before the release");
    if (!io_busy)
      fail("io_busy low with transfers queued");
    release_bank(1);
    repeat (3) step();
    if (wait_release)
      fail("wait_release still high after the release");
    wait_idle("wait_release");
    regrant_delay[1] = -1;
    if (returns[1] != 2)
      fail($sformatf("bank 1 returned %0d times, expected 2", returns[1]));
    compare_all("wait_release");
    end_test("wait_release");
  endtask

  task automatic test_ordered();
    begin_test("ordered");
    set_memory(60, 90, 10);
    release_bank(0);
    release_bank(1);
    // The memory samples read data when it takes the AR, so an unordered read
    // would see the old contents.
    push(make(32'h0500_0000, 32'h300, 16, 8, 0, 0, 1, 0, 0));
    check_ordered = 1'b1;
    push(make(32'h0500_0000, 32'h300, 16, 8, 0, 1, 0, 0, 1));
    wait_idle("ordered");
    check_ordered = 1'b0;
    compare_all("ordered");
    end_test("ordered");
  endtask

  task automatic test_errors();
    begin_test("errors");
    set_memory(25, 80, 10);
    error_lo = 32'h0600_0100;
    error_hi = 32'h0600_0140;
    push(make(32'h0600_0000, 32'h400, 32, 4, 0, 0, 0, 0, 0));
    wait_idle("errors");
    if (err_pulses != u_mem.r_error_count || err_pulses != 4)
      fail($sformatf("%0d err_axi pulses for %0d R errors, expected 4", err_pulses, u_mem.r_error_count));
    clear_monitors();
    error_lo = 32'h0610_0800;
    error_hi = 32'h0610_0810;
    push(make(32'h0610_0000, 32'h800, 64, 4, 0, 1, 1, 0, 0));
    wait_idle("errors");
    if (err_pulses != 1 || u_mem.b_error_count != 1)
      fail($sformatf("%0d err_axi pulses for %0d B errors, expected 1", err_pulses, u_mem.b_error_count));
    error_lo = 32'h0;
    error_hi = 32'h0;
    compare_all("errors");
    end_test("errors");
  endtask

  task automatic test_drain_gather();
    longint start;
    begin_test("drain_gather");
    set_memory(100, 100, 0);
    // Bank 1 goes back to compute first, so that the second gather's beats
    // wait on R when the drain starts and must be dropped, not written.
    push(make(32'h0700_0000, 32'h100, 8, 2, 0, 1, 0, 1, 0));
    wait_idle("drain_gather");
    push(make(32'h0710_0000, 32'h1000, 64, 2, 0, 0, 0, 0, 0));
    push(make(32'h0720_0000, 32'h1000, 256, 2, 0, 1, 0, 0, 0));
    start = cycle;
    while ((r_beats < 128 + 16 || u_mem.read_beats_open < 100) && cycle - start < WAIT_LIMIT)
      step();
    if (axi_rready)
      fail("R accepted for a bank that compute owns");
    core_reset_with_drain("drain_gather");
    resync_reference();
    // a transfer in the first cycle after the reset
    drive(make(32'h0730_0000, 32'h100, 16, 4, 8, 1, 0, 0, 0));
    desc_push = 1'b1;
    step();
    desc_push = 1'b0;
    apply_reference(make(32'h0730_0000, 32'h100, 16, 4, 8, 1, 0, 0, 0));
    release_bank(1);
    wait_idle("drain_gather");
    compare_all("drain_gather");
    end_test("drain_gather");
  endtask

  task automatic test_drain_scatter();
    longint start;
    begin_test("drain_scatter");
    set_memory(60, 70, 0);
    release_bank(0);
    push(make(32'h0800_0000, 32'h1000, 256, 4, 0, 0, 1, 0, 0));
    start = cycle;
    while (w_beats < 100 && cycle - start < WAIT_LIMIT)
      step();
    core_reset_with_drain("drain_scatter");
    if (u_mem.zero_strobe_beats == 0)
      fail("drain finished the open bursts without zero-strobe beats");
    resync_reference();
    drive(make(32'h0810_0000, 32'h100, 16, 4, 0, 0, 1, 0, 0));
    desc_push = 1'b1;
    step();
    desc_push = 1'b0;
    apply_reference(make(32'h0810_0000, 32'h100, 16, 4, 0, 0, 1, 0, 0));
    release_bank(0);
    wait_idle("drain_scatter");
    compare_all("drain_scatter");
    end_test("drain_scatter");
  endtask

  task automatic test_drain_idle();
    longint start;
    begin_test("drain_idle");
    release_bank(0);
    release_bank(1);
    if (!drain_done)
      fail("drain_done low on an idle master");
    start = cycle;
    core_reset_with_drain("drain_idle");
    if (cycle - start > 10)
      fail("reset of an idle master took too long");
    end_test("drain_idle");
  endtask

  task automatic test_cold();
    longint start;
    begin_test("cold");
    set_memory(50, 80, 10);
    release_bank(0);
    release_bank(1);
    push(make(32'h0900_0000, 32'h1000, 128, 4, 0, 0, 0, 0, 0));
    push(make(32'h0910_0000, 32'h1000, 128, 4, 0, 1, 1, 0, 0));
    start = cycle;
    while (r_beats < 40 && cycle - start < WAIT_LIMIT)
      step();
    cold_reset();
    if (io_busy || axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || desc_free != 2'd2 || !drain_done)
      fail("cold reset left state behind");
    resync_reference();
    release_bank(0);
    push(make(32'h0920_0000, 32'h100, 16, 4, 0, 0, 0, 0, 0));
    push(make(32'h0930_0000, 32'h100, 16, 4, 16, 0, 1, 0, 0));
    wait_idle("cold");
    compare_all("cold");
    end_test("cold");
  endtask

  task automatic test_descriptors();
    descriptor_t cases [$];
    begin_test("descriptors");
    cases.push_back(make(32'h1000_0008, 32'h100, 8, 8, 0, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h104, 8, 8, 0, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h100, 0, 8, 0, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h100, 8, 0, 0, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h100, 1025, 1, 0, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h100, 1024, 1, 0, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h100, 1024, 1, 1, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h100, 8, 127, 1, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h100, 8, 128, 1, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h100, 1, 8, 127, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h100, 1, 9, 127, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h100, 2047, 2047, 0, 0, 0, 0, 0));
    cases.push_back(make(32'h1000_0000, 32'h100, 64, 1024, 0, 0, 0, 0, 0));
    foreach (cases[i]) begin
      drive(cases[i]);
      step();
      step();
      if (desc_bad !== expected_bad(cases[i]))
        fail($sformatf("descriptor case %0d: desc_bad %b, expected %b", i, desc_bad, expected_bad(cases[i])));
    end
    // queue accounting
    release_bank(0);
    set_memory(40, 100, 0);
    if (desc_free != 2'd2)
      fail("desc_free not 2 when empty");
    push(make(32'h1100_0000, 32'h100, 16, 8, 0, 0, 0, 0, 0));
    step();
    if (desc_free != 2'd1 || !io_busy)
      fail("desc_free not 1 with one transfer");
    push(make(32'h1110_0000, 32'h100, 16, 8, 32, 0, 0, 0, 0));
    step();
    if (desc_free != 2'd0)
      fail("desc_free not 0 with two transfers");
    wait_idle("descriptors");
    if (desc_free != 2'd2)
      fail("desc_free not 2 after the transfers");
    compare_all("descriptors");
    end_test("descriptors");
  endtask

  task automatic test_random(int count);
    logic [31:0] region;
    begin_test("random");
    regrant_delay[0] = 0;
    regrant_delay[1] = 0;
    region = 32'h2000_0000;
    for (int i = 0; i < count; i++) begin
      descriptor_t d;
      int extent;
      if (i % 8 == 0)
        set_memory($urandom_range(100, 1), $urandom_range(100, 50), $urandom_range(30, 0));
      regrant_delay[0] = $urandom_range(20, 0);
      regrant_delay[1] = $urandom_range(20, 0);
      grant_lag = $urandom_range(3, 0);
      d.first_row = $urandom_range(127, 0);
      d.row_beats = $urandom_range(3, 0) == 0 ? $urandom_range(300, 1) : $urandom_range(20, 1);
      extent = 1024 - d.first_row * 8;
      if (d.row_beats > extent)
        d.row_beats = extent;
      d.row_count = $urandom_range(extent / d.row_beats, 1);
      if (d.row_count > 40)
        d.row_count = 40;
      d.stride = 32'($urandom_range(64, 0)) << 4;
      if ($urandom_range(3, 0) == 0)
        d.stride = -d.stride;
      d.base = region + (32'($urandom_range(255, 0)) << 4);
      d.bank = $urandom_range(1, 0);
      d.dir = $urandom_range(1, 0);
      d.ret = $urandom_range(1, 0);
      d.ordered = $urandom_range(4, 0) == 0;
      region += 32'h0010_0000;
      if (!owner[d.bank] && !bank_grant[d.bank] && $urandom_range(1, 0) == 0)
        release_bank(d.bank);
      push(d);
      if ($urandom_range(3, 0) == 0) begin
        if (!owner[0])
          release_bank(0);
        if (!owner[1])
          release_bank(1);
      end
    end
    // let everything finish
    begin
      longint start;
      start = cycle;
      while (io_busy && cycle - start < WAIT_LIMIT) begin
        step();
        if (!owner[0] && !bank_grant[0])
          release_bank(0);
        if (!owner[1] && !bank_grant[1])
          release_bank(1);
      end
    end
    wait_idle("random");
    regrant_delay[0] = -1;
    regrant_delay[1] = -1;
    grant_lag = 0;
    compare_all("random");
    end_test("random");
  endtask

  initial begin
    string trace_file;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    if ($value$plusargs("trace=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(0, io_channel_tb);
    end
    void'($urandom(seed));
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 8; p++) begin
        for (int r = 0; r < 128; r++) begin
          u_bank.mem[b][p][r] = bank_pattern(b, p, r, seed);
          ref_bank[b][p][r] = bank_pattern(b, p, r, seed);
        end
      end
    end
    repeat (5) step();
    rst = 1'b0;
    cold = 1'b0;
    step();

    test_reset_state();

    test_descriptors();
    test_basic();
    test_gather_rate();
    test_scatter_rate();
    test_long_pressure();
    test_short_rows();
    test_boundaries();
    test_same_bank();
    test_wait_release();
    test_ordered();
    test_errors();
    test_drain_gather();
    test_drain_scatter();
    test_drain_idle();
    test_cold();
    test_random(40);

    if (error_total() != errors_before) begin
      $display("FAIL outside the tests (%0d errors)", error_total() - errors_before);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
