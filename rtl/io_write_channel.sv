// Scatter write path of the I/O channel. Bank reads return in order into a
// 16-entry data FIFO, and a read is only issued while a FIFO slot is free,
// counting the reads still in flight. Beats leave the FIFO through the W
// register in AW order, with the burst lengths kept in a second FIFO. During
// a drain every remaining beat of the raised bursts goes out with no strobes.
module io_write_channel (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic drain,
  input  logic read_issue,
  output logic read_credit,
  input  logic data_valid,
  input  logic [127:0] data,
  input  logic burst_push,
  input  logic [3:0] burst_len_m1,
  input  logic aw_pending,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0] axi_wstrb,
  output logic axi_wlast
);

  localparam int DEPTH = 16;

  // data FIFO
  logic [127:0] fifo_data [DEPTH];
  logic [3:0] fifo_write_ptr;
  logic [3:0] fifo_read_ptr;
  logic [4:0] fifo_count;
  logic [4:0] slots_used;
  logic fifo_pop;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [127:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(data_valid && fifo_write_ptr == 4'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= data;
    end

    assign fifo_data[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= 4'd0;
      fifo_read_ptr <= 4'd0;
      fifo_count <= 5'd0;
      slots_used <= 5'd0;
    end else begin
      if (data_valid)
        fifo_write_ptr <= fifo_write_ptr + 4'd1;
      if (fifo_pop)
        fifo_read_ptr <= fifo_read_ptr + 4'd1;
      fifo_count <= fifo_count + 5'(data_valid) - 5'(fifo_pop);
      slots_used <= slots_used + 5'(read_issue) - 5'(fifo_pop);
    end
  end

  assign read_credit = ~slots_used[4];

  // burst length FIFO, one entry per raised AW
  logic [3:0] len_data [DEPTH];
  logic [3:0] len_write_ptr;
  logic [3:0] len_read_ptr;
  logic [4:0] len_count;
  logic [3:0] beat_index;
  logic beat_last;
  logic burst_open;
  logic beat_ok;
  logic load;

  always_ff @(posedge clk) begin
    if (burst_push)
      len_data[len_write_ptr] <= burst_len_m1;
  end

  // The newest burst may still wait for its AW handshake. Its first beat is
  // held back until then, so that W never runs ahead of AW.
  assign burst_open = (len_count > 5'd1) | (len_count == 5'd1 & ~aw_pending);
  assign beat_ok = burst_open & (fifo_count != 5'd0 | drain);
  assign load = beat_ok & (~axi_wvalid | axi_wready);
  assign beat_last = (beat_index == len_data[len_read_ptr]);
  assign fifo_pop = load & ~drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      len_write_ptr <= 4'd0;
      len_read_ptr <= 4'd0;
      len_count <= 5'd0;
      beat_index <= 4'd0;
    end else begin
      if (burst_push)
        len_write_ptr <= len_write_ptr + 4'd1;
      if (load && beat_last)
        len_read_ptr <= len_read_ptr + 4'd1;
      len_count <= len_count + 5'(burst_push) - 5'(load & beat_last);
      if (load)
        beat_index <= beat_last ? 4'd0 : beat_index + 4'd1;
    end
  end

  // W register
  logic strobe;
  logic wdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      strobe <= 1'b0;
    end else if (load) begin
      axi_wvalid <= 1'b1;
      axi_wlast <= beat_last;
      strobe <= ~drain;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(fifo_pop),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    axi_wdata <= fifo_data[fifo_read_ptr];
  end

  assign axi_wstrb = {16{strobe}};

endmodule
