// Scan shift check input that must fail: eight chains of three flops, and the
// middle flop of chain 5 has its scan enable tied low, so it never shifts.
module lane_pair (clk, rst, scan_en, scan_in, scan_out);
 input clk;
 input rst;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire chain7_q2;
 wire chain7_q1;
 wire chain7_q0;
 wire chain6_q2;
 wire chain6_q1;
 wire chain6_q0;
 wire chain5_q2;
 wire chain5_q1;
 wire chain5_q0;
 wire chain4_q2;
 wire chain4_q1;
 wire chain4_q0;
 wire chain3_q2;
 wire chain3_q1;
 wire chain3_q0;
 wire chain2_q2;
 wire chain2_q1;
 wire chain2_q0;
 wire chain1_q2;
 wire chain1_q1;
 wire chain1_q0;
 wire chain0_q2;
 wire chain0_q1;
 wire chain0_q0;

 SDFHx1_ASAP7_75t_L \chain0_flop0$_DFF_P_  (.CLK(clk),
    .QN(chain0_q0),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain0_flop1$_DFF_P_  (.CLK(clk),
    .QN(chain0_q1),
    .D(rst),
    .SE(scan_en),
    .SI(chain0_q0));
 SDFHx1_ASAP7_75t_L \chain0_flop2$_DFF_P_  (.CLK(clk),
    .QN(chain0_q2),
    .D(rst),
    .SE(scan_en),
    .SI(chain0_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain0_q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \chain1_flop0$_DFF_P_  (.CLK(clk),
    .QN(chain1_q0),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \chain1_flop1$_DFF_P_  (.CLK(clk),
    .QN(chain1_q1),
    .D(rst),
    .SE(scan_en),
    .SI(chain1_q0));
 SDFHx1_ASAP7_75t_L \chain1_flop2$_DFF_P_  (.CLK(clk),
    .QN(chain1_q2),
    .D(rst),
    .SE(scan_en),
    .SI(chain1_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(chain1_q2),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \chain2_flop0$_DFF_P_  (.CLK(clk),
    .QN(chain2_q0),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \chain2_flop1$_DFF_P_  (.CLK(clk),
    .QN(chain2_q1),
    .D(rst),
    .SE(scan_en),
    .SI(chain2_q0));
 SDFHx1_ASAP7_75t_L \chain2_flop2$_DFF_P_  (.CLK(clk),
    .QN(chain2_q2),
    .D(rst),
    .SE(scan_en),
    .SI(chain2_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(chain2_q2),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L \chain3_flop0$_DFF_P_  (.CLK(clk),
    .QN(chain3_q0),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \chain3_flop1$_DFF_P_  (.CLK(clk),
    .QN(chain3_q1),
    .D(rst),
    .SE(scan_en),
    .SI(chain3_q0));
 SDFHx1_ASAP7_75t_L \chain3_flop2$_DFF_P_  (.CLK(clk),
    .QN(chain3_q2),
    .D(rst),
    .SE(scan_en),
    .SI(chain3_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(chain3_q2),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L \chain4_flop0$_DFF_P_  (.CLK(clk),
    .QN(chain4_q0),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \chain4_flop1$_DFF_P_  (.CLK(clk),
    .QN(chain4_q1),
    .D(rst),
    .SE(scan_en),
    .SI(chain4_q0));
 SDFHx1_ASAP7_75t_L \chain4_flop2$_DFF_P_  (.CLK(clk),
    .QN(chain4_q2),
    .D(rst),
    .SE(scan_en),
    .SI(chain4_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(chain4_q2),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L \chain5_flop0$_DFF_P_  (.CLK(clk),
    .QN(chain5_q0),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L \chain5_flop1$_DFF_P_  (.CLK(clk),
    .QN(chain5_q1),
    .D(rst),
    .SE(1'b0),
    .SI(chain5_q0));
 SDFHx1_ASAP7_75t_L \chain5_flop2$_DFF_P_  (.CLK(clk),
    .QN(chain5_q2),
    .D(rst),
    .SE(scan_en),
    .SI(chain5_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_5 (.A(chain5_q2),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L \chain6_flop0$_DFF_P_  (.CLK(clk),
    .QN(chain6_q0),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L \chain6_flop1$_DFF_P_  (.CLK(clk),
    .QN(chain6_q1),
    .D(rst),
    .SE(scan_en),
    .SI(chain6_q0));
 SDFHx1_ASAP7_75t_L \chain6_flop2$_DFF_P_  (.CLK(clk),
    .QN(chain6_q2),
    .D(rst),
    .SE(scan_en),
    .SI(chain6_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_6 (.A(chain6_q2),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L \chain7_flop0$_DFF_P_  (.CLK(clk),
    .QN(chain7_q0),
    .D(rst),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L \chain7_flop1$_DFF_P_  (.CLK(clk),
    .QN(chain7_q1),
    .D(rst),
    .SE(scan_en),
    .SI(chain7_q0));
 SDFHx1_ASAP7_75t_L \chain7_flop2$_DFF_P_  (.CLK(clk),
    .QN(chain7_q2),
    .D(rst),
    .SE(scan_en),
    .SI(chain7_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_7 (.A(chain7_q2),
    .Y(scan_out[7]));
endmodule
