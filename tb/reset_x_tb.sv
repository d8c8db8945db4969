`timescale 1ns/1ps
// Control outputs known after reset from an all-X start: simd_array, or lane_pair (RESET_X_PARTITION)

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 300;
  localparam realtime SKEW = 0.05;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic reset_asserted = 1'b1;
  logic fabric_reset_asserted = 1'b1;
  longint cycle = 0;

`ifdef RESET_X_PARTITION
  localparam int CONTROLS = 2;
  localparam string LEVEL = "lane_pair";

  logic io_rvalid;
  logic [127:0] io_rdata;
  logic red_valid;
  logic [2:0] red_op;
  logic red_active;
  logic red_lane;
  logic [31:0] red_data;
  logic [31:0] nb_lo_out;
  logic [31:0] nb_hi_out;
  logic [7:0] scan_out;

  lane_pair dut (
    .clk(clk),
    .rst(reset_asserted),
    .bc_valid(1'b0),
    .bc_op(35'd0),
    .bc_asel(3'd0),
    .bc_scalar(32'd0),
    .io_valid(1'b0),
    .io_write(1'b0),
    .io_part(3'd0),
    .io_bank(1'b0),
    .io_row(7'd0),
    .io_wdata(128'd0),
    .io_rvalid(io_rvalid),
    .io_rdata(io_rdata),
    .red_valid(red_valid),
    .red_op(red_op),
    .red_active(red_active),
    .red_lane(red_lane),
    .red_data(red_data),
    .nb_lo_in(32'd0),
    .nb_lo_out(nb_lo_out),
    .nb_hi_in(32'd0),
    .nb_hi_out(nb_hi_out),
    .part_id(3'd0),
    .chain_lo_end(1'b1),
    .chain_hi_end(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] controls = {red_valid, io_rvalid};
  string control_names [CONTROLS] = '{"io_rvalid", "red_valid"};

  task automatic note_data();
    note("io_rdata", $countbits(io_rdata, 1'bx, 1'bz));
    note("red_op", $countbits(red_op, 1'bx, 1'bz));
    note("red_active", $countbits(red_active, 1'bx, 1'bz));
    note("red_lane", $countbits(red_lane, 1'bx, 1'bz));
    note("red_data", $countbits(red_data, 1'bx, 1'bz));
    note("nb_lo_out", $countbits(nb_lo_out, 1'bx, 1'bz));
    note("nb_hi_out", $countbits(nb_hi_out, 1'bx, 1'bz));
  endtask
`else
  localparam int CONTROLS = 10;
  localparam string LEVEL = "simd_array";

  logic [73:0] scan_out;
  logic op_ready;
  logic res_valid;
  logic [31:0] res_data;
  logic [3:0] res_lane;
  logic res_none;
  logic axi_awvalid;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bready;
  logic axi_arvalid;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  simd_array dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(!reset_asserted),
    .hresetn(!fabric_reset_asserted),
    .axi_aresetn(!reset_asserted),
    .scan_en(1'b0),
    .scan_in(74'd0),
    .scan_out(scan_out),
    .op_valid(1'b0),
    .op_ready(op_ready),
    .op_data(64'd0),
    .op_scalar(32'd0),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_lane(res_lane),
    .res_none(res_none),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bresp(2'b00),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata(128'd0),
    .axi_rresp(2'b00),
    .axi_rlast(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(8'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  wire [CONTROLS-1:0] controls = {ahb_hresp, ahb_hreadyout, axi_rready, axi_arvalid, axi_bready, axi_wlast, axi_wvalid,
                                  axi_awvalid, res_valid, op_ready};
  string control_names [CONTROLS] = '{"op_ready", "res_valid", "axi_awvalid", "axi_wvalid", "axi_wlast",
                                      "axi_bready", "axi_arvalid", "axi_rready", "ahb_hreadyout", "ahb_hresp"};

  task automatic note_data();
    note("res_data", $countbits(res_data, 1'bx, 1'bz));
    note("res_lane", $countbits(res_lane, 1'bx, 1'bz));
    note("res_none", $countbits(res_none, 1'bx, 1'bz));
    note("axi_awaddr", $countbits(axi_awaddr, 1'bx, 1'bz));
    note("axi_awlen", $countbits(axi_awlen, 1'bx, 1'bz));
    note("axi_wdata", $countbits(axi_wdata, 1'bx, 1'bz));
    note("axi_wstrb", $countbits(axi_wstrb, 1'bx, 1'bz));
    note("axi_araddr", $countbits(axi_araddr, 1'bx, 1'bz));
    note("axi_arlen", $countbits(axi_arlen, 1'bx, 1'bz));
    note("ahb_hrdata", $countbits(ahb_hrdata, 1'bx, 1'bz));
    note("scan_out", $countbits(scan_out, 1'bx, 1'bz));
  endtask
`endif

  task automatic note(input string name, input int unknown_bits);
    if (unknown_bits > 0)
      $display("note: data output %s has %0d unknown bits", name, unknown_bits);
  endtask

  int unknown_cycles [CONTROLS];
  longint known_from = -1;
  int misses = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // From the release of the resets on, every control output must be 0 or 1
  // at every clk edge. Before it, only the first cycle with all of them
  // known is noted.
  always @(posedge clk) begin
    if (!$isunknown(controls) && known_from < 0)
      known_from = cycle;
    if ($isunknown(controls))
      known_from = -1;
    if (!reset_asserted && !fabric_reset_asserted)
      for (int i = 0; i < CONTROLS; i++)
        if ($isunknown(controls[i])) begin
          if (unknown_cycles[i] == 0)
            $display("FAIL %s %s is %b in cycle %0d after reset", LEVEL, control_names[i], controls[i], cycle);
          unknown_cycles[i]++;
        end
  end

  initial begin
    fork
      forever begin
        #0.5555;
        clk = ~clk;
      end
      forever begin
        #1.111;
        hclk = ~hclk;
      end
    join_none

    // resets low for 16 clk cycles, the fabric reset released on an hclk edge
    repeat (RESET_CYCLES) @(posedge clk);
    #(SKEW);
    reset_asserted = 1'b0;
    $display("reset released at %0t", $realtime);
    @(posedge hclk);
    #(SKEW);
    fabric_reset_asserted = 1'b0;

    repeat (RUN_CYCLES) @(posedge clk);
    #(SKEW);

    for (int i = 0; i < CONTROLS; i++)
      if (unknown_cycles[i] > 0)
        misses++;
    // Data outputs may stay unknown until first written; they are listed, not judged.
    note_data();
    $display("FIGURE %s_controls_known_from_cycle %0d", LEVEL, known_from);
    $display("FIGURE %s_unknown_controls %0d", LEVEL, misses);
    if (misses == 0 && known_from >= 0)
      $display("PASS reset-x %s: %0d control outputs known from cycle %0d to %0d", LEVEL, CONTROLS, known_from, cycle);
    else
      $display("FAIL reset-x %s: %0d control outputs unknown after reset", LEVEL, misses);
    $finish;
  end

endmodule
