`timescale 1ns/1ps
// AXI4 slave memory of 1 MiB with latency, back-pressure, error injection and master protocol checks
module axi_slave_mem (
  input  logic         clk,
  input  logic         aresetn,
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int WORDS = 65536;
  localparam int MAX_LATENCY = 100;
  localparam int MAX_READ_BURSTS = 16;
  localparam int MAX_READ_BEATS = 128;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // strobe rules for a W beat, fixed when the beat is first presented
  localparam int STROBE_ONES = 0;
  localparam int STROBE_ANY = 1;
  localparam int STROBE_ZERO = 2;

  typedef struct {
    logic [31:0] addr;
    int          beats;
    int          done;
    longint      ready_at;
    bit          error;
  } burst_t;

  logic [127:0] mem [0:WORDS-1];

  // settings, written by the testbench
  int unsigned seed = 1;
  int read_latency_min = 8;
  int read_latency_max = 8;
  int write_latency_min = 4;
  int write_latency_max = 4;
  int ready_percent = 100;
  int valid_percent = 100;
  logic [31:0] error_base = '0;
  logic [31:0] error_limit = '0;
  int strobe_rule = STROBE_ONES;
  bit checks_on = 1'b0;
  bit trace = 1'b0;

  // counters and logs, read by the testbench
  longint cycle = 0;
  longint r_beats = 0;
  longint w_beats = 0;
  longint b_responses = 0;
  longint ar_bursts = 0;
  longint aw_bursts = 0;
  int error_handshakes = 0;
  realtime last_error_time = 0.0;
  realtime last_idle_time = 0.0;
  int read_beats_out = 0;
  int write_bursts_out = 0;
  int errors = 0;
  logic [39:0] ar_log [$];
  logic [39:0] aw_log [$];

  burst_t reads [$];
  burst_t writes [$];
  burst_t responses [$];

  int unsigned random_state = 1;
  int reset_edges = 0;
  bit ar_waiting = 1'b0;
  bit aw_waiting = 1'b0;
  bit w_waiting = 1'b0;
  logic [39:0] ar_held;
  logic [39:0] aw_held;
  logic [144:0] w_held;
  int w_beat_rule = STROBE_ONES;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL axi: %s (cycle %0d)", text, cycle);
  endtask

  task automatic reseed(input int unsigned value);
    seed = value;
    random_state = (value == 0) ? 32'h1234_5678 : value;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int latency(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit in_error_range(input logic [31:0] addr, input int beats);
    return (addr < error_limit) && (addr + 32'(beats * 16) > error_base);
  endfunction

  task automatic load(input string path);
    for (int i = 0; i < WORDS; i++)
      mem[i] = '0;
    $readmemh(path, mem);
  endtask

  task automatic forget();
    reads.delete();
    writes.delete();
    responses.delete();
    read_beats_out = 0;
    write_bursts_out = 0;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
  endtask

  // burst rules shared by both address channels
  task automatic check_address(input string channel, input logic [31:0] addr, input logic [7:0] len);
    if (addr[3:0] != 4'd0)
      fail($sformatf("%s address %h not 16-byte aligned", channel, addr));
    if (len > 8'd15)
      fail($sformatf("%s burst of %0d beats at %h, over 16", channel, len + 1, addr));
    if ({20'd0, addr[11:0]} + (32'(len) + 1) * 16 > 32'd4096)
      fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, addr, len + 1));
    if (addr >= 32'h0010_0000)
      fail($sformatf("%s address %h outside the 1 MiB memory", channel, addr));
  endtask

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = OKAY;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;

    if (!aresetn) begin
      // The NoC side is reset with the master, so every transaction is forgotten.
      forget();
      last_idle_time = $realtime;
      reset_edges++;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      if (checks_on && reset_edges > 2 && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0))
        fail("master VALID high during axi_aresetn");
    end else begin
      reset_edges = 0;

      if (checks_on) begin
        if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
          fail("unknown VALID or READY from the master");
        if (ar_waiting && !(arvalid === 1'b1 && {arlen, araddr} === ar_held))
          fail("AR dropped or changed before ARREADY");
        if (aw_waiting && !(awvalid === 1'b1 && {awlen, awaddr} === aw_held))
          fail("AW dropped or changed before AWREADY");
        if (w_waiting && !(wvalid === 1'b1 && {wlast, wstrb, wdata} === w_held))
          fail("W dropped or changed before WREADY");
      end

      // strobe rule of a newly presented W beat
      if (wvalid === 1'b1 && !w_waiting)
        w_beat_rule = strobe_rule;

      // read address
      if (arvalid === 1'b1 && arready) begin
        burst_t burst;
        check_address("AR", araddr, arlen);
        burst.addr = araddr;
        burst.beats = int'(arlen) + 1;
        burst.done = 0;
        burst.ready_at = cycle + latency(read_latency_min, read_latency_max);
        burst.error = in_error_range(araddr, burst.beats);
        if (checks_on && reads.size() + 1 > MAX_READ_BURSTS)
          fail($sformatf("%0d read bursts outstanding, over %0d", reads.size() + 1, MAX_READ_BURSTS));
        if (checks_on && read_beats_out + burst.beats > MAX_READ_BEATS)
          fail($sformatf("%0d read beats outstanding, over %0d", read_beats_out + burst.beats, MAX_READ_BEATS));
        if (trace)
          $display("axi %0d: AR %h len %0d", cycle, araddr, arlen);
        reads.push_back(burst);
        read_beats_out += burst.beats;
        ar_bursts++;
        ar_log.push_back({arlen, araddr});
      end

      // write address
      if (awvalid === 1'b1 && awready) begin
        burst_t burst;
        check_address("AW", awaddr, awlen);
        burst.addr = awaddr;
        burst.beats = int'(awlen) + 1;
        burst.done = 0;
        burst.ready_at = 0;
        burst.error = in_error_range(awaddr, burst.beats);
        if (trace)
          $display("axi %0d: AW %h len %0d", cycle, awaddr, awlen);
        writes.push_back(burst);
        write_bursts_out++;
        aw_bursts++;
        aw_log.push_back({awlen, awaddr});
      end

      // write data, after any address taken in the same cycle
      if (wvalid === 1'b1 && wready) begin
        if (writes.size() == 0) begin
          fail("W beat before its AW");
        end else begin
          logic [15:0] word;
          word = writes[0].addr[19:4] + 16'(writes[0].done);
          if (wlast !== (writes[0].done == writes[0].beats - 1))
            fail($sformatf("WLAST %b on beat %0d of %0d", wlast, writes[0].done + 1, writes[0].beats));
          case (w_beat_rule)
            STROBE_ONES:
              if (wstrb !== 16'hffff)
                fail($sformatf("WSTRB %h outside a reset drain", wstrb));
            STROBE_ZERO:
              if (wstrb !== 16'h0000)
                fail($sformatf("WSTRB %h on a drain beat", wstrb));
            default:
              if (wstrb !== 16'hffff && wstrb !== 16'h0000)
                fail($sformatf("partial WSTRB %h", wstrb));
          endcase
          for (int i = 0; i < 16; i++)
            if (wstrb[i] === 1'b1)
              mem[word][8*i +: 8] = wdata[8*i +: 8];
          if (trace)
            $display("axi %0d: W %0d of %0d strobes %h last %b", cycle, writes[0].done + 1, writes[0].beats, wstrb, wlast);
          w_beats++;
          writes[0].done++;
          if (writes[0].done == writes[0].beats) begin
            burst_t response;
            response = writes.pop_front();
            response.ready_at = cycle + latency(write_latency_min, write_latency_max);
            responses.push_back(response);
          end
        end
      end

      // write response
      if (bvalid && bready === 1'b1) begin
        burst_t response;
        response = responses.pop_front();
        if (trace)
          $display("axi %0d: B", cycle);
        b_responses++;
        write_bursts_out--;
        if (response.error) begin
          error_handshakes++;
          last_error_time = $realtime;
        end
      end

      // read data
      if (rvalid && rready === 1'b1) begin
        if (trace && rlast)
          $display("axi %0d: R last", cycle);
        r_beats++;
        read_beats_out--;
        if (reads[0].error) begin
          error_handshakes++;
          last_error_time = $realtime;
        end
        reads[0].done++;
        if (reads[0].done == reads[0].beats)
          void'(reads.pop_front());
      end

      // hold state of the master's channels
      ar_waiting = (arvalid === 1'b1) && !arready;
      ar_held = {arlen, araddr};
      aw_waiting = (awvalid === 1'b1) && !awready;
      aw_held = {awlen, awaddr};
      w_waiting = (wvalid === 1'b1) && !wready;
      w_held = {wlast, wstrb, wdata};

      if (reads.size() == 0 && writes.size() == 0 && responses.size() == 0 && arvalid !== 1'b1 && awvalid !== 1'b1)
        last_idle_time = $realtime;

      // next outputs
      arready <= chance(ready_percent);
      awready <= chance(ready_percent);
      wready <= chance(ready_percent);

      if (!(bvalid && bready !== 1'b1)) begin
        if (responses.size() != 0 && responses[0].ready_at <= cycle && chance(valid_percent)) begin
          bvalid <= 1'b1;
          bresp <= responses[0].error ? SLVERR : OKAY;
        end else begin
          bvalid <= 1'b0;
          bresp <= OKAY;
        end
      end

      if (!(rvalid && rready !== 1'b1)) begin
        if (reads.size() != 0 && reads[0].ready_at <= cycle && chance(valid_percent)) begin
          rvalid <= 1'b1;
          rdata <= mem[reads[0].addr[19:4] + 16'(reads[0].done)];
          rresp <= reads[0].error ? SLVERR : OKAY;
          rlast <= (reads[0].done == reads[0].beats - 1);
        end else begin
          rvalid <= 1'b0;
          rresp <= OKAY;
          rlast <= 1'b0;
        end
      end
    end
  end

endmodule
