// I/O channel: AXI4 master that moves descriptor transfers between the NoC
// and the I/O bank. Descriptors wait in a 2-entry queue and keep their slot
// until every address, bank access and response of the transfer is done.
// Addresses are issued in queue order as soon as the previous transfer's are
// out, while the data of each transfer waits for its bank's grant and for
// any older transfer on that bank. Gather beats and scatter bank reads share
// the one request bus, gather beats first.
module io_channel (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic drain_req,
  input  logic cold,
  output logic drain_done,
  input  logic desc_push,
  input  logic [31:0] desc_base,
  input  logic [31:0] desc_stride,
  input  logic [10:0] desc_row_beats,
  input  logic [10:0] desc_row_count,
  input  logic [6:0] desc_first_row,
  input  logic desc_bank,
  input  logic desc_dir,
  input  logic desc_ret,
  input  logic desc_ordered,
  output logic desc_bad,
  output logic [1:0] desc_free,
  input  logic [1:0] bank_grant,
  output logic [1:0] bank_return,
  output logic io_busy,
  output logic wait_release,
  output logic err_axi,
  output logic io_valid,
  output logic io_write,
  output logic [2:0] io_part,
  output logic io_bank,
  output logic [6:0] io_row,
  output logic [127:0] io_wdata,
  input  logic io_rvalid,
  input  logic [127:0] io_rdata,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [31:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0] axi_wstrb,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0] axi_arlen,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast
);

  logic reset;

  assign reset = rst | cold;

  // descriptor check
  logic [21:0] desc_beats;
  logic [22:0] desc_extent;

  assign desc_beats = desc_row_beats * desc_row_count;
  assign desc_extent = {13'd0, desc_first_row, 3'd0} + {1'b0, desc_beats};
  assign desc_bad = (desc_base[3:0] != 4'd0) | (desc_stride[3:0] != 4'd0) | (desc_row_beats == 11'd0) | (desc_row_count == 11'd0) | (desc_row_beats > 11'd1024) | (desc_extent > 23'd1024);

  // queue slots
  logic head;
  logic push_slot;
  logic push;
  logic pop;
  logic [1:0] slot_valid;
  logic [1:0] slot_addr_done;
  logic [31:4] slot_base [2];
  logic [31:4] slot_stride [2];
  logic [10:0] slot_row_beats [2];
  logic [10:0] slot_row_count [2];
  logic [6:0] slot_first_row [2];
  logic slot_bank [2];
  logic slot_dir [2];
  logic slot_ret [2];
  logic slot_ordered [2];

  // Per slot: bank accesses still to issue (gather beats or bank reads),
  // bank reads still to return, and write bursts waiting for their response.
  logic [10:0] access_left [2];
  logic [10:0] return_left [2];
  logic [4:0] writes_open [2];

  assign push_slot = slot_valid[head] ? ~head : head;
  // The controller pushes only a good descriptor into a free entry; the
  // check of desc_bad is left out here to keep the multiplier off the slot
  // enables.
  assign push = desc_push & ~(&slot_valid);
  assign desc_free = 2'd2 - 2'(slot_valid[0]) - 2'(slot_valid[1]);
  assign io_busy = |slot_valid;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;
    logic [31:4] base;
    logic [31:4] stride;
    logic [10:0] row_beats;
    logic [10:0] row_count;
    logic [6:0] first_row;
    logic bank;
    logic dir;
    logic ret;
    logic ordered;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(push && push_slot == 1'(s)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      base <= desc_base[31:4];
      stride <= desc_stride[31:4];
      row_beats <= desc_row_beats;
      row_count <= desc_row_count;
      first_row <= desc_first_row;
      bank <= desc_bank;
      dir <= desc_dir;
      ret <= desc_ret;
      ordered <= desc_ordered;
    end

    assign slot_base[s] = base;
    assign slot_stride[s] = stride;
    assign slot_row_beats[s] = row_beats;
    assign slot_row_count[s] = row_count;
    assign slot_first_row[s] = first_row;
    assign slot_bank[s] = bank;
    assign slot_dir[s] = dir;
    assign slot_ret[s] = ret;
    assign slot_ordered[s] = ordered;
  end

  logic [1:0] slot_complete;

  for (genvar s = 0; s < 2; s++) begin : g_complete
    assign slot_complete[s] = slot_valid[s] & slot_addr_done[s] & (access_left[s] == 11'd0) & (return_left[s] == 11'd0) & (writes_open[s] == 5'd0);
  end

  assign pop = slot_complete[head];

  // oldest transfer with work of each kind
  logic [1:0] gather_pending;
  logic [1:0] scatter_pending;
  logic gather_any;
  logic scatter_any;
  logic gather_slot;
  logic scatter_slot;
  logic return_slot;
  logic response_slot;

  for (genvar s = 0; s < 2; s++) begin : g_pending
    assign gather_pending[s] = ~slot_dir[s] & (access_left[s] != 11'd0);
    assign scatter_pending[s] = slot_dir[s] & (access_left[s] != 11'd0);
  end

  assign gather_any = |gather_pending;
  assign scatter_any = |scatter_pending;
  assign gather_slot = gather_pending[head] ? head : ~head;
  assign scatter_slot = scatter_pending[head] ? head : ~head;
  assign return_slot = (return_left[head] != 11'd0) ? head : ~head;
  assign response_slot = (writes_open[head] != 5'd0) ? head : ~head;

  // bank permission
  // A returned bank stays closed until the grant has been seen low, because
  // the grant drops a cycle or more after bank_return.
  logic [1:0] bank_returned;
  logic [1:0] bank_open;
  logic head_clear;
  logic [1:0] slot_allowed;

  assign bank_open = bank_grant & ~bank_returned;

  // The head no longer needs its bank: all accesses issued and, with ret,
  // all scatter reads back. The request bus reaches a bank in order, so a
  // younger transfer may follow right behind the head's last access.
  assign head_clear = (access_left[head] == 11'd0) & (~slot_ret[head] | (return_left[head] == 11'd0));

  for (genvar s = 0; s < 2; s++) begin : g_allowed
    assign slot_allowed[s] = bank_open[slot_bank[s]] & ((1'(s) == head) | (slot_bank[head] != slot_bank[s]) | head_clear);
  end

  // R channel
  logic beat;
  logic beat_used;
  logic gather_last;
  logic gather_allowed;
  logic gather_next_allowed;
  logic [9:0] gather_index;

  assign beat = axi_rvalid & axi_rready;
  assign beat_used = beat & ~drain_req;
  assign gather_last = (access_left[gather_slot] == 11'd1);
  assign gather_allowed = gather_any & slot_allowed[gather_slot];

  // After the head gather's last beat the younger slot takes over the R
  // channel in the next cycle, before the registered state shows it.
  assign gather_next_allowed = (gather_slot == head) & gather_pending[~head] & bank_open[slot_bank[~head]] & ~(slot_ret[head] & (slot_bank[head] == slot_bank[~head]));

  always_ff @(posedge clk) begin
    if (reset)
      axi_rready <= 1'b0;
    else if (drain_req)
      axi_rready <= 1'b1;
    else if (beat && gather_last)
      axi_rready <= gather_next_allowed;
    else
      axi_rready <= gather_allowed;
  end

  always_ff @(posedge clk) begin
    if (reset)
      gather_index <= 10'd0;
    else if (beat_used)
      gather_index <= gather_last ? 10'd0 : gather_index + 10'd1;
  end

  // scatter bank reads
  logic read_go;
  logic read_credit;
  logic scatter_last;
  logic [9:0] scatter_index;

  assign read_go = scatter_any & slot_allowed[scatter_slot] & read_credit & ~drain_req & ~beat;
  assign scatter_last = (access_left[scatter_slot] == 11'd1);

  always_ff @(posedge clk) begin
    if (reset)
      scatter_index <= 10'd0;
    else if (read_go)
      scatter_index <= scatter_last ? 10'd0 : scatter_index + 10'd1;
  end

  // request bus root
  // Both rows are kept as sums of their own, so that synthesis does not share
  // one adder behind a select that axi_rvalid drives.
  (* keep *) logic [6:0] gather_row;
  (* keep *) logic [6:0] scatter_row;
  logic io_data_clk;

  assign gather_row = slot_first_row[gather_slot] + gather_index[9:3];
  assign scatter_row = slot_first_row[scatter_slot] + scatter_index[9:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      io_valid <= 1'b0;
      io_write <= 1'b0;
      io_part <= 3'd0;
      io_bank <= 1'b0;
      io_row <= 7'd0;
    end else begin
      io_valid <= beat_used | read_go;
      if (beat_used) begin
        io_write <= 1'b1;
        io_part <= gather_index[2:0];
        io_bank <= slot_bank[gather_slot];
        io_row <= gather_row;
      end else if (read_go) begin
        io_write <= 1'b0;
        io_part <= scatter_index[2:0];
        io_bank <= slot_bank[scatter_slot];
        io_row <= scatter_row;
      end
    end
  end

  clock_gate u_io_data_gate (
    .clk(clk),
    .enable(beat_used),
    .test_enable(scan_en),
    .gated_clk(io_data_clk)
  );

  always_ff @(posedge io_data_clk) begin
    io_wdata <= axi_rdata;
  end

  // bank return
  logic gather_done;
  logic scatter_done;
  logic [1:0] bank_return_next;

  assign gather_done = beat_used & gather_last & slot_ret[gather_slot];
  assign scatter_done = io_rvalid & (return_left[return_slot] == 11'd1) & slot_ret[return_slot];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_return_next[b] = (gather_done & (slot_bank[gather_slot] == 1'(b))) | (scatter_done & (slot_bank[return_slot] == 1'(b)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_return <= 2'b00;
      bank_returned <= 2'b00;
    end else begin
      bank_return <= bank_return_next;
      bank_returned <= bank_return_next | (bank_returned & bank_grant);
    end
  end

  // address issue
  logic addr_slot;
  logic gen_start;
  logic gen_active;
  logic burst_ready;
  logic burst_take;
  logic [31:4] burst_addr;
  logic [4:0] burst_len;
  logic burst_final;
  logic burst_write;
  logic [7:0] read_beats_open;
  logic [4:0] read_bursts_open;
  logic [4:0] write_bursts_open;
  logic read_room;
  logic write_room;

  // An ordered transfer starts only at the head, when every older transfer
  // has received all its R beats and B responses.
  assign gen_start = ~gen_active & slot_valid[addr_slot] & ~slot_addr_done[addr_slot] & (~slot_ordered[addr_slot] | (addr_slot == head));

  io_burst_gen u_burst_gen (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .start(gen_start),
    .base(slot_base[addr_slot]),
    .stride(slot_stride[addr_slot]),
    .row_beats(slot_row_beats[addr_slot]),
    .row_count(slot_row_count[addr_slot]),
    .active(gen_active),
    .burst_ready(burst_ready),
    .burst_take(burst_take),
    .burst_addr(burst_addr),
    .burst_len(burst_len),
    .burst_final(burst_final)
  );

  always_ff @(posedge clk) begin
    if (reset)
      burst_write <= 1'b0;
    else if (gen_start)
      burst_write <= slot_dir[addr_slot];
  end

  assign read_room = ~axi_arvalid & (read_bursts_open != 5'd16) & ({1'b0, read_beats_open} + {4'd0, burst_len} <= 9'd128);
  assign write_room = ~axi_awvalid & (write_bursts_open != 5'd16);
  assign burst_take = burst_ready & ~drain_req & (burst_write ? write_room : read_room);

  always_ff @(posedge clk) begin
    if (reset) begin
      addr_slot <= 1'b0;
      slot_addr_done <= 2'b00;
    end else begin
      if (burst_take && burst_final) begin
        addr_slot <= ~addr_slot;
        slot_addr_done[addr_slot] <= 1'b1;
      end
      if (pop)
        slot_addr_done[head] <= 1'b0;
    end
  end

  // AR and AW registers
  // Only the address bits above the beat and the low length bits are stored,
  // the rest of each field is always zero.
  logic [31:4] ar_addr;
  logic [3:0] ar_len;
  logic [31:4] aw_addr;
  logic [3:0] aw_len;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_arvalid <= 1'b0;
      ar_addr <= 28'd0;
      ar_len <= 4'd0;
    end else if (burst_take && !burst_write) begin
      axi_arvalid <= 1'b1;
      ar_addr <= burst_addr;
      ar_len <= 4'(burst_len - 5'd1);
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awvalid <= 1'b0;
      aw_addr <= 28'd0;
      aw_len <= 4'd0;
    end else if (burst_take && burst_write) begin
      axi_awvalid <= 1'b1;
      aw_addr <= burst_addr;
      aw_len <= 4'(burst_len - 5'd1);
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  assign axi_araddr = {ar_addr, 4'd0};
  assign axi_arlen = {4'd0, ar_len};
  assign axi_awaddr = {aw_addr, 4'd0};
  assign axi_awlen = {4'd0, aw_len};

  // B channel, registered before use
  logic b_seen;
  logic b_error;

  assign axi_bready = 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_seen <= 1'b0;
      b_error <= 1'b0;
      err_axi <= 1'b0;
    end else begin
      b_seen <= axi_bvalid;
      b_error <= axi_bvalid & axi_bresp[1];
      err_axi <= (beat & axi_rresp[1]) | b_error;
    end
  end

  // outstanding AXI work, counted from the raised VALID
  // Both next counts are formed ahead of the R handshake, which then only
  // selects one. The input arrives late in the cycle (its budget is 500 ps of
  // 1,111), and an adder behind it left no setup margin.
  logic [7:0] read_beats_next;
  logic [7:0] read_beats_next_less;
  logic [4:0] read_bursts_next;
  logic [4:0] read_bursts_next_less;

  assign read_beats_next = read_beats_open + ((burst_take && !burst_write) ? {3'd0, burst_len} : 8'd0);
  assign read_beats_next_less = read_beats_next - 8'd1;
  assign read_bursts_next = read_bursts_open + 5'(burst_take && !burst_write);
  assign read_bursts_next_less = read_bursts_next - 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_beats_open <= 8'd0;
      read_bursts_open <= 5'd0;
      write_bursts_open <= 5'd0;
    end else begin
      read_beats_open <= beat ? read_beats_next_less : read_beats_next;
      read_bursts_open <= (beat && axi_rlast) ? read_bursts_next_less : read_bursts_next;
      write_bursts_open <= write_bursts_open + 5'(burst_take & burst_write) - 5'(b_seen);
    end
  end

  // Bank reads in flight are not waited for: the core reset that starts the
  // drain also clears the request stations and the partitions, so their data
  // never comes back.
  assign drain_done = (read_beats_open == 8'd0) & (write_bursts_open == 5'd0);

  // slot progress
  logic access_slot;
  logic access_step;

  assign access_step = beat_used | read_go;
  assign access_slot = beat_used ? gather_slot : scatter_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
      slot_valid <= 2'b00;
    end else begin
      if (pop) begin
        head <= ~head;
        slot_valid[head] <= 1'b0;
      end
      if (push)
        slot_valid[push_slot] <= 1'b1;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_progress
    always_ff @(posedge clk) begin
      if (reset) begin
        access_left[s] <= 11'd0;
        return_left[s] <= 11'd0;
        writes_open[s] <= 5'd0;
      end else begin
        if (push && push_slot == 1'(s))
          access_left[s] <= desc_beats[10:0];
        else if (access_step && access_slot == 1'(s))
          access_left[s] <= access_left[s] - 11'd1;

        if (push && push_slot == 1'(s))
          return_left[s] <= desc_dir ? desc_beats[10:0] : 11'd0;
        else if (io_rvalid && return_slot == 1'(s))
          return_left[s] <= return_left[s] - 11'd1;

        writes_open[s] <= writes_open[s] + 5'(burst_take && burst_write && addr_slot == 1'(s)) - 5'(b_seen && response_slot == 1'(s));
      end
    end
  end

  // scatter write data
  io_write_channel u_write_channel (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .drain(drain_req),
    .read_issue(read_go),
    .read_credit(read_credit),
    .data_valid(io_rvalid),
    .data(io_rdata),
    .burst_push(burst_take & burst_write),
    .burst_len_m1(4'(burst_len - 5'd1)),
    .aw_pending(axi_awvalid & ~axi_awready),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast)
  );

  // status
  logic oldest_slot;

  assign oldest_slot = (access_left[head] != 11'd0) ? head : ~head;

  always_ff @(posedge clk) begin
    if (reset)
      wait_release <= 1'b0;
    else
      wait_release <= (access_left[oldest_slot] != 11'd0) & ~bank_open[slot_bank[oldest_slot]];
  end

endmodule
