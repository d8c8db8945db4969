// Latency check input that must fail: the odd lanes' decode register is
// read from their R stage, one cycle behind the even lanes.
`define ISSUE_INPUT_VALID (~dut.\u_issue.in_valid$_SDFF_PP0_ .QN)
`define LATENCY_u_lane_even_d_valid(part) (~dut.part.\u_lane_even.d_valid$_DFF_P_ .QN)
`define LATENCY_u_lane_even_red_valid_m(part) (~dut.part.\u_lane_even.red_valid_m$_DFF_P_ .QN)
`define LATENCY_u_lane_odd_d_valid(part) (~dut.part.\u_lane_odd.r_valid$_DFF_P_ .QN)
`define LATENCY_u_lane_odd_red_valid_m(part) (~dut.part.\u_lane_odd.red_valid_m$_DFF_P_ .QN)
`define LANE_REGISTER(part, lane, name) `LATENCY_``lane``_``name(part)
