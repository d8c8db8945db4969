`timescale 1ns/1ps
// Broadcast and reduction latency bench, measured on kept register names inside simd_array

// Register names; a netlist run may define its own forms of these.
`ifndef ISSUE_INPUT_VALID
`define ISSUE_INPUT_VALID dut.u_issue.in_valid
`endif
`ifndef LANE_REGISTER
`define LANE_REGISTER(part, lane, name) dut.part.lane.name
`endif

module latency_tb;

  import simd_pkg::*;

  localparam int BROADCAST_BOUND = 6;
  localparam int REDUCTION_BOUND = 8;
  localparam int PROBES = 4;
  localparam realtime SKEW = 0.05;

  real period_ns = 1.111;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic axi_aresetn = 1'b0;

  logic        op_valid;
  logic        op_ready;
  logic [63:0] op_data;
  logic [31:0] op_scalar;
  logic        res_valid;
  logic [31:0] res_data;
  logic [3:0]  res_lane;
  logic        res_none;
  logic [73:0] scan_out;

  // The I/O channel stays idle: every address is taken and no data or response ever comes back.
  logic         axi_awvalid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  simd_array dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .axi_aresetn   (axi_aresetn),
    .scan_en       (1'b0),
    .scan_in       (72'd0),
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
    .axi_awready   (1'b1),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bresp     (2'b00),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rdata     (128'd0),
    .axi_rresp     (2'b00),
    .axi_rlast     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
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

  // kept registers of the sixteen lanes, lane 2p even and 2p+1 odd in partition p
  logic        input_valid;
  logic [15:0] decode_valid;
  logic [15:0] reduction_valid;

  assign input_valid = `ISSUE_INPUT_VALID;

  assign decode_valid[0] = `LANE_REGISTER(u_part0, u_lane_even, d_valid);
  assign decode_valid[1] = `LANE_REGISTER(u_part0, u_lane_odd, d_valid);
  assign decode_valid[2] = `LANE_REGISTER(u_part1, u_lane_even, d_valid);
  assign decode_valid[3] = `LANE_REGISTER(u_part1, u_lane_odd, d_valid);
  assign decode_valid[4] = `LANE_REGISTER(u_part2, u_lane_even, d_valid);
  assign decode_valid[5] = `LANE_REGISTER(u_part2, u_lane_odd, d_valid);
  assign decode_valid[6] = `LANE_REGISTER(u_part3, u_lane_even, d_valid);
  assign decode_valid[7] = `LANE_REGISTER(u_part3, u_lane_odd, d_valid);
  assign decode_valid[8] = `LANE_REGISTER(u_part4, u_lane_even, d_valid);
  assign decode_valid[9] = `LANE_REGISTER(u_part4, u_lane_odd, d_valid);
  assign decode_valid[10] = `LANE_REGISTER(u_part5, u_lane_even, d_valid);
  assign decode_valid[11] = `LANE_REGISTER(u_part5, u_lane_odd, d_valid);
  assign decode_valid[12] = `LANE_REGISTER(u_part6, u_lane_even, d_valid);
  assign decode_valid[13] = `LANE_REGISTER(u_part6, u_lane_odd, d_valid);
  assign decode_valid[14] = `LANE_REGISTER(u_part7, u_lane_even, d_valid);
  assign decode_valid[15] = `LANE_REGISTER(u_part7, u_lane_odd, d_valid);

  assign reduction_valid[0] = `LANE_REGISTER(u_part0, u_lane_even, red_valid_m);
  assign reduction_valid[1] = `LANE_REGISTER(u_part0, u_lane_odd, red_valid_m);
  assign reduction_valid[2] = `LANE_REGISTER(u_part1, u_lane_even, red_valid_m);
  assign reduction_valid[3] = `LANE_REGISTER(u_part1, u_lane_odd, red_valid_m);
  assign reduction_valid[4] = `LANE_REGISTER(u_part2, u_lane_even, red_valid_m);
  assign reduction_valid[5] = `LANE_REGISTER(u_part2, u_lane_odd, red_valid_m);
  assign reduction_valid[6] = `LANE_REGISTER(u_part3, u_lane_even, red_valid_m);
  assign reduction_valid[7] = `LANE_REGISTER(u_part3, u_lane_odd, red_valid_m);
  assign reduction_valid[8] = `LANE_REGISTER(u_part4, u_lane_even, red_valid_m);
  assign reduction_valid[9] = `LANE_REGISTER(u_part4, u_lane_odd, red_valid_m);
  assign reduction_valid[10] = `LANE_REGISTER(u_part5, u_lane_even, red_valid_m);
  assign reduction_valid[11] = `LANE_REGISTER(u_part5, u_lane_odd, red_valid_m);
  assign reduction_valid[12] = `LANE_REGISTER(u_part6, u_lane_even, red_valid_m);
  assign reduction_valid[13] = `LANE_REGISTER(u_part6, u_lane_odd, red_valid_m);
  assign reduction_valid[14] = `LANE_REGISTER(u_part7, u_lane_even, red_valid_m);
  assign reduction_valid[15] = `LANE_REGISTER(u_part7, u_lane_odd, red_valid_m);

  longint cycle = 0;
  int misses = 0;
  bit measuring = 1'b0;
  longint input_cycle;
  longint decode_cycle [16];
  longint reduction_cycle [16];
  longint result_cycle;

  task automatic fail(input string text);
    misses++;
    $display("BENCH FAIL %s (cycle %0d)", text, cycle);
  endtask

  // first cycle in which each register holds the probe
  always @(posedge clk) begin
    cycle++;
    if (measuring) begin
      if (input_valid === 1'b1 && input_cycle < 0)
        input_cycle = cycle;
      for (int lane = 0; lane < 16; lane++) begin
        if (decode_valid[lane] === 1'b1 && decode_cycle[lane] < 0)
          decode_cycle[lane] = cycle;
        if (reduction_valid[lane] === 1'b1 && reduction_cycle[lane] < 0)
          reduction_cycle[lane] = cycle;
      end
      if (res_valid === 1'b1 && result_cycle < 0)
        result_cycle = cycle;
    end
  end

  task automatic clear_marks();
    input_cycle = -1;
    result_cycle = -1;
    for (int lane = 0; lane < 16; lane++) begin
      decode_cycle[lane] = -1;
      reduction_cycle[lane] = -1;
    end
  endtask

  // One reduction sent to an idle array; returns the two latencies, or -1 where a register never fired.
  task automatic probe(input logic [5:0] opcode, output int broadcast, output int reduction, output int lane_stages);
    logic [63:0] word;
    word = '0;
    word[F_OPCODE_LO +: 6] = opcode;
    word[F_ASEL_LO +: 3] = ASEL_LANE;
    clear_marks();
    measuring = 1'b1;
    u_op.push(word, '0);
    repeat (64) @(posedge clk);
    measuring = 1'b0;

    broadcast = -1;
    reduction = -1;
    lane_stages = -1;
    if (input_cycle < 0) begin
      fail("the op input register never held the operation");
      return;
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (decode_cycle[lane] < 0)
        fail($sformatf("lane %0d: decode register never valid", lane));
      else if (decode_cycle[lane] != decode_cycle[0])
        fail($sformatf("lane %0d decodes in cycle %0d, lane 0 in cycle %0d", lane, decode_cycle[lane], decode_cycle[0]));
      if (reduction_cycle[lane] < 0)
        fail($sformatf("lane %0d: reduction register never valid", lane));
      else if (reduction_cycle[lane] != reduction_cycle[0])
        fail($sformatf("lane %0d reduction register in cycle %0d, lane 0 in cycle %0d", lane, reduction_cycle[lane],
                       reduction_cycle[0]));
    end
    if (result_cycle < 0)
      fail("res_valid never rose");
    if (decode_cycle[0] >= 0)
      broadcast = int'(decode_cycle[0] - input_cycle);
    if (reduction_cycle[0] >= 0 && result_cycle >= 0)
      reduction = int'(result_cycle - reduction_cycle[0]);
    if (decode_cycle[0] >= 0 && reduction_cycle[0] >= 0)
      lane_stages = int'(reduction_cycle[0] - decode_cycle[0]);
  endtask

  initial begin
    int broadcast;
    int reduction;
    int lane_stages;
    int broadcast_most;
    int reduction_most;
    logic [5:0] opcodes [PROBES];

    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.111;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      forever begin
        #1.111;
        hclk = ~hclk;
      end
    join_none

    // resets
    repeat (24) @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    @(posedge hclk);
    #(SKEW);
    hresetn = 1'b1;
    for (int waited = 0; op_ready !== 1'b1; waited++) begin
      if (waited > 1000) begin
        fail("op_ready never rose after reset");
        $error("BENCH FAIL latency bench could not start");
        $finish;
      end
      @(posedge clk);
    end
    u_op.enable = 1'b1;

    opcodes = '{OP_RADD, OP_RIMAX, OP_RFMIN, OP_ROR};
    broadcast_most = 0;
    reduction_most = 0;
    for (int i = 0; i < PROBES; i++) begin
      probe(opcodes[i], broadcast, reduction, lane_stages);
      $display("probe %0d (opcode %h): broadcast %0d cycles, decode to reduction register %0d, reduction %0d cycles",
               i, opcodes[i], broadcast, lane_stages, reduction);
      if (broadcast > broadcast_most)
        broadcast_most = broadcast;
      if (reduction > reduction_most)
        reduction_most = reduction;
    end

    $display("FIGURE broadcast_cycles %0d", broadcast_most);
    $display("FIGURE reduction_cycles %0d", reduction_most);
    if (broadcast_most > BROADCAST_BOUND)
      fail($sformatf("broadcast takes %0d cycles, bound %0d", broadcast_most, BROADCAST_BOUND));
    if (reduction_most > REDUCTION_BOUND)
      fail($sformatf("reduction takes %0d cycles, bound %0d", reduction_most, REDUCTION_BOUND));
    if (misses + u_op.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses", misses + u_op.errors);
      $error("BENCH FAIL latency");
    end
    $finish;
  end

endmodule
