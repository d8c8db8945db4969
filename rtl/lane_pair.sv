// Partition of two lanes, placed eight times in the array. It registers every bus
// input once, shares the broadcast op between an even and an odd lane, serves I/O bank
// accesses addressed to its own part_id, and combines the two lanes' reduction values
// in one tree node whose register drives the red_* outputs.
module lane_pair
  import simd_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic bc_valid,
  input  logic [34:0] bc_op,
  input  logic [2:0] bc_asel,
  input  logic [31:0] bc_scalar,

  input  logic io_valid,
  input  logic io_write,
  input  logic [2:0] io_part,
  input  logic io_bank,
  input  logic [6:0] io_row,
  input  logic [127:0] io_wdata,
  output logic io_rvalid,
  output logic [127:0] io_rdata,

  output logic red_valid,
  output logic [2:0] red_op,
  output logic red_active,
  output logic red_lane,
  output logic [31:0] red_data,

  input  logic [31:0] nb_lo_in,
  output logic [31:0] nb_lo_out,
  input  logic [31:0] nb_hi_in,
  output logic [31:0] nb_hi_out,

  input  logic [2:0] part_id,
  input  logic chain_lo_end,
  input  logic chain_hi_end,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // reset stage
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // The partition number is registered like every bus input, so that the I/O match
  // and the lane index start from a register.
  logic [2:0] part_id_q;

  always_ff @(posedge clk) begin
    part_id_q <= part_id;
  end

  // broadcast input register
  // The bus carries only the fields that a lane uses: the issue unit has used up
  // repeat, stride and step.
  logic bc_valid_q;
  logic bc_clk;
  logic [34:0] bc_fields_q;
  logic [2:0] bc_asel_q;
  logic [31:0] bc_scalar_q;
  logic [63:0] bc_op_q;

  clock_gate u_bc_gate (
    .clk(clk),
    .enable(bc_valid),
    .test_enable(scan_en),
    .gated_clk(bc_clk)
  );

  // The valid bits are not reset here, because the lanes drop what arrives while
  // rst_q is high and so take an op from the first cycle that rst is low.
  always_ff @(posedge clk) begin
    bc_valid_q <= bc_valid;
  end

  always_ff @(posedge bc_clk) begin
    bc_fields_q <= bc_op;
    bc_asel_q <= bc_asel;
    bc_scalar_q <= bc_scalar;
  end

  assign bc_op_q = {6'd0, bc_asel_q, 20'd0, bc_fields_q};

  // I/O input register
  logic io_valid_q;
  logic io_clk;
  logic io_write_q;
  logic [2:0] io_part_q;
  logic io_bank_q;
  logic [6:0] io_row_q;
  logic [127:0] io_wdata_q;
  logic io_access;

  clock_gate u_io_gate (
    .clk(clk),
    .enable(io_valid),
    .test_enable(scan_en),
    .gated_clk(io_clk)
  );

  always_ff @(posedge clk) begin
    io_valid_q <= io_valid;
  end

  always_ff @(posedge io_clk) begin
    io_write_q <= io_write;
    io_part_q <= io_part;
    io_bank_q <= io_bank;
    io_row_q <= io_row;
    io_wdata_q <= io_wdata;
  end

  assign io_access = io_valid_q && !rst_q && (io_part_q == part_id_q);

  // lanes
  logic [63:0] even_bank0;
  logic [63:0] even_bank1;
  logic [63:0] odd_bank0;
  logic [63:0] odd_bank1;
  logic even_red_valid;
  logic [2:0] even_red_op;
  logic even_red_active;
  logic [31:0] even_red_value;
  logic odd_red_valid;
  logic [2:0] odd_red_op;
  logic odd_red_active;
  logic [31:0] odd_red_value;

  lane #(
    .ODD(1'b0)
  ) u_lane_even (
    .clk(clk),
    .rst(rst_q),
    .scan_en(scan_en),
    .part_id(part_id_q),
    .chain_end(chain_lo_end),
    .bc_valid(bc_valid_q),
    .bc_op(bc_op_q),
    .bc_scalar(bc_scalar_q),
    .io_access(io_access),
    .io_write(io_write_q),
    .io_bank(io_bank_q),
    .io_row(io_row_q),
    .io_wdata(io_wdata_q[63:0]),
    .bank0_rdata(even_bank0),
    .bank1_rdata(even_bank1),
    .nb_outer_in(nb_lo_in),
    .nb_pair_in(nb_hi_out),
    .nb_out(nb_lo_out),
    .red_valid(even_red_valid),
    .red_op(even_red_op),
    .red_active(even_red_active),
    .red_value(even_red_value)
  );

  lane #(
    .ODD(1'b1)
  ) u_lane_odd (
    .clk(clk),
    .rst(rst_q),
    .scan_en(scan_en),
    .part_id(part_id_q),
    .chain_end(chain_hi_end),
    .bc_valid(bc_valid_q),
    .bc_op(bc_op_q),
    .bc_scalar(bc_scalar_q),
    .io_access(io_access),
    .io_write(io_write_q),
    .io_bank(io_bank_q),
    .io_row(io_row_q),
    .io_wdata(io_wdata_q[127:64]),
    .bank0_rdata(odd_bank0),
    .bank1_rdata(odd_bank1),
    .nb_outer_in(nb_hi_in),
    .nb_pair_in(nb_lo_out),
    .nb_out(nb_hi_out),
    .red_valid(odd_red_valid),
    .red_op(odd_red_op),
    .red_active(odd_red_active),
    .red_value(odd_red_value)
  );

  // scatter return
  // Read data leaves one cycle after the bank access and is zero otherwise, so the
  // top can OR the partitions together.
  logic scatter_q;
  logic scatter_bank_q;
  logic scatter_done;
  logic rdata_load;
  logic rdata_clk;

  assign scatter_done = scatter_q && !rst_q;

  always_ff @(posedge clk) begin
    if (rst_q)
      scatter_q <= 1'b0;
    else
      scatter_q <= io_access && !io_write_q;
  end

  always_ff @(posedge clk) begin
    scatter_bank_q <= io_bank_q;
    io_rvalid <= scatter_done;
  end

  assign rdata_load = scatter_done || io_rvalid || rst_q;

  clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!scatter_done)
      io_rdata <= '0;
    else if (scatter_bank_q)
      io_rdata <= {odd_bank1, even_bank1};
    else
      io_rdata <= {odd_bank0, even_bank0};
  end

  // partition reduction node
  // Both lanes raise their reduction valid together.
  logic [1:0] red_lane_out;

  red_node #(
    .LANE_BITS(1)
  ) u_red_node (
    .clk(clk),
    .scan_en(scan_en),
    .valid_in(even_red_valid || odd_red_valid),
    .op_in(even_red_op),
    .lo_active(even_red_active),
    .lo_lane(1'b0),
    .lo_data(even_red_value),
    .hi_active(odd_red_active),
    .hi_lane(1'b0),
    .hi_data(odd_red_value),
    .valid_out(red_valid),
    .op_out(red_op),
    .active_out(red_active),
    .lane_out(red_lane_out),
    .data_out(red_data)
  );

  assign red_lane = red_lane_out[1];

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
