// Stand-in for the request stations, the partitions' I/O banks and the
// scatter return stations, with the same fixed latency: the SRAM is used at
// the fourth edge after the request and read data reaches io_rvalid at the
// seventh. Every access must hit a bank that the I/O channel owns.
module io_bank_model (
  input  logic clk,
  input  logic reset,
  input  logic [1:0] owner,
  input  logic io_valid,
  input  logic io_write,
  input  logic [2:0] io_part,
  input  logic io_bank,
  input  logic [6:0] io_row,
  input  logic [127:0] io_wdata,
  output logic io_rvalid,
  output logic [127:0] io_rdata
);

  localparam int STAGES = 7;
  localparam int SRAM_STAGE = 3;

  typedef struct {
    logic valid;
    logic write;
    logic [2:0] part;
    logic bank;
    logic [6:0] row;
    logic [127:0] data;
  } request_t;

  logic [127:0] mem [2][8][128];
  request_t stage [STAGES];
  int errors;
  int writes;
  int reads;
  longint cycle;

  initial begin
    errors = 0;
    writes = 0;
    reads = 0;
    cycle = 0;
  end

  assign io_rvalid = stage[STAGES-1].valid & ~stage[STAGES-1].write;
  assign io_rdata = io_rvalid ? stage[STAGES-1].data : 128'd0;

  always @(posedge clk) begin
    request_t incoming;
    cycle++;
    incoming.valid = io_valid;
    incoming.write = io_write;
    incoming.part = io_part;
    incoming.bank = io_bank;
    incoming.row = io_row;
    incoming.data = io_wdata;
    if (io_valid && !owner[io_bank]) begin
      $display("ERROR io_bank_model cycle %0d: %s of bank %0d row %0d partition %0d while compute owns it", cycle, io_write ? "write" : "read", io_bank, io_row, io_part);
      errors++;
    end
    if (io_valid && io_write)
      writes++;
    if (io_valid && !io_write)
      reads++;

    for (int i = STAGES - 1; i > 0; i--)
      stage[i] <= stage[i-1];
    stage[0] <= incoming;
    if (reset) begin
      for (int i = 0; i < STAGES; i++)
        stage[i].valid <= 1'b0;
    end

    // SRAM access as the request moves into SRAM_STAGE
    if (stage[SRAM_STAGE-1].valid && !reset) begin
      if (stage[SRAM_STAGE-1].write)
        mem[stage[SRAM_STAGE-1].bank][stage[SRAM_STAGE-1].part][stage[SRAM_STAGE-1].row] = stage[SRAM_STAGE-1].data;
      else
        stage[SRAM_STAGE].data <= mem[stage[SRAM_STAGE-1].bank][stage[SRAM_STAGE-1].part][stage[SRAM_STAGE-1].row];
    end
  end

endmodule
