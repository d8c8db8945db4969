// AXI4 slave memory for the I/O channel unit test. Read data is taken when
// the AR is accepted and returned `latency` cycles later; a write burst is
// answered `latency` cycles after its last beat. READY signals drop at random
// below ready_percent, R beats pause at random with gap_percent, and every
// access inside [error_lo, error_hi) gets SLVERR on R and DECERR on B. The
// model checks the master's side of the protocol and counts what it sees.
module axi_memory_model
  import io_tb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  int latency,
  input  int ready_percent,
  input  int gap_percent,
  input  logic [31:0] error_lo,
  input  logic [31:0] error_hi,
  input  logic drain,
  input  logic awvalid,
  output logic awready,
  input  logic [31:0] awaddr,
  input  logic [7:0] awlen,
  input  logic wvalid,
  output logic wready,
  input  logic [127:0] wdata,
  input  logic [15:0] wstrb,
  input  logic wlast,
  output logic bvalid,
  input  logic bready,
  output logic [1:0] bresp,
  input  logic arvalid,
  output logic arready,
  input  logic [31:0] araddr,
  input  logic [7:0] arlen,
  output logic rvalid,
  input  logic rready,
  output logic [127:0] rdata,
  output logic [1:0] rresp,
  output logic rlast
);

  typedef struct {
    logic [127:0] data;
    logic [1:0] resp;
    logic last;
    longint due;
  } read_beat_t;

  typedef struct {
    logic [31:0] addr;
    int len;
    int beats_done;
    logic error;
  } write_burst_t;

  typedef struct {
    logic [1:0] resp;
    longint due;
  } response_t;

  logic [127:0] mem [logic [27:0]];
  read_beat_t read_queue [$];
  write_burst_t write_queue [$];
  response_t response_queue [$];

  int errors;
  longint cycle;
  int read_bursts_open;
  int read_beats_open;
  int write_bursts_open;
  int r_error_count;
  int b_error_count;
  int zero_strobe_beats;
  longint last_b_cycle;
  longint last_r_cycle;
  longint first_ar_cycle;
  int ar_count;

  // previous cycle, for the VALID stability rules
  logic prev_arvalid;
  logic prev_arready;
  logic [31:0] prev_araddr;
  logic [7:0] prev_arlen;
  logic prev_awvalid;
  logic prev_awready;
  logic [31:0] prev_awaddr;
  logic [7:0] prev_awlen;
  logic prev_wvalid;
  logic prev_wready;
  logic [127:0] prev_wdata;
  logic [15:0] prev_wstrb;
  logic prev_wlast;
  logic prev_drain;

  function automatic logic [127:0] word(logic [27:0] addr);
    if (mem.exists(addr))
      return mem[addr];
    return memory_pattern(addr);
  endfunction

  function automatic logic in_error_window(logic [31:0] addr);
    return addr >= error_lo && addr < error_hi;
  endfunction

  function automatic void fail(string message);
    $display("ERROR axi_memory_model cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic void check_address(string channel, logic [31:0] addr, logic [7:0] len);
    if (addr[3:0] != 4'd0)
      fail($sformatf("%s address %h not 16-byte aligned", channel, addr));
    if (len[7:4] != 4'd0)
      fail($sformatf("%s length %0d over 16 beats", channel, len + 1));
    if (32'(addr[11:0]) + 32'(len + 1) * 16 > 4096)
      fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, addr, len + 1));
  endfunction

  function automatic bit idle();
    return read_queue.size() == 0 && write_queue.size() == 0 && response_queue.size() == 0 && !rvalid && !bvalid;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  initial begin
    errors = 0;
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      read_queue.delete();
      write_queue.delete();
      response_queue.delete();
      read_bursts_open = 0;
      read_beats_open = 0;
      write_bursts_open = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      prev_arvalid = 1'b0;
      prev_awvalid = 1'b0;
      prev_wvalid = 1'b0;
      prev_drain = 1'b0;
    end else begin
      // stability of raised VALIDs
      if (prev_arvalid && !prev_arready && (!arvalid || araddr != prev_araddr || arlen != prev_arlen))
        fail("AR dropped or changed before its handshake");
      if (prev_awvalid && !prev_awready && (!awvalid || awaddr != prev_awaddr || awlen != prev_awlen))
        fail("AW dropped or changed before its handshake");
      if (prev_wvalid && !prev_wready && (!wvalid || wdata != prev_wdata || wstrb != prev_wstrb || wlast != prev_wlast))
        fail("W dropped or changed before its handshake");

      // read address
      if (arvalid && arready) begin
        check_address("AR", araddr, arlen);
        if (ar_count == 0)
          first_ar_cycle = cycle;
        ar_count++;
        read_bursts_open++;
        read_beats_open += int'(arlen) + 1;
        if (read_bursts_open > 16)
          fail("more than 16 read bursts outstanding");
        if (read_beats_open > 128)
          fail("more than 128 read beats outstanding");
        for (int k = 0; k <= int'(arlen); k++) begin
          read_beat_t beat;
          logic [31:0] addr;
          addr = araddr + 32'(k * 16);
          beat.data = word(addr[31:4]);
          beat.resp = in_error_window(addr) ? 2'b10 : 2'b00;
          beat.last = (k == int'(arlen));
          beat.due = cycle + longint'(latency);
          read_queue.push_back(beat);
        end
      end

      // write address, then data of the same cycle
      if (awvalid && awready) begin
        write_burst_t burst;
        check_address("AW", awaddr, awlen);
        burst.addr = awaddr;
        burst.len = int'(awlen) + 1;
        burst.beats_done = 0;
        burst.error = 1'b0;
        write_queue.push_back(burst);
        write_bursts_open++;
        if (write_bursts_open > 16)
          fail("more than 16 write bursts outstanding");
      end

      if (wvalid && wready) begin
        if (write_queue.size() == 0 || write_queue[0].beats_done == write_queue[0].len) begin
          fail("W beat before its AW");
        end else begin
          logic [31:0] addr;
          logic [127:0] merged;
          bit fresh;
          addr = write_queue[0].addr + 32'(write_queue[0].beats_done * 16);
          fresh = !(prev_wvalid && !prev_wready);
          if (wstrb != 16'hFFFF && wstrb != 16'h0000)
            fail($sformatf("partial strobe %h", wstrb));
          if (wstrb == 16'h0000 && !prev_drain)
            fail("zero strobe outside a drain");
          if (fresh && prev_drain && wstrb != 16'h0000)
            fail("beat raised during a drain has strobes");
          if (wstrb == 16'h0000)
            zero_strobe_beats++;
          merged = word(addr[31:4]);
          for (int i = 0; i < 16; i++) begin
            if (wstrb[i])
              merged[8*i +: 8] = wdata[8*i +: 8];
          end
          if (wstrb != 16'h0000)
            mem[addr[31:4]] = merged;
          if (in_error_window(addr))
            write_queue[0].error = 1'b1;
          write_queue[0].beats_done++;
          if (wlast != (write_queue[0].beats_done == write_queue[0].len))
            fail("WLAST on the wrong beat");
          if (write_queue[0].beats_done == write_queue[0].len) begin
            response_t response;
            response.resp = write_queue[0].error ? 2'b11 : 2'b00;
            response.due = cycle + longint'(latency);
            response_queue.push_back(response);
            write_queue.pop_front();
          end
        end
      end

      // R channel
      if (rvalid && rready) begin
        if (rresp != 2'b00)
          r_error_count++;
        if (rlast) begin
          read_bursts_open--;
        end
        read_beats_open--;
        last_r_cycle = cycle;
        void'(read_queue.pop_front());
      end
      if (!(rvalid && !rready)) begin
        if (read_queue.size() != 0 && read_queue[0].due <= cycle && !chance(gap_percent)) begin
          rvalid <= 1'b1;
          rdata <= read_queue[0].data;
          rresp <= read_queue[0].resp;
          rlast <= read_queue[0].last;
        end else begin
          rvalid <= 1'b0;
        end
      end

      // B channel
      if (bvalid && bready) begin
        if (bresp != 2'b00)
          b_error_count++;
        write_bursts_open--;
        last_b_cycle = cycle;
        void'(response_queue.pop_front());
      end
      if (!(bvalid && !bready)) begin
        if (response_queue.size() != 0 && response_queue[0].due <= cycle) begin
          bvalid <= 1'b1;
          bresp <= response_queue[0].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      arready <= chance(ready_percent);
      awready <= chance(ready_percent);
      wready <= chance(ready_percent);

      prev_arvalid = arvalid;
      prev_arready = arready;
      prev_araddr = araddr;
      prev_arlen = arlen;
      prev_awvalid = awvalid;
      prev_awready = awready;
      prev_awaddr = awaddr;
      prev_awlen = awlen;
      prev_wvalid = wvalid;
      prev_wready = wready;
      prev_wdata = wdata;
      prev_wstrb = wstrb;
      prev_wlast = wlast;
      prev_drain = drain;
    end
  end

endmodule
