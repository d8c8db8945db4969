// Stand-in for io_channel's descriptor queue, status outputs and reset drain
module io_standin (
  input  logic clk,
  input  logic rst,
  input  logic cold,
  input  logic drain_req,
  output logic drain_done,
  input  logic desc_push,
  input  logic [31:0] desc_base,
  input  logic [31:0] desc_stride,
  input  logic [10:0] desc_row_beats,
  input  logic [10:0] desc_row_count,
  input  logic [6:0] desc_first_row,
  output logic desc_bad,
  output logic [1:0] desc_free,
  output logic io_busy,
  input  logic stall,
  input  int retire_cycles,
  input  int axi_work_load,
  input  logic axi_work_start
);

  int count = 0;
  int age = 0;
  int axi_work = 0;

  // descriptor rules of the interface specification
  logic [21:0] beats;
  logic [22:0] extent;

  assign beats = desc_row_beats * desc_row_count;
  assign extent = {13'd0, desc_first_row, 3'd0} + {1'b0, beats};
  assign desc_bad = (desc_base[3:0] != 4'd0) | (desc_stride[3:0] != 4'd0) | (desc_row_beats == 11'd0) | (desc_row_count == 11'd0) | (desc_row_beats > 11'd1024) | (extent > 23'd1024);

  assign desc_free = 2'(2 - count);
  assign io_busy = count != 0;
  assign drain_done = axi_work == 0;

  always @(posedge clk) begin
    if (desc_push && (count == 2 || desc_bad))
      $error("descriptor pushed into a full queue or while bad");
    if (desc_push && (rst || cold || drain_req))
      $error("descriptor pushed while the I/O channel is in reset");
    if (rst && !drain_done)
      $error("I/O channel cleared before its drain was done");

    // outstanding AXI work that a drain has to wait for
    if (cold)
      axi_work <= 0;
    else if (axi_work_start)
      axi_work <= axi_work_load;
    else if (drain_req && axi_work != 0)
      axi_work <= axi_work - 1;

    // queue
    if (rst || cold) begin
      count <= 0;
      age <= 0;
    end else begin
      if (count != 0 && !stall && age + 1 >= retire_cycles) begin
        count <= count - 1 + (desc_push ? 1 : 0);
        age <= 0;
      end else begin
        count <= count + (desc_push ? 1 : 0);
        if (count != 0 && !stall)
          age <= age + 1;
      end
    end
  end

endmodule
