// Lane register file: one clock-gated 32-bit register per entry, three write-first read ports
module regfile #(
  parameter int REGS = simd_pkg::NUM_REGS,
  parameter int INDEX_BITS = $clog2(REGS)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [31:0] write_data,
  input  logic [INDEX_BITS-1:0] read_index_a,
  input  logic [INDEX_BITS-1:0] read_index_b,
  input  logic [INDEX_BITS-1:0] read_index_c,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  output logic [31:0] read_data_c
);

  // Numbers past the last register read zero, so that every read has a defined value.
  logic [31:0] regs [2**INDEX_BITS];

  // storage
  for (genvar r = 0; r < REGS; r++) begin : g_reg
    logic load;
    logic gated_clk;
    logic [31:0] value;

    assign load = write_enable && (write_index == INDEX_BITS'(r));

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign regs[r] = value;
  end

  for (genvar r = REGS; r < 2**INDEX_BITS; r++) begin : g_unused
    assign regs[r] = '0;
  end

  // A read of the register being written in the same cycle returns the new value,
  // because a dependent op reads in R while its producer is in W.
  logic bypass_a;
  logic bypass_b;
  logic bypass_c;

  assign bypass_a = write_enable && (write_index == read_index_a);
  assign bypass_b = write_enable && (write_index == read_index_b);
  assign bypass_c = write_enable && (write_index == read_index_c);

  assign read_data_a = bypass_a ? write_data : regs[read_index_a];
  assign read_data_b = bypass_b ? write_data : regs[read_index_b];
  assign read_data_c = bypass_c ? write_data : regs[read_index_c];

endmodule
