// Core reset sequencing and the cross-domain reset flags of the command crossing.
// rst_n is synchronized into a reset request that starts the AXI drain, and
// the core reset is held from the request (or axi_aresetn) until the drain is
// done; the I/O channel itself is cleared only once it has drained. Each
// domain's reset also raises a flag that stays up until the other domain has
// echoed it back, so a reset of any length is seen on both sides.
module reset_ctrl (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic axi_aresetn,
  output logic drain_req,
  output logic cold,
  input  logic drain_done,
  output logic io_rst,
  output logic core_rst,
  output logic part_rst,
  output logic core_rst_flag,
  output logic core_rst_echo,
  output logic fabric_rst_clk,
  output logic core_rst_hclk,
  output logic fabric_rst_flag,
  output logic fabric_rst_echo
);

  // core reset request and AXI reset
  logic rst_n_seen;
  logic axi_aresetn_q;
  logic core_rst_next;

  sync_2ff u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_seen)
  );

  always_ff @(posedge clk) begin
    axi_aresetn_q <= axi_aresetn;
  end

  // The core reset takes axi_aresetn from the pin, so that it rises in the
  // same cycle as cold and no descriptor is pushed into a clearing channel.
  assign cold = ~axi_aresetn_q;
  assign core_rst_next = ~rst_n_seen | ~axi_aresetn | (core_rst & ~drain_done);

  // The partitions get their own copy of the core reset register, so that
  // the long reset tree to the far partitions does not load the hub's.
  always_ff @(posedge clk) begin
    core_rst <= core_rst_next;
    part_rst <= core_rst_next;
  end

  // drain, then clear the I/O channel
  assign drain_req = core_rst;
  assign io_rst = core_rst & drain_done;

  // core reset flag, held until hclk has seen it
  always_ff @(posedge clk) begin
    core_rst_flag <= core_rst_next | (core_rst_flag & ~core_rst_echo);
  end

  sync_2ff u_core_to_hclk (
    .clk(hclk),
    .d(core_rst_flag),
    .q(core_rst_hclk)
  );

  sync_2ff u_core_echo (
    .clk(clk),
    .d(core_rst_hclk),
    .q(core_rst_echo)
  );

  // fabric reset flag, held until clk has seen it
  always_ff @(posedge hclk) begin
    fabric_rst_flag <= ~hresetn | (fabric_rst_flag & ~fabric_rst_echo);
  end

  sync_2ff u_fabric_to_clk (
    .clk(clk),
    .d(fabric_rst_flag),
    .q(fabric_rst_clk)
  );

  sync_2ff u_fabric_echo (
    .clk(hclk),
    .d(fabric_rst_clk),
    .q(fabric_rst_echo)
  );

endmodule
