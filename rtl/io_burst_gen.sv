// Burst generator of the I/O channel. It walks the rows of one transfer and
// cuts them into INCR bursts of at most 16 beats that never cross 4 KB. Each
// burst takes two cycles: the length is worked out from registers in the first
// and the burst is offered in the second, so neither the length nor the next
// address adder sits on an AXI path.
module io_burst_gen (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,
  input  logic [31:4] base,
  input  logic [31:4] stride,
  input  logic [10:0] row_beats,
  input  logic [10:0] row_count,
  output logic active,
  output logic burst_ready,
  input  logic burst_take,
  output logic [31:4] burst_addr,
  output logic [4:0] burst_len,
  output logic burst_final
);

  // The descriptor inputs come from the queue slot and hold while active.
  logic prepared;
  logic row_end;
  logic [31:4] next_row_addr;
  logic [10:0] beats_left;
  logic [10:0] rows_left;

  // length of the next burst
  logic [4:0] row_cap;
  logic [8:0] to_boundary;
  logic [4:0] len_next;
  logic row_end_next;

  assign row_cap = (beats_left >= 11'd16) ? 5'd16 : beats_left[4:0];
  assign to_boundary = 9'd256 - {1'b0, burst_addr[11:4]};
  assign len_next = (to_boundary < {4'd0, row_cap}) ? to_boundary[4:0] : row_cap;
  assign row_end_next = ({6'd0, len_next} == beats_left);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      prepared <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      prepared <= 1'b0;
    end else if (burst_take) begin
      active <= ~burst_final;
      prepared <= 1'b0;
    end else if (active) begin
      prepared <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (active && !prepared) begin
      burst_len <= len_next;
      row_end <= row_end_next;
      burst_final <= row_end_next & (rows_left == 11'd1);
    end
  end

  assign burst_ready = active & prepared;

  // walk state
  // Start loads the base into both address registers and the second row's
  // address is added in the next cycle, so the row adder has a single input.
  logic walk_clk;
  logic fresh;
  logic [31:4] row_sum;

  always_ff @(posedge clk) begin
    if (rst)
      fresh <= 1'b0;
    else
      fresh <= start;
  end

  clock_gate u_walk_gate (
    .clk(clk),
    .enable(start | fresh | burst_take),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  assign row_sum = next_row_addr + stride;

  always_ff @(posedge walk_clk) begin
    if (start) begin
      burst_addr <= base;
      next_row_addr <= base;
      beats_left <= row_beats;
      rows_left <= row_count;
    end else if (fresh) begin
      next_row_addr <= row_sum;
    end else if (row_end) begin
      burst_addr <= next_row_addr;
      next_row_addr <= row_sum;
      beats_left <= row_beats;
      rows_left <= rows_left - 11'd1;
    end else begin
      burst_addr <= burst_addr + 28'(burst_len);
      beats_left <= beats_left - 11'(burst_len);
    end
  end

endmodule
