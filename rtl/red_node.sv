// Reduction tree node: combines a lower and a higher input into one registered result.
// Each input carries an active bit, and an inactive input loses every comparison,
// ties included. Among equal values the lower input wins, so min, max and OR report
// the lowest active lane, and an FP winner that is a NaN leaves as the canonical NaN.
module red_node
  import simd_pkg::*;
#(
  parameter int LANE_BITS = 1
) (
  input  logic clk,
  input  logic scan_en,
  input  logic valid_in,
  input  logic [2:0] op_in,
  input  logic lo_active,
  input  logic [LANE_BITS-1:0] lo_lane,
  input  logic [31:0] lo_data,
  input  logic hi_active,
  input  logic [LANE_BITS-1:0] hi_lane,
  input  logic [31:0] hi_data,
  output logic valid_out,
  output logic [2:0] op_out,
  output logic active_out,
  output logic [LANE_BITS:0] lane_out,
  output logic [31:0] data_out
);

  // ordering
  // Signed integers and FP numbers share one magnitude compare of bits 30:0. When
  // the signs differ the negative value is lower, which also puts -0 below +0.
  // Two negative FP values order by inverted magnitude.
  logic sign_differs;
  logic magnitude_less;
  logic magnitude_more;
  logic hi_less_int;
  logic hi_more_int;
  logic hi_less_fp;
  logic hi_more_fp;

  assign sign_differs = lo_data[31] != hi_data[31];
  assign magnitude_less = hi_data[30:0] < lo_data[30:0];
  assign magnitude_more = hi_data[30:0] > lo_data[30:0];
  assign hi_less_int = sign_differs ? hi_data[31] : magnitude_less;
  assign hi_more_int = sign_differs ? lo_data[31] : magnitude_more;
  assign hi_less_fp = sign_differs ? hi_data[31] : (hi_data[31] ? magnitude_more : magnitude_less);
  assign hi_more_fp = sign_differs ? lo_data[31] : (hi_data[31] ? magnitude_less : magnitude_more);

  // NaNs lose to numbers
  logic lo_nan;
  logic hi_nan;

  assign lo_nan = (lo_data[30:23] == 8'hFF) && (lo_data[22:0] != '0);
  assign hi_nan = (hi_data[30:23] == 8'hFF) && (hi_data[22:0] != '0);

  // winner
  logic hi_better;
  logic hi_wins;
  logic any_active;

  always_comb begin
    case (op_in)
      RED_IMIN:
        hi_better = hi_less_int;
      RED_IMAX:
        hi_better = hi_more_int;
      RED_FMIN:
        hi_better = !hi_nan && (lo_nan || hi_less_fp);
      RED_FMAX:
        hi_better = !hi_nan && (lo_nan || hi_more_fp);
      RED_OR:
        hi_better = (lo_data == '0) && (hi_data != '0);
      default:
        hi_better = 1'b0;
    endcase
  end

  assign hi_wins = hi_active && (!lo_active || hi_better);
  assign any_active = lo_active || hi_active;

  // result
  logic [31:0] lo_masked;
  logic [31:0] hi_masked;
  logic [31:0] winner_data;
  logic winner_nan;
  logic [31:0] data_next;
  logic [LANE_BITS:0] lane_next;

  assign lo_masked = lo_active ? lo_data : '0;
  assign hi_masked = hi_active ? hi_data : '0;
  assign winner_data = hi_wins ? hi_data : lo_data;
  assign winner_nan = hi_wins ? hi_nan : lo_nan;

  always_comb begin
    case (op_in)
      RED_ADD:
        data_next = lo_masked + hi_masked;
      RED_IMIN:
        data_next = any_active ? winner_data : 32'h7FFF_FFFF;
      RED_IMAX:
        data_next = any_active ? winner_data : 32'h8000_0000;
      RED_FMIN,
      RED_FMAX:
        data_next = (any_active && !winner_nan) ? winner_data : CANONICAL_NAN;
      RED_OR:
        data_next = lo_masked | hi_masked;
      default:
        data_next = '0;
    endcase
  end

  always_comb begin
    if ((op_in == RED_ADD) || !any_active)
      lane_next = '0;
    else if (hi_wins)
      lane_next = {1'b1, hi_lane};
    else
      lane_next = {1'b0, lo_lane};
  end

  // output registers
  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(valid_in),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk) begin
    valid_out <= valid_in;
  end

  always_ff @(posedge gated_clk) begin
    op_out <= op_in;
    active_out <= any_active;
    lane_out <= lane_next;
    data_out <= data_next;
  end

endmodule
