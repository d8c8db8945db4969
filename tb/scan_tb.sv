`timescale 1ns/1ps
// Scan shift through every chain of a final netlist, lane_pair or simd_array (SCAN_ARRAY)

module scan_tb;

`ifdef SCAN_ARRAY
  localparam int CHAINS = 74;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PERIOD_NS = 10;
  localparam int STEPS = 64;
  localparam int PATTERN = STEPS + CHAINS + 2;
  localparam int MAX_LENGTH = 4096;
  localparam int CYCLES = MAX_LENGTH + PATTERN + 8;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_ARRAY
  simd_array dut (
    .clk(clk),
    .hclk(clk),
    .rst_n(1'b0),
    .hresetn(1'b0),
    .axi_aresetn(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  lane_pair dut (
    .clk(clk),
    .rst(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Chain lengths and polarities counted from the netlist
  logic [31:0] length [CHAINS];
  logic [31:0] inverts [CHAINS];
  logic observed [CHAINS][CYCLES];

  // Each chain gets 0011 repeated, then a one at a place of its own, so that
  // a chain cut short, lengthened or crossed with another one shows.
  function automatic logic stimulus(input int chain, input int step);
    if (step < STEPS)
      return step % 4 >= 2;
    return step == STEPS + 1 + chain;
  endfunction

  initial begin
    string length_file;
    string inverts_file;
    int shortest;
    int longest;
    int misses;
    int cycles;

    if (!$value$plusargs("lengths=%s", length_file) || !$value$plusargs("inverts=%s", inverts_file)) begin
      $display("FAIL scan shift: +lengths= and +inverts= are required");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 'x;
      inverts[c] = 'x;
    end
    $readmemh(length_file, length);
    $readmemh(inverts_file, inverts);

    longest = 0;
    shortest = MAX_LENGTH;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(length[c]) || $isunknown(inverts[c]) || length[c] == 0 || length[c] > MAX_LENGTH) begin
        $display("FAIL scan shift: chain %0d has no usable length in %s", c, length_file);
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
      if (length[c] < shortest)
        shortest = length[c];
    end
    cycles = longest + PATTERN + 8;

    // shift: sample before each rising edge, then drive the next bit
    #(PERIOD_NS / 2.0);
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][t] = scan_out[c];
        scan_in[c] = stimulus(c, t);
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end

    // The pattern of chain c must leave after exactly length[c] shifts,
    // inverted once for each inverting stage.
    misses = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      int polarity;
      string seen;
      string counted;
      found = -1;
      polarity = 0;
      for (int lag = 1; lag + PATTERN <= cycles && found < 0; lag++) begin
        for (int flip = 0; flip < 2 && found < 0; flip++) begin
          bit same;
          same = 1'b1;
          for (int i = 0; i < PATTERN && same; i++)
            if (observed[c][lag + i] !== (stimulus(c, i) ^ flip[0]))
              same = 1'b0;
          if (same) begin
            found = lag;
            polarity = flip;
          end
        end
      end
      seen = polarity ? "inverted" : "true";
      counted = inverts[c] ? "inverting" : "not inverting";
      if (found == length[c] && polarity == inverts[c]) begin
        $display("chain %0d: %0d shifts, %s", c, found, seen);
      end else begin
        misses++;
        if (found < 0)
          $display("FAIL chain %0d: the pattern never came out (expected after %0d shifts)", c, length[c]);
        else
          $display("FAIL chain %0d: pattern after %0d shifts, %s; netlist has %0d flops, %s", c, found, seen,
                   length[c], counted);
      end
    end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_chain_shortest %0d", shortest);
    $display("FIGURE scan_chain_longest %0d", longest);
    $display("FIGURE scan_chain_misses %0d", misses);
    if (misses == 0)
      $display("PASS scan shift: %0d chains, %0d to %0d flops", CHAINS, shortest, longest);
    else
      $display("FAIL scan shift: %0d of %0d chains", misses, CHAINS);
    $finish;
  end

endmodule
