// Reduction tree of the top: pair nodes, stations, quad nodes, root and the result register.
// Node placement follows the bus plan, so the three levels are also the
// stations of the reduction bus.
module red_tree
  import simd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [NUM_PARTS-1:0] part_valid,
  input  logic [NUM_PARTS-1:0][2:0] part_op,
  input  logic [NUM_PARTS-1:0] part_active,
  input  logic [NUM_PARTS-1:0] part_lane,
  input  logic [NUM_PARTS-1:0][31:0] part_data,
  output logic res_valid,
  output logic [31:0] res_data,
  output logic [3:0] res_lane,
  output logic res_none
);

  // pairs (P0,P1), (P2,P3), (P4,P5), (P6,P7)
  logic [3:0] pair_valid;
  logic [3:0][2:0] pair_op;
  logic [3:0] pair_active;
  logic [3:0][1:0] pair_lane;
  logic [3:0][31:0] pair_data;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    red_node #(.LANE_BITS(1)) u_node (
      .clk(clk),
      .scan_en(scan_en),
      .valid_in(part_valid[2*i]),
      .op_in(part_op[2*i]),
      .lo_active(part_active[2*i]),
      .lo_lane(part_lane[2*i]),
      .lo_data(part_data[2*i]),
      .hi_active(part_active[2*i+1]),
      .hi_lane(part_lane[2*i+1]),
      .hi_data(part_data[2*i+1]),
      .valid_out(pair_valid[i]),
      .op_out(pair_op[i]),
      .active_out(pair_active[i]),
      .lane_out(pair_lane[i]),
      .data_out(pair_data[i])
    );
  end

  // Pair-to-quad stations
  // The hop from the pair node at the far end of the arm to the quad node at
  // the inner corner is too long for one cycle, so every pair output takes
  // one station register and all lanes keep the same latency.
  logic [3:0] hop_valid;
  logic [3:0][2:0] hop_op;
  logic [3:0] hop_active;
  logic [3:0][1:0] hop_lane;
  logic [3:0][31:0] hop_data;

  for (genvar i = 0; i < 4; i++) begin : g_hop
    bcast_station #(.WIDTH(38)) u_station (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid(pair_valid[i]),
      .in_data({pair_op[i], pair_active[i], pair_lane[i], pair_data[i]}),
      .out_valid(hop_valid[i]),
      .out_data({hop_op[i], hop_active[i], hop_lane[i], hop_data[i]})
    );
  end

  // quads P0 to P3 and P4 to P7
  logic [1:0] quad_valid;
  logic [1:0][2:0] quad_op;
  logic [1:0] quad_active;
  logic [1:0][2:0] quad_lane;
  logic [1:0][31:0] quad_data;

  for (genvar j = 0; j < 2; j++) begin : g_quad
    red_node #(.LANE_BITS(2)) u_node (
      .clk(clk),
      .scan_en(scan_en),
      .valid_in(hop_valid[2*j]),
      .op_in(hop_op[2*j]),
      .lo_active(hop_active[2*j]),
      .lo_lane(hop_lane[2*j]),
      .lo_data(hop_data[2*j]),
      .hi_active(hop_active[2*j+1]),
      .hi_lane(hop_lane[2*j+1]),
      .hi_data(hop_data[2*j+1]),
      .valid_out(quad_valid[j]),
      .op_out(quad_op[j]),
      .active_out(quad_active[j]),
      .lane_out(quad_lane[j]),
      .data_out(quad_data[j])
    );
  end

  // root
  logic root_valid;
  logic [2:0] root_op;
  logic root_active;
  logic [3:0] root_lane;
  logic [31:0] root_data;

  red_node #(.LANE_BITS(3)) u_root (
    .clk(clk),
    .scan_en(scan_en),
    .valid_in(quad_valid[0]),
    .op_in(quad_op[0]),
    .lo_active(quad_active[0]),
    .lo_lane(quad_lane[0]),
    .lo_data(quad_data[0]),
    .hi_active(quad_active[1]),
    .hi_lane(quad_lane[1]),
    .hi_data(quad_data[1]),
    .valid_out(root_valid),
    .op_out(root_op),
    .active_out(root_active),
    .lane_out(root_lane),
    .data_out(root_data)
  );

  // Result register, holds its value between results. It is reset as a
  // whole, so no result port is unknown after reset.
  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(root_valid | rst),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      res_valid <= 1'b0;
    else
      res_valid <= root_valid;
  end

  always_ff @(posedge result_clk) begin
    if (rst) begin
      res_data <= 32'd0;
      res_lane <= 4'd0;
      res_none <= 1'b0;
    end else begin
      res_data <= root_data;
      res_lane <= root_lane;
      res_none <= ~root_active;
    end
  end

endmodule
