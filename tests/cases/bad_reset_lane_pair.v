// Reset check input that must fail: a lane_pair whose red_valid register
// takes its own value back and never sees the reset.
module lane_pair (clk, rst, bc_valid, bc_op, bc_asel, bc_scalar, io_valid, io_write, io_part, io_bank, io_row, io_wdata,
    io_rvalid, io_rdata, red_valid, red_op, red_active, red_lane, red_data, nb_lo_in, nb_lo_out, nb_hi_in, nb_hi_out,
    part_id, chain_lo_end, chain_hi_end, scan_en, scan_in, scan_out);
 input clk;
 input rst;
 input bc_valid;
 input [34:0] bc_op;
 input [2:0] bc_asel;
 input [31:0] bc_scalar;
 input io_valid;
 input io_write;
 input [2:0] io_part;
 input io_bank;
 input [6:0] io_row;
 input [127:0] io_wdata;
 output io_rvalid;
 output [127:0] io_rdata;
 output red_valid;
 output [2:0] red_op;
 output red_active;
 output red_lane;
 output [31:0] red_data;
 input [31:0] nb_lo_in;
 output [31:0] nb_lo_out;
 input [31:0] nb_hi_in;
 output [31:0] nb_hi_out;
 input [2:0] part_id;
 input chain_lo_end;
 input chain_hi_end;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire red_valid_n;
 wire red_valid_d;
 wire io_rvalid_n;
 wire io_rvalid_d;

 SDFHx1_ASAP7_75t_L \red_valid_q$_DFF_P_  (.CLK(clk),
    .QN(red_valid_n),
    .D(red_valid_d),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_L hold_inverter (.A(red_valid_n),
    .Y(red_valid_d));
 INVx1_ASAP7_75t_L red_valid_driver (.A(red_valid_n),
    .Y(red_valid));
 SDFHx1_ASAP7_75t_L \io_rvalid_q$_DFF_P_  (.CLK(clk),
    .QN(io_rvalid_n),
    .D(io_rvalid_d),
    .SE(scan_en),
    .SI(scan_in[1]));
 NOR2x1_ASAP7_75t_L io_rvalid_reset (.A(rst),
    .B(io_valid),
    .Y(io_rvalid_d));
 INVx1_ASAP7_75t_L io_rvalid_driver (.A(io_rvalid_n),
    .Y(io_rvalid));
endmodule
