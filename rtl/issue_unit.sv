// The issue unit takes ops from the op link, queues them and issues each one
// repeat + 1 times onto the broadcast bus. The queue head sits in a register
// of its own, and an op that finds the queue empty goes straight from the
// input register to issue. A shadow pipeline follows every issued instance to
// W and holds a reader until its source register has been written.
module issue_unit
  import simd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic op_valid,
  output logic op_ready,
  input  logic [63:0] op_data,
  input  logic [31:0] op_scalar,
  output logic bc_valid,
  output logic [63:0] bc_op,
  output logic [31:0] bc_scalar,
  input  logic [1:0] bank_return,
  output logic [1:0] bank_grant,
  output logic op_idle,
  output logic wait_bank,
  output logic stack_overflow,
  output logic stack_underflow
);

  // pipeline positions, counted from the issue register
  localparam int R_CYCLE = STATIONS + 3;
  localparam int M_CYCLE = STATIONS + 4;
  localparam int W_CYCLE = STATIONS + 9;

  // A producer in shadow stage k (this cycle) reaches W in W_CYCLE - k cycles,
  // while a reader issued now reaches R in R_CYCLE + 1, so only the stages
  // below this bound can still be ahead of a reader.
  localparam int HAZARD_STAGES = W_CYCLE - R_CYCLE - 1;

  // The reserved op bits are not stored. The head register is entry 0.
  localparam int OP_WORD_BITS = 58;
  localparam int ENTRY_BITS = OP_WORD_BITS + 32;
  localparam int STORAGE_DEPTH = 7;
  localparam int QUEUE_DEPTH = STORAGE_DEPTH + 1;
  localparam logic [2:0] LAST_SLOT = 3'(STORAGE_DEPTH - 1);
  localparam int BUS_FIELD_BITS = 38;

  function automatic logic [4:0] reg_index(input logic [4:0] field);
    return 5'(32'(field) % NUM_REGS);
  endfunction

  function automatic logic [4:0] reg_next(input logic [4:0] field);
    logic [4:0] index;
    index = reg_index(field);
    return (index == 5'(NUM_REGS - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  // opcode classes
  function automatic logic writes_rd(input logic [5:0] opcode);
    return (opcode >= OP_FMA && opcode <= OP_MOV) || (opcode >= OP_FEQ && opcode <= OP_CVTFI);
  endfunction

  function automatic logic reads_a(input logic [5:0] opcode);
    return writes_rd(opcode) || opcode == OP_NBLOAD || (opcode >= OP_RADD && opcode <= OP_ROR);
  endfunction

  function automatic logic reads_b(input logic [5:0] opcode);
    return opcode == OP_FMA || opcode == OP_FMUL || (opcode >= OP_FEQ && opcode <= OP_IMAX) || opcode == OP_STORE;
  endfunction

  function automatic logic reads_c(input logic [5:0] opcode);
    return opcode == OP_FMA || opcode == OP_FADD;
  endfunction

  // A source register is still to be written by an instance in the hazard stages.
  function automatic logic register_hazard(input logic [ENTRY_BITS-1:0] entry,
                                           input logic [HAZARD_STAGES-1:0] writes,
                                           input logic [HAZARD_STAGES-1:0][4:0] dests);
    logic [5:0] opcode;
    logic [2:0] asel;
    logic uses_ra;
    logic uses_rb;
    logic uses_rc;
    logic [4:0] ra;
    logic [4:0] rb;
    logic [4:0] rc;
    logic found;
    opcode = entry[F_OPCODE_LO +: 6];
    asel = entry[F_ASEL_LO +: 3];
    uses_ra = (reads_a(opcode) && (asel == ASEL_REG || asel > ASEL_LANE)) || opcode == OP_STORE || opcode == OP_WHERE;
    uses_rb = reads_b(opcode);
    uses_rc = reads_c(opcode);
    ra = reg_index(entry[F_RA_LO +: 5]);
    rb = reg_index(entry[F_RB_LO +: 5]);
    rc = reg_index(entry[F_RC_LO +: 5]);
    found = 1'b0;
    for (int k = 0; k < HAZARD_STAGES; k++) begin
      found = found | (writes[k] & ((uses_ra & (dests[k] == ra)) | (uses_rb & (dests[k] == rb)) | (uses_rc & (dests[k] == rc))));
    end
    return found;
  endfunction

  // a memory op or a RELEASE on a bank that compute does not own
  function automatic logic bank_wait(input logic [ENTRY_BITS-1:0] entry, input logic [1:0] io_banks);
    logic [5:0] opcode;
    logic uses_bank;
    opcode = entry[F_OPCODE_LO +: 6];
    uses_bank = (entry[F_ASEL_LO +: 3] == ASEL_MEM) || opcode == OP_STORE || opcode == OP_RELEASE;
    return uses_bank & io_banks[entry[F_BANK]];
  endfunction

  // Next instance of a repeated op: stride added modulo 256, stepped registers
  // wrap modulo NUM_REGS.
  function automatic logic [ENTRY_BITS-1:0] next_instance(input logic [ENTRY_BITS-1:0] entry);
    logic [ENTRY_BITS-1:0] stepped;
    logic [3:0] step;
    step = entry[F_STEP_LO +: 4];
    stepped = entry;
    stepped[F_ADDR_LO +: 8] = entry[F_ADDR_LO +: 8] + entry[F_STRIDE_LO +: 8];
    stepped[F_REPEAT_LO +: 8] = entry[F_REPEAT_LO +: 8] - 8'd1;
    if (step[0])
      stepped[F_RD_LO +: 5] = reg_next(entry[F_RD_LO +: 5]);
    if (step[1])
      stepped[F_RA_LO +: 5] = reg_next(entry[F_RA_LO +: 5]);
    if (step[2])
      stepped[F_RB_LO +: 5] = reg_next(entry[F_RB_LO +: 5]);
    if (step[3])
      stepped[F_RC_LO +: 5] = reg_next(entry[F_RC_LO +: 5]);
    return stepped;
  endfunction

  // op input register
  logic in_valid;
  logic [ENTRY_BITS-1:0] in_entry;
  logic accept;
  logic in_clk;

  assign accept = op_valid & op_ready;

  clock_gate u_in_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  always_ff @(posedge in_clk) begin
    in_entry <= {op_scalar, op_data[OP_WORD_BITS-1:0]};
  end

  // head register and storage
  logic head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] storage [STORAGE_DEPTH];
  logic [2:0] read_slot;
  logic [2:0] write_slot;
  logic [2:0] stored;
  logic storage_empty;

  assign storage_empty = (stored == 3'd0);

  // candidate instance
  logic cand_valid;
  logic [ENTRY_BITS-1:0] cand;
  logic [5:0] cand_opcode;
  logic cand_bank;
  logic cand_last;

  assign cand_valid = head_valid | in_valid;
  assign cand = head_valid ? head_entry : in_entry;
  assign cand_opcode = cand[F_OPCODE_LO +: 6];
  assign cand_bank = cand[F_BANK];
  assign cand_last = (cand[F_REPEAT_LO +: 8] == 8'd0);

  // shadow pipeline, stage 0 is the issue register
  logic iss_valid;
  logic iss_writes;
  logic iss_release;
  logic [BUS_FIELD_BITS-1:0] iss_fields;
  logic [31:0] iss_scalar;
  logic [W_CYCLE-1:1] pipe_valid;
  logic [HAZARD_STAGES-1:1] pipe_writes;
  logic [4:0] pipe_dest [HAZARD_STAGES-1:1];
  logic [M_CYCLE:1] pipe_release;
  logic [M_CYCLE:1] pipe_bank;
  logic [W_CYCLE-1:0] stage_valid;
  logic [HAZARD_STAGES-1:0] stage_writes;
  logic [HAZARD_STAGES-1:0][4:0] stage_dest;

  always_comb begin
    stage_valid = {pipe_valid, iss_valid};
    stage_writes = {pipe_writes, iss_writes};
    stage_dest[0] = reg_index(iss_fields[F_RD_LO +: 5]);
    for (int k = 1; k < HAZARD_STAGES; k++)
      stage_dest[k] = pipe_dest[k];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
      pipe_writes <= '0;
      pipe_release <= '0;
    end else begin
      pipe_valid <= stage_valid[W_CYCLE-2:0];
      pipe_writes <= stage_writes[HAZARD_STAGES-2:0];
      pipe_release <= {pipe_release[M_CYCLE-1:1], iss_release};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < HAZARD_STAGES; k++)
      pipe_dest[k] <= stage_dest[k-1];
    pipe_bank <= {pipe_bank[M_CYCLE-1:1], iss_fields[F_BANK]};
  end

  // Holds are worked out for the head register and for the input register
  // side by side and selected at the end, which keeps the candidate select
  // out of the compare.
  logic [1:0] bank_io;
  logic head_hazard;
  logic in_hazard;
  logic head_bank_wait;
  logic in_bank_wait;
  logic hazard;
  logic bank_hold;
  logic cand_release;

  assign head_hazard = register_hazard(head_entry, stage_writes, stage_dest);
  assign in_hazard = register_hazard(in_entry, stage_writes, stage_dest);
  assign head_bank_wait = bank_wait(head_entry, bank_io);
  assign in_bank_wait = bank_wait(in_entry, bank_io);
  assign hazard = head_valid ? head_hazard : in_hazard;
  assign bank_hold = head_valid ? head_bank_wait : in_bank_wait;
  assign cand_release = (cand_opcode == OP_RELEASE);

  // issue decision
  logic hold;
  logic fire;
  logic fire_last;
  logic fire_more;

  assign hold = hazard | bank_hold;
  assign fire = cand_valid & ~hold;
  assign fire_last = fire & cand_last;
  assign fire_more = fire & ~cand_last;

  // enable-stack depth
  logic [3:0] depth;
  logic is_where;
  logic is_pop;
  logic overflow;
  logic underflow;
  logic drop;

  assign is_where = (cand_opcode == OP_WHERE);
  assign is_pop = (cand_opcode == OP_ELSEWHERE) || (cand_opcode == OP_ENDWHERE);
  assign overflow = is_where & (depth == 4'd8);
  assign underflow = is_pop & (depth == 4'd0);
  assign drop = overflow | underflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      depth <= 4'd0;
      stack_overflow <= 1'b0;
      stack_underflow <= 1'b0;
    end else begin
      stack_overflow <= fire & overflow;
      stack_underflow <= fire & underflow;
      if (fire && !drop && is_where)
        depth <= depth + 4'd1;
      else if (fire && !drop && cand_opcode == OP_ENDWHERE)
        depth <= depth - 4'd1;
    end
  end

  // bank state: compute, released at issue of RELEASE, granted once it has passed M
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_io <= 2'b00;
      bank_grant <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_grant[b] && bank_return[b]) begin
          bank_io[b] <= 1'b0;
          bank_grant[b] <= 1'b0;
        end else begin
          if (fire && cand_release && cand_bank == 1'(b))
            bank_io[b] <= 1'b1;
          if (pipe_release[M_CYCLE] && pipe_bank[M_CYCLE] == 1'(b))
            bank_grant[b] <= 1'b1;
        end
      end
    end
  end

  // queue movement
  logic push;
  logic pop;
  logic load_head;
  logic head_valid_next;
  logic [ENTRY_BITS-1:0] head_next;
  logic [2:0] stored_next;
  logic [3:0] count_next;

  assign push = in_valid & head_valid & ~(fire_last & storage_empty);
  assign pop = head_valid & fire_last & ~storage_empty;
  assign load_head = fire_more | (head_valid & fire_last & (~storage_empty | in_valid)) | (~head_valid & in_valid & ~fire);
  assign head_valid_next = head_valid ? (~fire_last | ~storage_empty | in_valid) : (in_valid & ~fire_last);

  always_comb begin
    if (fire_more)
      head_next = next_instance(cand);
    else if (head_valid && !storage_empty)
      head_next = storage[read_slot];
    else
      head_next = in_entry;
  end

  always_comb begin
    stored_next = stored;
    if (push && !pop)
      stored_next = stored + 3'd1;
    else if (pop && !push)
      stored_next = stored - 3'd1;
  end

  assign count_next = {3'd0, head_valid_next} + {1'b0, stored_next};

  // head register
  logic head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      stored <= 3'd0;
      read_slot <= 3'd0;
      write_slot <= 3'd0;
    end else begin
      head_valid <= head_valid_next;
      stored <= stored_next;
      if (pop)
        read_slot <= (read_slot == LAST_SLOT) ? 3'd0 : read_slot + 3'd1;
      if (push)
        write_slot <= (write_slot == LAST_SLOT) ? 3'd0 : write_slot + 3'd1;
    end
  end

  // storage entries
  for (genvar i = 0; i < STORAGE_DEPTH; i++) begin : g_slot
    logic slot_clk;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(push && write_slot == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= in_entry;
    end

    assign storage[i] = entry;
  end

  // op_ready counts the op in the input register, which may still need a slot
  always_ff @(posedge clk) begin
    if (rst)
      op_ready <= 1'b0;
    else
      op_ready <= (count_next + {3'd0, accept}) < 4'(QUEUE_DEPTH);
  end

  // issue register
  logic iss_clk;

  clock_gate u_iss_gate (
    .clk(clk),
    .enable(cand_valid),
    .test_enable(scan_en),
    .gated_clk(iss_clk)
  );

  always_ff @(posedge iss_clk) begin
    iss_fields <= {cand[F_ASEL_LO +: 3], cand[34:0]};
    iss_scalar <= cand[OP_WORD_BITS +: 32];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      iss_writes <= 1'b0;
      iss_release <= 1'b0;
    end else begin
      iss_valid <= fire & ~drop;
      iss_writes <= fire & ~drop & writes_rd(cand_opcode);
      iss_release <= fire & cand_release;
    end
  end

  // Repeat, stride, step and the reserved bits are zero on the bus.
  assign bc_valid = iss_valid;
  assign bc_scalar = iss_scalar;
  assign bc_op = {6'd0, iss_fields[37:35], 20'd0, iss_fields[34:0]};

  // Stage W needs no valid bit of its own: op_idle is registered from the
  // stages that will be occupied next cycle.
  logic pipe_busy_next;

  always_comb begin
    pipe_busy_next = fire & ~drop;
    for (int k = 0; k < W_CYCLE; k++)
      pipe_busy_next = pipe_busy_next | stage_valid[k];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_idle <= 1'b1;
      wait_bank <= 1'b0;
    end else begin
      op_idle <= ~accept & ~head_valid_next & (stored_next == 3'd0) & ~pipe_busy_next;
      wait_bank <= cand_valid & bank_hold;
    end
  end

endmodule
