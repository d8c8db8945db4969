// Unit testbench of issue_unit against a timing model of issue
module tb_issue;
  import simd_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic op_valid = 1'b0;
  logic op_ready;
  logic [63:0] op_data = 64'd0;
  logic [31:0] op_scalar = 32'd0;
  logic bc_valid;
  logic [63:0] bc_op;
  logic [31:0] bc_scalar;
  logic [1:0] bank_return = 2'b00;
  logic [1:0] bank_grant;
  logic op_idle;
  logic wait_bank;
  logic stack_overflow;
  logic stack_underflow;

  always #5 clk = ~clk;

  issue_unit u_issue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .op_scalar(op_scalar),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_scalar(bc_scalar),
    .bank_return(bank_return),
    .bank_grant(bank_grant),
    .op_idle(op_idle),
    .wait_bank(wait_bank),
    .stack_overflow(stack_overflow),
    .stack_underflow(stack_underflow)
  );

  // Values sampled at a rising edge belong to the cycle numbered by `cycle`
  // before that edge. Stimulus changes 1 ns after the edge.
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  typedef struct {
    logic [63:0] op;
    logic [31:0] scalar;
    int accept;
  } sent_t;

  typedef struct {
    int t;
    logic [63:0] op;
    logic [31:0] scalar;
  } instance_t;

  sent_t to_send[$];
  sent_t sent[$];
  instance_t seen[$];
  int returns0[$];
  int returns1[$];
  int grants0[$];
  int grants1[$];
  int overflows[$];
  int underflows[$];
  int in_valid_cycles[$];
  int checks = 0;
  int failed = 0;
  int overruns = 0;

  int gap_percent = 0;
  bit responder_on = 1'b1;
  bit spurious_returns = 1'b0;
  int return_delay_max = 4;

  // op link driver
  always @(posedge clk) begin
    if (op_valid && op_ready) begin
      sent.push_back('{op: op_data, scalar: op_scalar, accept: cycle});
      void'(to_send.pop_front());
    end
    #1;
    if (!rst && to_send.size() > 0 && $urandom_range(99) >= gap_percent) begin
      op_valid <= 1'b1;
      op_data <= to_send[0].op;
      op_scalar <= to_send[0].scalar;
    end else begin
      op_valid <= 1'b0;
      op_data <= {$urandom, $urandom};
      op_scalar <= $urandom;
    end
  end

  // bank return responder
  int countdown [2] = '{0, 0};

  always @(posedge clk) begin
    logic [1:0] next_return;
    next_return = 2'b00;
    for (int b = 0; b < 2; b++) begin
      if (bank_grant[b] && !bank_return[b] && responder_on) begin
        if (countdown[b] == 0) begin
          next_return[b] = 1'b1;
          countdown[b] = $urandom_range(return_delay_max);
        end else begin
          countdown[b] = countdown[b] - 1;
        end
      end
      if (spurious_returns && !bank_grant[b] && $urandom_range(99) < 3)
        next_return[b] = 1'b1;
    end
    #1;
    bank_return <= next_return;
  end

  // monitor
  logic [1:0] grant_before = 2'b00;

  always @(posedge clk) begin
    if (!rst) begin
      if (bc_valid)
        seen.push_back('{t: cycle, op: bc_op, scalar: bc_scalar});
      if (bank_grant[0] && !grant_before[0])
        grants0.push_back(cycle);
      if (bank_grant[1] && !grant_before[1])
        grants1.push_back(cycle);
      if (bank_return[0] && bank_grant[0])
        returns0.push_back(cycle);
      if (bank_return[1] && bank_grant[1])
        returns1.push_back(cycle);
      if (stack_overflow)
        overflows.push_back(cycle);
      if (stack_underflow)
        underflows.push_back(cycle);
      if (u_issue.in_valid)
        in_valid_cycles.push_back(cycle);
      if (u_issue.in_valid && u_issue.head_valid && u_issue.stored == 3'd7) begin
        $display("ERROR cycle %0d: queue overrun", cycle);
        overruns++;
      end
    end
    grant_before <= bank_grant;
  end

  // op_idle reference: every instance of the ops accepted before this cycle
  // has left the queue, and none has been broadcast in the last W + 1 cycles
  int instances_owed = 0;
  int instances_done = 0;
  int last_broadcast = -100;
  int idle_mismatches = 0;

  always @(posedge clk) begin
    if (!rst) begin
      bit idle_expected;
      instances_done += int'(bc_valid) + int'(stack_overflow) + int'(stack_underflow);
      if (bc_valid)
        last_broadcast = cycle;
      idle_expected = (instances_done == instances_owed) && (cycle - last_broadcast > STATIONS + 9);
      if (op_idle !== idle_expected) begin
        if (idle_mismatches == 0)
          $display("ERROR cycle %0d: op_idle %0b, expected %0b", cycle, op_idle, idle_expected);
        idle_mismatches++;
      end
      if (op_valid && op_ready)
        instances_owed += int'(op_data[50:43]) + 1;
    end
  end

  // op construction
  function automatic logic [63:0] make_op(input logic [5:0] opcode, input int rd, input int ra,
                                          input int rb, input int rc, input int asel);
    logic [63:0] op;
    op = 64'd0;
    op[5:0] = opcode;
    op[10:6] = 5'(rd);
    op[15:11] = 5'(ra);
    op[20:16] = 5'(rb);
    op[25:21] = 5'(rc);
    op[57:55] = 3'(asel);
    return op;
  endfunction

  function automatic logic [63:0] with_memory(input logic [63:0] op, input int bank, input int addr,
                                              input int stride, input int repeats, input int step);
    logic [63:0] result;
    result = op;
    result[26] = 1'(bank);
    result[34:27] = 8'(addr);
    result[42:35] = 8'(stride);
    result[50:43] = 8'(repeats);
    result[54:51] = 4'(step);
    return result;
  endfunction

  task automatic send(input logic [63:0] op);
    to_send.push_back('{op: op, scalar: $urandom, accept: 0});
  endtask

  // reading of the opcode table
  function automatic bit op_writes(input logic [5:0] opcode);
    return (opcode >= 6'h01 && opcode <= 6'h04) || (opcode >= 6'h08 && opcode <= 6'h13);
  endfunction

  function automatic void op_sources(input logic [63:0] op, output bit use_a, output bit use_b, output bit use_c);
    logic [5:0] opcode;
    logic [2:0] asel;
    bit a_register;
    bit reads_a;
    opcode = op[5:0];
    asel = op[57:55];
    a_register = (asel == 3'd0) || (asel >= 3'd5);
    reads_a = op_writes(opcode) || opcode == 6'h1B || (opcode >= 6'h28 && opcode <= 6'h2D);
    use_a = (reads_a && a_register) || opcode == 6'h18 || opcode == 6'h20;
    use_b = opcode == 6'h01 || opcode == 6'h03 || (opcode >= 6'h08 && opcode <= 6'h11) || opcode == 6'h18;
    use_c = opcode == 6'h01 || opcode == 6'h02;
  endfunction

  function automatic int reg_of(input logic [4:0] field);
    return int'(field) % NUM_REGS;
  endfunction

  function automatic logic [4:0] stepped_reg(input logic [4:0] field);
    return 5'((reg_of(field) + 1) % NUM_REGS);
  endfunction

  function automatic string show(input logic [63:0] op);
    return $sformatf("op %02h rd %0d ra %0d rb %0d rc %0d bank %0d addr %0d asel %0d", op[5:0], op[10:6],
                     op[15:11], op[20:16], op[25:21], op[26], op[34:27], op[57:55]);
  endfunction

  task automatic verdict(input bit ok, input string message);
    checks++;
    if (!ok) begin
      failed++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic expect_list(input string what, input int expected[$], input int observed[$]);
    bit ok;
    ok = (expected.size() == observed.size());
    for (int i = 0; i < expected.size() && i < observed.size(); i++) begin
      if (expected[i] != observed[i]) begin
        $display("      %s %0d: expected cycle %0d, observed %0d", what, i, expected[i], observed[i]);
        ok = 1'b0;
        break;
      end
    end
    verdict(ok, $sformatf("%s: %0d expected, %0d observed", what, expected.size(), observed.size()));
  endtask

  // Timing model: an instance is in the issue register one cycle after the
  // one before it, two after its op was accepted, six after the last writer
  // of a source register, and two after the return of a released bank that
  // it uses.
  localparam int NEVER = 1 << 30;

  task automatic check_model(input string phase);
    instance_t expected[$];
    int expected_over[$];
    int expected_under[$];
    int expected_grants0[$];
    int expected_grants1[$];
    int last_write [32];
    int bank_free [2];
    int releases [2];
    int previous;
    int depth;
    bit blocked;
    int mismatches;

    foreach (last_write[r])
      last_write[r] = -NEVER;
    bank_free = '{-NEVER, -NEVER};
    releases = '{0, 0};
    previous = -NEVER;
    depth = 0;
    blocked = 1'b0;

    foreach (sent[i]) begin
      logic [63:0] op;
      op = sent[i].op;
      for (int k = 0; k <= int'(sent[i].op[50:43]) && !blocked; k++) begin
        int t;
        bit use_a;
        bit use_b;
        bit use_c;
        bit memory;
        logic [5:0] opcode;
        int bank;
        bit dropped;

        opcode = op[5:0];
        bank = int'(op[26]);
        t = (previous + 1 > sent[i].accept + 2) ? previous + 1 : sent[i].accept + 2;
        op_sources(op, use_a, use_b, use_c);
        if (use_a && last_write[reg_of(op[15:11])] + 6 > t)
          t = last_write[reg_of(op[15:11])] + 6;
        if (use_b && last_write[reg_of(op[20:16])] + 6 > t)
          t = last_write[reg_of(op[20:16])] + 6;
        if (use_c && last_write[reg_of(op[25:21])] + 6 > t)
          t = last_write[reg_of(op[25:21])] + 6;
        memory = (op[57:55] == 3'd2) || opcode == 6'h18 || opcode == 6'h30;
        if (memory && bank_free[bank] == NEVER) begin
          blocked = 1'b1;
          break;
        end
        if (memory && bank_free[bank] + 1 > t)
          t = bank_free[bank] + 1;

        dropped = 1'b0;
        if (opcode == 6'h20) begin
          if (depth == 8) begin
            dropped = 1'b1;
            expected_over.push_back(t);
          end else begin
            depth++;
          end
        end
        if (opcode == 6'h21 || opcode == 6'h22) begin
          if (depth == 0) begin
            dropped = 1'b1;
            expected_under.push_back(t);
          end else if (opcode == 6'h22) begin
            depth--;
          end
        end

        if (opcode == 6'h30) begin
          int returned;
          if (bank == 0) begin
            expected_grants0.push_back(t + 7);
            returned = (releases[0] < returns0.size()) ? returns0[releases[0]] : NEVER - 1;
          end else begin
            expected_grants1.push_back(t + 7);
            returned = (releases[1] < returns1.size()) ? returns1[releases[1]] : NEVER - 1;
          end
          releases[bank]++;
          bank_free[bank] = returned + 1;
        end

        if (!dropped) begin
          logic [63:0] bus;
          bus = 64'd0;
          bus[34:0] = op[34:0];
          bus[57:55] = op[57:55];
          expected.push_back('{t: t, op: bus, scalar: sent[i].scalar});
          if (op_writes(opcode))
            last_write[reg_of(op[10:6])] = t;
        end
        previous = t;

        op[34:27] = op[34:27] + op[42:35];
        if (op[51])
          op[10:6] = stepped_reg(op[10:6]);
        if (op[52])
          op[15:11] = stepped_reg(op[15:11]);
        if (op[53])
          op[20:16] = stepped_reg(op[20:16]);
        if (op[54])
          op[25:21] = stepped_reg(op[25:21]);
      end
    end

    mismatches = 0;
    for (int i = 0; i < expected.size() && i < seen.size(); i++) begin
      if (expected[i].t != seen[i].t || expected[i].op != seen[i].op || expected[i].scalar != seen[i].scalar) begin
        $display("      instance %0d: expected cycle %0d %s scalar %08h", i, expected[i].t, show(expected[i].op),
                 expected[i].scalar);
        $display("      observed cycle %0d %s scalar %08h", seen[i].t, show(seen[i].op), seen[i].scalar);
        mismatches++;
        break;
      end
    end
    verdict(mismatches == 0 && expected.size() == seen.size(),
            $sformatf("%s: %0d instances expected, %0d broadcast", phase, expected.size(), seen.size()));
    expect_list({phase, " overflow"}, expected_over, overflows);
    expect_list({phase, " underflow"}, expected_under, underflows);
    expect_list({phase, " grant 0"}, expected_grants0, grants0);
    expect_list({phase, " grant 1"}, expected_grants1, grants1);
    $display("%s: %0d ops, %0d instances broadcast, %0d dropped, %0d releases", phase, sent.size(), seen.size(),
             expected_over.size() + expected_under.size(), releases[0] + releases[1]);
  endtask

  task automatic clear_records();
    to_send.delete();
    sent.delete();
    seen.delete();
    returns0.delete();
    returns1.delete();
    grants0.delete();
    grants1.delete();
    overflows.delete();
    underflows.delete();
    in_valid_cycles.delete();
    instances_owed = 0;
    instances_done = 0;
    last_broadcast = -100;
  endtask

  task automatic reset_dut(input int cycles);
    rst = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (i > 0)
        verdict(op_ready === 1'b0, "op_ready not low in reset");
    end
    #1;
    rst = 1'b0;
    clear_records();
  endtask

  task automatic drain(input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 16; i++) begin
      @(posedge clk);
      if (to_send.size() == 0 && op_idle && bank_grant == 2'b00 && !op_valid)
        quiet++;
      else
        quiet = 0;
    end
    verdict(quiet == 16, $sformatf("no drain after %0d cycles", limit));
  endtask

  function automatic int find_instance(input logic [5:0] opcode, input int rd);
    foreach (seen[i])
      if (seen[i].op[5:0] == opcode && int'(seen[i].op[10:6]) == rd)
        return seen[i].t;
    return -1;
  endfunction

  // random op mix, registers drawn from a small set so that hazards are common
  function automatic logic [63:0] random_op();
    logic [5:0] codes [22] = '{6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h08, 6'h0C, 6'h11, 6'h12, 6'h13, 6'h18,
                               6'h19, 6'h1B, 6'h20, 6'h21, 6'h22, 6'h28, 6'h2D, 6'h30, 6'h05, 6'h3F, 6'h20};
    logic [63:0] op;
    int pick;
    int repeats;
    int wide;
    pick = $urandom_range(99);
    if (pick < 40)
      pick = 1 + $urandom_range(4);
    else
      pick = $urandom_range(21);
    if (codes[pick] == 6'h30 && $urandom_range(3) != 0)
      pick = 1;
    wide = $urandom_range(9);
    op = make_op(codes[pick], (wide == 0) ? $urandom_range(31) : $urandom_range(5),
                 (wide == 1) ? $urandom_range(31) : $urandom_range(5), $urandom_range(5),
                 $urandom_range(5), ($urandom_range(2) == 0) ? $urandom_range(7) : 0);
    pick = $urandom_range(99);
    repeats = (pick < 70) ? 0 : (pick < 95) ? $urandom_range(1, 3) : $urandom_range(4, 12);
    return with_memory(op, $urandom_range(1), $urandom_range(255), $urandom_range(255), repeats,
                       $urandom_range(15));
  endfunction

  initial begin
    int t_producer;
    int t_consumer;
    int accepted;

    // reset, then one op into an idle queue
    // op_ready is registered, so it rises in the second cycle after reset
    reset_dut(6);
    @(posedge clk);
    verdict(!op_ready && op_idle, "op_ready high or op_idle low in the first cycle after reset");
    @(posedge clk);
    verdict(op_ready && op_idle, "op_ready or op_idle low in the second cycle after reset");
    verdict(!$isunknown({op_ready, bc_valid, bank_grant, op_idle, wait_bank, stack_overflow, stack_underflow}),
            "control output unknown after reset");
    send(make_op(6'h01, 1, 2, 3, 4, 0));
    drain(200);
    verdict(sent.size() == 1 && in_valid_cycles.size() == 1 && seen.size() == 1
            && in_valid_cycles[0] == sent[0].accept + 1 && seen[0].t == in_valid_cycles[0] + 1,
            "bypass: input register to issue register is not one cycle");
    if (seen.size() == 1 && in_valid_cycles.size() == 1)
      $display("bypass: accepted in cycle %0d, input register %0d, issue register %0d", sent[0].accept,
               in_valid_cycles[0], seen[0].t);
    check_model("bypass");

    // dependent ops at distances 1 to 7, through ra, rb and rc
    for (int source = 0; source < 3; source++) begin
      for (int distance = 1; distance <= 7; distance++) begin
        reset_dut(3);
        send(make_op(6'h01, 3, 12, 13, 14, 0));
        for (int j = 1; j < distance; j++)
          send(make_op(6'h04, 4 + j, 12, 0, 0, 0));
        case (source)
          0: send(make_op(6'h02, 15, 3, 0, 12, 0));
          1: send(make_op(6'h03, 15, 12, 3, 0, 0));
          default: send(make_op(6'h01, 15, 12, 13, 3, 0));
        endcase
        drain(200);
        t_producer = find_instance(6'h01, 3);
        t_consumer = seen[seen.size() - 1].t;
        verdict(t_consumer - t_producer == ((distance < 6) ? 6 : distance),
                $sformatf("distance %0d through source %0d: issued %0d cycles apart", distance, source,
                          t_consumer - t_producer));
        check_model($sformatf("distance %0d source %0d", distance, source));
      end
    end
    $display("distances 1 to 7 checked through ra, rb and rc");

    // no wait where operand a is not a register, nor for a self-dependent
    // op that steps its destination
    reset_dut(3);
    send(make_op(6'h01, 3, 0, 0, 0, 0));
    send(make_op(6'h04, 5, 3, 0, 0, 1));
    send(make_op(6'h04, 6, 3, 0, 0, 4));
    send(with_memory(make_op(6'h02, 7, 7, 0, 0, 0), 0, 0, 0, 2, 0));
    send(with_memory(make_op(6'h02, 8, 8, 0, 0, 0), 0, 0, 0, 2, 3));
    drain(200);
    verdict(seen.size() == 9 && seen[1].t == seen[0].t + 1 && seen[2].t == seen[1].t + 1
            && seen[4].t == seen[3].t + 6 && seen[5].t == seen[4].t + 6 && seen[7].t == seen[6].t + 1
            && seen[8].t == seen[7].t + 1, "operand selection or self dependence timing");
    check_model("operand sources");

    // repeat, stride and step, with wrap of addr and of register numbers
    reset_dut(3);
    send(with_memory(make_op(6'h01, NUM_REGS - 2, NUM_REGS - 1, 31, 0, 2), 1, 2, -3, 4, 15));
    drain(200);
    verdict(seen.size() == 5, $sformatf("repeat: %0d instances", seen.size()));
    if (seen.size() == 5) begin
      static int expected_addr [5] = '{2, 255, 252, 249, 246};
      int expected_rd [5];
      int expected_ra [5];
      int expected_rb [5];
      int expected_rc [5];
      // the first instance keeps the fields as written; each step wraps modulo NUM_REGS
      expected_rd[0] = NUM_REGS - 2;
      expected_ra[0] = NUM_REGS - 1;
      expected_rb[0] = 31;
      expected_rc[0] = 0;
      for (int i = 1; i < 5; i++) begin
        expected_rd[i] = (expected_rd[i - 1] % NUM_REGS + 1) % NUM_REGS;
        expected_ra[i] = (expected_ra[i - 1] % NUM_REGS + 1) % NUM_REGS;
        expected_rb[i] = (expected_rb[i - 1] % NUM_REGS + 1) % NUM_REGS;
        expected_rc[i] = (expected_rc[i - 1] % NUM_REGS + 1) % NUM_REGS;
      end
      for (int i = 0; i < 5; i++) begin
        if (int'(seen[i].op[34:27]) != expected_addr[i] || int'(seen[i].op[10:6]) != expected_rd[i]
            || int'(seen[i].op[15:11]) != expected_ra[i] || int'(seen[i].op[20:16]) != expected_rb[i]
            || int'(seen[i].op[25:21]) != expected_rc[i] || seen[i].op[54:35] != 20'd0
            || seen[i].t != seen[0].t + i)
          verdict(1'b0, $sformatf("repeat instance %0d: cycle %0d %s", i, seen[i].t, show(seen[i].op)));
      end
    end
    check_model("repeat");

    // enable stack: overflow on the ninth WHERE, underflow below depth 0
    reset_dut(3);
    send(make_op(6'h21, 0, 0, 0, 0, 0));
    for (int i = 0; i < 9; i++)
      send(make_op(6'h20, 0, 1, 0, 0, 0));
    send(make_op(6'h21, 0, 0, 0, 0, 0));
    send(with_memory(make_op(6'h22, 0, 0, 0, 0, 0), 0, 0, 0, 8, 0));
    drain(200);
    verdict(overflows.size() == 1 && underflows.size() == 2 && seen.size() == 17,
            $sformatf("enable stack: %0d overflows, %0d underflows, %0d broadcast", overflows.size(),
                      underflows.size(), seen.size()));
    check_model("enable stack");

    // banks: a RELEASE, an op on the other bank goes on, a STORE waits for the return
    reset_dut(3);
    return_delay_max = 0;
    responder_on = 1'b0;
    send(with_memory(make_op(6'h30, 0, 0, 0, 0, 0), 0, 0, 0, 0, 0));
    send(with_memory(make_op(6'h01, 1, 0, 2, 3, 2), 1, 10, 0, 0, 0));
    send(make_op(6'h04, 4, 5, 0, 0, 0));
    send(with_memory(make_op(6'h18, 0, 6, 7, 0, 0), 0, 20, 0, 0, 0));
    send(with_memory(make_op(6'h30, 0, 0, 0, 0, 0), 1, 0, 0, 0, 0));
    repeat (30)
      @(posedge clk);
    verdict(seen.size() == 3 && wait_bank && bank_grant == 2'b01 && grants0.size() == 1
            && grants0[0] == seen[0].t + 7,
            $sformatf("bank hold: %0d broadcast, wait_bank %0b, grant %02b", seen.size(), wait_bank, bank_grant));
    responder_on = 1'b1;
    drain(300);
    verdict(seen.size() == 5 && returns0.size() == 1 && seen[3].t == returns0[0] + 2,
            "bank return: STORE not issued two cycles after the return");
    check_model("banks");

    // a second RELEASE of a bank waits for the first one's return
    reset_dut(3);
    return_delay_max = 12;
    send(with_memory(make_op(6'h30, 0, 0, 0, 0, 0), 1, 0, 0, 1, 0));
    send(with_memory(make_op(6'h04, 1, 0, 0, 0, 2), 1, 0, 0, 0, 0));
    drain(300);
    check_model("release twice");

    // a full queue: 8 ops held behind a waiting STORE, op_ready low
    reset_dut(3);
    responder_on = 1'b0;
    send(with_memory(make_op(6'h30, 0, 0, 0, 0, 0), 0, 0, 0, 0, 0));
    send(with_memory(make_op(6'h18, 0, 6, 7, 0, 0), 0, 20, 0, 0, 0));
    for (int i = 0; i < 20; i++)
      send(make_op(6'h04, 1 + i % 8, 9, 0, 0, 0));
    repeat (40)
      @(posedge clk);
    accepted = sent.size();
    verdict(accepted == 9 && !op_ready && seen.size() == 1 && wait_bank,
            $sformatf("full queue: %0d accepted, op_ready %0b, %0d broadcast", accepted, op_ready, seen.size()));
    responder_on = 1'b1;
    drain(300);
    check_model("full queue");

    // reset in mid-traffic with a bank released, then ops from the first cycle after it
    reset_dut(3);
    return_delay_max = 200;
    send(with_memory(make_op(6'h30, 0, 0, 0, 0, 0), 1, 0, 0, 0, 0));
    for (int i = 0; i < 40; i++)
      send(random_op());
    repeat (30)
      @(posedge clk);
    reset_dut(4);
    verdict(bank_grant == 2'b00 && !bc_valid && op_idle, "state left over after a reset in mid-traffic");
    return_delay_max = 8;
    for (int i = 0; i < 100; i++)
      send(random_op());
    drain(4000);
    check_model("after a reset in mid-traffic");

    // random streams with gaps, slow returns and stray return pulses
    for (int run = 0; run < 6; run++) begin
      reset_dut(3);
      gap_percent = (run % 3) * 30;
      return_delay_max = (run < 3) ? 8 : 40;
      spurious_returns = 1'b1;
      for (int i = 0; i < 600; i++)
        send(random_op());
      drain(40000);
      check_model($sformatf("random %0d", run));
    end

    verdict(overruns == 0, "queue overrun seen");
    verdict(idle_mismatches == 0, $sformatf("op_idle wrong in %0d cycles", idle_mismatches));
    $display("%0d passed, %0d failed", checks - failed, failed);
    if (failed != 0)
      $fatal(1, "issue_unit test failed");
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "issue_unit test timed out");
  end

endmodule
