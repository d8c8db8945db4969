// Top level of the 16-lane SIMD array: issue unit, I/O channel, AHB control,
// the eight lane_pair partitions and the long buses between them. Every bus
// between the hub and the partitions has STATIONS register stages, one per
// group of partitions (east P0 to P2, west P3 to P7) and the rest in the hub,
// so all partitions see the same latency. The reduction tree nodes are the
// stations of the reduction bus.
module simd_array
  import simd_pkg::*;
(
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic axi_aresetn,

  input  logic scan_en,
  input  logic [73:0] scan_in,
  output logic [73:0] scan_out,

  input  logic op_valid,
  output logic op_ready,
  input  logic [63:0] op_data,
  input  logic [31:0] op_scalar,

  output logic res_valid,
  output logic [31:0] res_data,
  output logic [3:0] res_lane,
  output logic res_none,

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
  input  logic axi_rlast,

  input  logic ahb_hsel,
  input  logic [7:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  // P0 to P2 lie east of the hub, P3 to P7 west of it
  localparam int EAST_PARTS = 3;
  localparam int WEST_PARTS = NUM_PARTS - EAST_PARTS;

  // broadcast word: op bits 34:0, asel and the scalar
  localparam int BC_BITS = 70;

  // resets
  logic core_rst;
  logic part_rst;
  logic io_rst;
  logic drain_req;
  logic cold;
  logic drain_done;
  logic core_rst_flag;
  logic core_rst_echo;
  logic fabric_rst_clk;
  logic core_rst_hclk;
  logic fabric_rst_flag;
  logic fabric_rst_echo;

  reset_ctrl u_reset (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .axi_aresetn(axi_aresetn),
    .drain_req(drain_req),
    .cold(cold),
    .drain_done(drain_done),
    .io_rst(io_rst),
    .core_rst(core_rst),
    .part_rst(part_rst),
    .core_rst_flag(core_rst_flag),
    .core_rst_echo(core_rst_echo),
    .fabric_rst_clk(fabric_rst_clk),
    .core_rst_hclk(core_rst_hclk),
    .fabric_rst_flag(fabric_rst_flag),
    .fabric_rst_echo(fabric_rst_echo)
  );

  // AHB slave and the command crossing
  logic [31:0] reg_base;
  logic [31:0] reg_stride;
  logic [10:0] reg_row_beats;
  logic [10:0] reg_row_count;
  logic [6:0] reg_first_row;
  logic reg_bank;
  logic reg_dir;
  logic reg_ret;
  logic reg_ordered;
  logic launch_ready;
  logic launch;
  logic [1:0] launch_kind;
  logic [4:0] launch_clear;
  logic answer_valid;
  logic answer_error;
  logic [13:0] answer_status;

  ahb_slave u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .desc_base(reg_base),
    .desc_stride(reg_stride),
    .desc_row_beats(reg_row_beats),
    .desc_row_count(reg_row_count),
    .desc_first_row(reg_first_row),
    .desc_bank(reg_bank),
    .desc_dir(reg_dir),
    .desc_ret(reg_ret),
    .desc_ordered(reg_ordered),
    .core_in_reset(core_rst_hclk),
    .launch_ready(launch_ready),
    .launch(launch),
    .launch_kind(launch_kind),
    .launch_clear(launch_clear),
    .answer_valid(answer_valid),
    .answer_error(answer_error),
    .answer_status(answer_status)
  );

  logic cmd_valid;
  logic [1:0] cmd_kind;
  logic [4:0] cmd_clear;
  logic [31:0] cmd_base;
  logic [31:0] cmd_stride;
  logic [10:0] cmd_row_beats;
  logic [10:0] cmd_row_count;
  logic [6:0] cmd_first_row;
  logic cmd_bank;
  logic cmd_dir;
  logic cmd_ret;
  logic cmd_ordered;
  logic reply_error;
  logic [13:0] reply_status;

  cmd_crossing u_cross (
    .hclk(hclk),
    .clk(clk),
    .scan_en(scan_en),
    .hresetn(hresetn),
    .fabric_rst_flag(fabric_rst_flag),
    .fabric_rst_echo(fabric_rst_echo),
    .core_rst_hclk(core_rst_hclk),
    .launch(launch),
    .launch_kind(launch_kind),
    .launch_clear(launch_clear),
    .desc_base(reg_base),
    .desc_stride(reg_stride),
    .desc_row_beats(reg_row_beats),
    .desc_row_count(reg_row_count),
    .desc_first_row(reg_first_row),
    .desc_bank(reg_bank),
    .desc_dir(reg_dir),
    .desc_ret(reg_ret),
    .desc_ordered(reg_ordered),
    .launch_ready(launch_ready),
    .answer_valid(answer_valid),
    .answer_error(answer_error),
    .answer_status(answer_status),
    .core_rst_flag(core_rst_flag),
    .core_rst_echo(core_rst_echo),
    .fabric_rst_clk(fabric_rst_clk),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_clear(cmd_clear),
    .cmd_base(cmd_base),
    .cmd_stride(cmd_stride),
    .cmd_row_beats(cmd_row_beats),
    .cmd_row_count(cmd_row_count),
    .cmd_first_row(cmd_first_row),
    .cmd_bank(cmd_bank),
    .cmd_dir(cmd_dir),
    .cmd_ret(cmd_ret),
    .cmd_ordered(cmd_ordered),
    .reply_error(reply_error),
    .reply_status(reply_status)
  );

  // issue unit
  logic bc_valid;
  logic [63:0] bc_op;
  logic [31:0] bc_scalar;
  logic [1:0] bank_return;
  logic [1:0] bank_grant;
  logic op_idle;
  logic wait_bank;
  logic stack_overflow;
  logic stack_underflow;

  issue_unit u_issue (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .op_scalar(op_scalar),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_scalar(bc_scalar),
    .bank_return(bank_return),
    .bank_grant(bank_grant),
    .op_idle(op_idle),
    .wait_bank(wait_bank),
    .stack_overflow(stack_overflow),
    .stack_underflow(stack_underflow)
  );

  // command execution and status
  logic desc_push;
  logic desc_bad;
  logic [1:0] desc_free;
  logic io_busy;
  logic wait_release;
  logic err_axi;

  ctrl_core u_ctrl (
    .clk(clk),
    .rst(core_rst),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_clear(cmd_clear),
    .reply_error(reply_error),
    .reply_status(reply_status),
    .desc_push(desc_push),
    .desc_bad(desc_bad),
    .desc_free(desc_free),
    .io_busy(io_busy),
    .wait_release(wait_release),
    .err_axi(err_axi),
    .bank_grant(bank_grant),
    .op_idle(op_idle),
    .wait_bank(wait_bank),
    .stack_overflow(stack_overflow),
    .stack_underflow(stack_underflow),
    .res_valid(res_valid),
    .res_none(res_none)
  );

  // I/O channel
  logic io_valid;
  logic io_write;
  logic [2:0] io_part;
  logic io_bank;
  logic [6:0] io_row;
  logic [127:0] io_wdata;
  logic io_rvalid;
  logic [127:0] io_rdata;

  io_channel u_io (
    .clk(clk),
    .rst(io_rst),
    .scan_en(scan_en),
    .drain_req(drain_req),
    .cold(cold),
    .drain_done(drain_done),
    .desc_push(desc_push),
    .desc_base(cmd_base),
    .desc_stride(cmd_stride),
    .desc_row_beats(cmd_row_beats),
    .desc_row_count(cmd_row_count),
    .desc_first_row(cmd_first_row),
    .desc_bank(cmd_bank),
    .desc_dir(cmd_dir),
    .desc_ret(cmd_ret),
    .desc_ordered(cmd_ordered),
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

  // broadcast bus: hub station, spare hub stations, one station per group
  logic [STATIONS-2:0] bc_spine_valid;
  logic [STATIONS-2:0][BC_BITS-1:0] bc_spine_data;
  logic bc_east_valid;
  logic [BC_BITS-1:0] bc_east_data;
  logic bc_west_valid;
  logic [BC_BITS-1:0] bc_west_data;

  bcast_station #(.WIDTH(BC_BITS)) u_bc_hub (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(bc_valid),
    .in_data({bc_scalar, bc_op[F_ASEL_LO +: 3], bc_op[34:0]}),
    .out_valid(bc_spine_valid[0]),
    .out_data(bc_spine_data[0])
  );

  for (genvar s = 1; s < STATIONS - 1; s++) begin : g_bc_spare
    bcast_station #(.WIDTH(BC_BITS)) u_station (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .in_valid(bc_spine_valid[s-1]),
      .in_data(bc_spine_data[s-1]),
      .out_valid(bc_spine_valid[s]),
      .out_data(bc_spine_data[s])
    );
  end

  bcast_station #(.WIDTH(BC_BITS)) u_bc_east (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(bc_spine_valid[STATIONS-2]),
    .in_data(bc_spine_data[STATIONS-2]),
    .out_valid(bc_east_valid),
    .out_data(bc_east_data)
  );

  bcast_station #(.WIDTH(BC_BITS)) u_bc_west (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(bc_spine_valid[STATIONS-2]),
    .in_data(bc_spine_data[STATIONS-2]),
    .out_valid(bc_west_valid),
    .out_data(bc_west_data)
  );

  // I/O request bus, same tree as the broadcast
  logic [STATIONS-2:0] iq_spine_valid;
  logic [STATIONS-2:0] iq_spine_write;
  logic [STATIONS-2:0][2:0] iq_spine_part;
  logic [STATIONS-2:0] iq_spine_bank;
  logic [STATIONS-2:0][6:0] iq_spine_row;
  logic [STATIONS-2:0][127:0] iq_spine_wdata;
  logic [1:0] iq_group_valid;
  logic [1:0] iq_group_write;
  logic [1:0][2:0] iq_group_part;
  logic [1:0] iq_group_bank;
  logic [1:0][6:0] iq_group_row;
  logic [1:0][127:0] iq_group_wdata;

  io_station u_iq_hub (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(io_valid),
    .in_write(io_write),
    .in_part(io_part),
    .in_bank(io_bank),
    .in_row(io_row),
    .in_wdata(io_wdata),
    .out_valid(iq_spine_valid[0]),
    .out_write(iq_spine_write[0]),
    .out_part(iq_spine_part[0]),
    .out_bank(iq_spine_bank[0]),
    .out_row(iq_spine_row[0]),
    .out_wdata(iq_spine_wdata[0])
  );

  for (genvar s = 1; s < STATIONS - 1; s++) begin : g_iq_spare
    io_station u_station (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .in_valid(iq_spine_valid[s-1]),
      .in_write(iq_spine_write[s-1]),
      .in_part(iq_spine_part[s-1]),
      .in_bank(iq_spine_bank[s-1]),
      .in_row(iq_spine_row[s-1]),
      .in_wdata(iq_spine_wdata[s-1]),
      .out_valid(iq_spine_valid[s]),
      .out_write(iq_spine_write[s]),
      .out_part(iq_spine_part[s]),
      .out_bank(iq_spine_bank[s]),
      .out_row(iq_spine_row[s]),
      .out_wdata(iq_spine_wdata[s])
    );
  end

  io_station u_iq_east (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(iq_spine_valid[STATIONS-2]),
    .in_write(iq_spine_write[STATIONS-2]),
    .in_part(iq_spine_part[STATIONS-2]),
    .in_bank(iq_spine_bank[STATIONS-2]),
    .in_row(iq_spine_row[STATIONS-2]),
    .in_wdata(iq_spine_wdata[STATIONS-2]),
    .out_valid(iq_group_valid[0]),
    .out_write(iq_group_write[0]),
    .out_part(iq_group_part[0]),
    .out_bank(iq_group_bank[0]),
    .out_row(iq_group_row[0]),
    .out_wdata(iq_group_wdata[0])
  );

  io_station u_iq_west (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(iq_spine_valid[STATIONS-2]),
    .in_write(iq_spine_write[STATIONS-2]),
    .in_part(iq_spine_part[STATIONS-2]),
    .in_bank(iq_spine_bank[STATIONS-2]),
    .in_row(iq_spine_row[STATIONS-2]),
    .in_wdata(iq_spine_wdata[STATIONS-2]),
    .out_valid(iq_group_valid[1]),
    .out_write(iq_group_write[1]),
    .out_part(iq_group_part[1]),
    .out_bank(iq_group_bank[1]),
    .out_row(iq_group_row[1]),
    .out_wdata(iq_group_wdata[1])
  );

  // partition side of the buses
  logic [NUM_PARTS-1:0] part_bc_valid;
  logic [NUM_PARTS-1:0][34:0] part_bc_op;
  logic [NUM_PARTS-1:0][2:0] part_bc_asel;
  logic [NUM_PARTS-1:0][31:0] part_bc_scalar;
  logic [NUM_PARTS-1:0] part_io_valid;
  logic [NUM_PARTS-1:0] part_io_write;
  logic [NUM_PARTS-1:0][2:0] part_io_part;
  logic [NUM_PARTS-1:0] part_io_bank;
  logic [NUM_PARTS-1:0][6:0] part_io_row;
  logic [NUM_PARTS-1:0][127:0] part_io_wdata;
  logic [NUM_PARTS-1:0] part_io_rvalid;
  logic [NUM_PARTS-1:0][127:0] part_io_rdata;
  logic [NUM_PARTS-1:0] part_red_valid;
  logic [NUM_PARTS-1:0][2:0] part_red_op;
  logic [NUM_PARTS-1:0] part_red_active;
  logic [NUM_PARTS-1:0] part_red_lane;
  logic [NUM_PARTS-1:0][31:0] part_red_data;
  logic [NUM_PARTS-1:0][31:0] nb_lo_in;
  logic [NUM_PARTS-1:0][31:0] nb_lo_out;
  logic [NUM_PARTS-1:0][31:0] nb_hi_in;
  logic [NUM_PARTS-1:0][31:0] nb_hi_out;

  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_bus
    localparam int GROUP = (p < EAST_PARTS) ? 0 : 1;
    logic [BC_BITS-1:0] bc_word;

    assign part_bc_valid[p] = (GROUP == 0) ? bc_east_valid : bc_west_valid;
    assign bc_word = (GROUP == 0) ? bc_east_data : bc_west_data;
    assign part_bc_op[p] = bc_word[34:0];
    assign part_bc_asel[p] = bc_word[37:35];
    assign part_bc_scalar[p] = bc_word[BC_BITS-1:38];

    assign part_io_valid[p] = iq_group_valid[GROUP];
    assign part_io_write[p] = iq_group_write[GROUP];
    assign part_io_part[p] = iq_group_part[GROUP];
    assign part_io_bank[p] = iq_group_bank[GROUP];
    assign part_io_row[p] = iq_group_row[GROUP];
    assign part_io_wdata[p] = iq_group_wdata[GROUP];

    // The chain ends take the scalar inside the partition, so their open links are tied low.
    if (p == 0) begin : g_lo_end
      assign nb_lo_in[p] = 32'd0;
    end else begin : g_lo_link
      assign nb_lo_in[p] = nb_hi_out[p-1];
    end

    if (p == NUM_PARTS - 1) begin : g_hi_end
      assign nb_hi_in[p] = 32'd0;
    end else begin : g_hi_link
      assign nb_hi_in[p] = nb_lo_out[p+1];
    end
  end

  // partitions
  lane_pair u_part0 (
    .clk(clk),
    .rst(part_rst),
    .bc_valid(part_bc_valid[0]),
    .bc_op(part_bc_op[0]),
    .bc_asel(part_bc_asel[0]),
    .bc_scalar(part_bc_scalar[0]),
    .io_valid(part_io_valid[0]),
    .io_write(part_io_write[0]),
    .io_part(part_io_part[0]),
    .io_bank(part_io_bank[0]),
    .io_row(part_io_row[0]),
    .io_wdata(part_io_wdata[0]),
    .io_rvalid(part_io_rvalid[0]),
    .io_rdata(part_io_rdata[0]),
    .red_valid(part_red_valid[0]),
    .red_op(part_red_op[0]),
    .red_active(part_red_active[0]),
    .red_lane(part_red_lane[0]),
    .red_data(part_red_data[0]),
    .nb_lo_in(nb_lo_in[0]),
    .nb_lo_out(nb_lo_out[0]),
    .nb_hi_in(nb_hi_in[0]),
    .nb_hi_out(nb_hi_out[0]),
    .part_id(3'd0),
    .chain_lo_end(1'b1),
    .chain_hi_end(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  lane_pair u_part1 (
    .clk(clk),
    .rst(part_rst),
    .bc_valid(part_bc_valid[1]),
    .bc_op(part_bc_op[1]),
    .bc_asel(part_bc_asel[1]),
    .bc_scalar(part_bc_scalar[1]),
    .io_valid(part_io_valid[1]),
    .io_write(part_io_write[1]),
    .io_part(part_io_part[1]),
    .io_bank(part_io_bank[1]),
    .io_row(part_io_row[1]),
    .io_wdata(part_io_wdata[1]),
    .io_rvalid(part_io_rvalid[1]),
    .io_rdata(part_io_rdata[1]),
    .red_valid(part_red_valid[1]),
    .red_op(part_red_op[1]),
    .red_active(part_red_active[1]),
    .red_lane(part_red_lane[1]),
    .red_data(part_red_data[1]),
    .nb_lo_in(nb_lo_in[1]),
    .nb_lo_out(nb_lo_out[1]),
    .nb_hi_in(nb_hi_in[1]),
    .nb_hi_out(nb_hi_out[1]),
    .part_id(3'd1),
    .chain_lo_end(1'b0),
    .chain_hi_end(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  lane_pair u_part2 (
    .clk(clk),
    .rst(part_rst),
    .bc_valid(part_bc_valid[2]),
    .bc_op(part_bc_op[2]),
    .bc_asel(part_bc_asel[2]),
    .bc_scalar(part_bc_scalar[2]),
    .io_valid(part_io_valid[2]),
    .io_write(part_io_write[2]),
    .io_part(part_io_part[2]),
    .io_bank(part_io_bank[2]),
    .io_row(part_io_row[2]),
    .io_wdata(part_io_wdata[2]),
    .io_rvalid(part_io_rvalid[2]),
    .io_rdata(part_io_rdata[2]),
    .red_valid(part_red_valid[2]),
    .red_op(part_red_op[2]),
    .red_active(part_red_active[2]),
    .red_lane(part_red_lane[2]),
    .red_data(part_red_data[2]),
    .nb_lo_in(nb_lo_in[2]),
    .nb_lo_out(nb_lo_out[2]),
    .nb_hi_in(nb_hi_in[2]),
    .nb_hi_out(nb_hi_out[2]),
    .part_id(3'd2),
    .chain_lo_end(1'b0),
    .chain_hi_end(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  lane_pair u_part3 (
    .clk(clk),
    .rst(part_rst),
    .bc_valid(part_bc_valid[3]),
    .bc_op(part_bc_op[3]),
    .bc_asel(part_bc_asel[3]),
    .bc_scalar(part_bc_scalar[3]),
    .io_valid(part_io_valid[3]),
    .io_write(part_io_write[3]),
    .io_part(part_io_part[3]),
    .io_bank(part_io_bank[3]),
    .io_row(part_io_row[3]),
    .io_wdata(part_io_wdata[3]),
    .io_rvalid(part_io_rvalid[3]),
    .io_rdata(part_io_rdata[3]),
    .red_valid(part_red_valid[3]),
    .red_op(part_red_op[3]),
    .red_active(part_red_active[3]),
    .red_lane(part_red_lane[3]),
    .red_data(part_red_data[3]),
    .nb_lo_in(nb_lo_in[3]),
    .nb_lo_out(nb_lo_out[3]),
    .nb_hi_in(nb_hi_in[3]),
    .nb_hi_out(nb_hi_out[3]),
    .part_id(3'd3),
    .chain_lo_end(1'b0),
    .chain_hi_end(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  lane_pair u_part4 (
    .clk(clk),
    .rst(part_rst),
    .bc_valid(part_bc_valid[4]),
    .bc_op(part_bc_op[4]),
    .bc_asel(part_bc_asel[4]),
    .bc_scalar(part_bc_scalar[4]),
    .io_valid(part_io_valid[4]),
    .io_write(part_io_write[4]),
    .io_part(part_io_part[4]),
    .io_bank(part_io_bank[4]),
    .io_row(part_io_row[4]),
    .io_wdata(part_io_wdata[4]),
    .io_rvalid(part_io_rvalid[4]),
    .io_rdata(part_io_rdata[4]),
    .red_valid(part_red_valid[4]),
    .red_op(part_red_op[4]),
    .red_active(part_red_active[4]),
    .red_lane(part_red_lane[4]),
    .red_data(part_red_data[4]),
    .nb_lo_in(nb_lo_in[4]),
    .nb_lo_out(nb_lo_out[4]),
    .nb_hi_in(nb_hi_in[4]),
    .nb_hi_out(nb_hi_out[4]),
    .part_id(3'd4),
    .chain_lo_end(1'b0),
    .chain_hi_end(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32])
  );

  lane_pair u_part5 (
    .clk(clk),
    .rst(part_rst),
    .bc_valid(part_bc_valid[5]),
    .bc_op(part_bc_op[5]),
    .bc_asel(part_bc_asel[5]),
    .bc_scalar(part_bc_scalar[5]),
    .io_valid(part_io_valid[5]),
    .io_write(part_io_write[5]),
    .io_part(part_io_part[5]),
    .io_bank(part_io_bank[5]),
    .io_row(part_io_row[5]),
    .io_wdata(part_io_wdata[5]),
    .io_rvalid(part_io_rvalid[5]),
    .io_rdata(part_io_rdata[5]),
    .red_valid(part_red_valid[5]),
    .red_op(part_red_op[5]),
    .red_active(part_red_active[5]),
    .red_lane(part_red_lane[5]),
    .red_data(part_red_data[5]),
    .nb_lo_in(nb_lo_in[5]),
    .nb_lo_out(nb_lo_out[5]),
    .nb_hi_in(nb_hi_in[5]),
    .nb_hi_out(nb_hi_out[5]),
    .part_id(3'd5),
    .chain_lo_end(1'b0),
    .chain_hi_end(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40])
  );

  lane_pair u_part6 (
    .clk(clk),
    .rst(part_rst),
    .bc_valid(part_bc_valid[6]),
    .bc_op(part_bc_op[6]),
    .bc_asel(part_bc_asel[6]),
    .bc_scalar(part_bc_scalar[6]),
    .io_valid(part_io_valid[6]),
    .io_write(part_io_write[6]),
    .io_part(part_io_part[6]),
    .io_bank(part_io_bank[6]),
    .io_row(part_io_row[6]),
    .io_wdata(part_io_wdata[6]),
    .io_rvalid(part_io_rvalid[6]),
    .io_rdata(part_io_rdata[6]),
    .red_valid(part_red_valid[6]),
    .red_op(part_red_op[6]),
    .red_active(part_red_active[6]),
    .red_lane(part_red_lane[6]),
    .red_data(part_red_data[6]),
    .nb_lo_in(nb_lo_in[6]),
    .nb_lo_out(nb_lo_out[6]),
    .nb_hi_in(nb_hi_in[6]),
    .nb_hi_out(nb_hi_out[6]),
    .part_id(3'd6),
    .chain_lo_end(1'b0),
    .chain_hi_end(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48])
  );

  lane_pair u_part7 (
    .clk(clk),
    .rst(part_rst),
    .bc_valid(part_bc_valid[7]),
    .bc_op(part_bc_op[7]),
    .bc_asel(part_bc_asel[7]),
    .bc_scalar(part_bc_scalar[7]),
    .io_valid(part_io_valid[7]),
    .io_write(part_io_write[7]),
    .io_part(part_io_part[7]),
    .io_bank(part_io_bank[7]),
    .io_row(part_io_row[7]),
    .io_wdata(part_io_wdata[7]),
    .io_rvalid(part_io_rvalid[7]),
    .io_rdata(part_io_rdata[7]),
    .red_valid(part_red_valid[7]),
    .red_op(part_red_op[7]),
    .red_active(part_red_active[7]),
    .red_lane(part_red_lane[7]),
    .red_data(part_red_data[7]),
    .nb_lo_in(nb_lo_in[7]),
    .nb_lo_out(nb_lo_out[7]),
    .nb_hi_in(nb_hi_in[7]),
    .nb_hi_out(nb_hi_out[7]),
    .part_id(3'd7),
    .chain_lo_end(1'b0),
    .chain_hi_end(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56])
  );

  // The layout flow stitches the top's own chains.
  assign scan_out[73:64] = 10'd0;

  // scatter return: one AND-OR station per group, then the hub and spare stations
  logic sc_east_valid;
  logic [127:0] sc_east_data;
  logic sc_west_valid;
  logic [127:0] sc_west_data;
  logic [STATIONS-2:0] sc_spine_valid;
  logic [STATIONS-2:0][127:0] sc_spine_data;

  scatter_station #(.INPUTS(EAST_PARTS)) u_sc_east (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(part_io_rvalid[EAST_PARTS-1:0]),
    .in_data(part_io_rdata[EAST_PARTS-1:0]),
    .out_valid(sc_east_valid),
    .out_data(sc_east_data)
  );

  scatter_station #(.INPUTS(WEST_PARTS)) u_sc_west (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(part_io_rvalid[NUM_PARTS-1:EAST_PARTS]),
    .in_data(part_io_rdata[NUM_PARTS-1:EAST_PARTS]),
    .out_valid(sc_west_valid),
    .out_data(sc_west_data)
  );

  scatter_station #(.INPUTS(2)) u_sc_hub (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid({sc_west_valid, sc_east_valid}),
    .in_data({sc_west_data, sc_east_data}),
    .out_valid(sc_spine_valid[0]),
    .out_data(sc_spine_data[0])
  );

  for (genvar s = 1; s < STATIONS - 1; s++) begin : g_sc_spare
    scatter_station #(.INPUTS(1)) u_station (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .in_valid(sc_spine_valid[s-1]),
      .in_data(sc_spine_data[s-1]),
      .out_valid(sc_spine_valid[s]),
      .out_data(sc_spine_data[s])
    );
  end

  // io_rdata keeps the last read between reads, the channel takes it only with io_rvalid
  assign io_rvalid = sc_spine_valid[STATIONS-2];
  assign io_rdata = sc_spine_data[STATIONS-2];

  // reduction tree and result register
  red_tree u_red (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .part_valid(part_red_valid),
    .part_op(part_red_op),
    .part_active(part_red_active),
    .part_lane(part_red_lane),
    .part_data(part_red_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_lane(res_lane),
    .res_none(res_none)
  );

endmodule
