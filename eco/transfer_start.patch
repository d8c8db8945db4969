diff --git a/rtl/io_channel.sv b/rtl/io_channel.sv
index 9b1b7bf..6272fbf 100644
--- a/rtl/io_channel.sv
+++ b/rtl/io_channel.sv
@@ -4,8 +4,9 @@
 // A transfer issues its addresses once its bank is open to the channel or a
 // RELEASE of it is on its way in the op stream, and its data then waits for
 // the bank. The queue head is always the transfer whose addresses went out
-// first. Gather beats and scatter bank reads share the one request bus, gather
-// beats first.
+// first. An entry makes no bank access before its transfer has issued its
+// first address. Gather beats and scatter bank reads share the one request
+// bus, gather beats first.
 module io_channel (
   input  logic clk,
   input  logic rst,
@@ -85,6 +86,7 @@ module io_channel (
   logic push_slot;
   logic push;
   logic [1:0] slot_valid;
+  logic [1:0] slot_started;
   logic [1:0] slot_addr_done;
   logic [31:4] slot_base [2];
   logic [31:4] slot_stride [2];
@@ -205,8 +207,11 @@ module io_channel (
   // younger transfer may follow right behind the head's last access.
   assign head_clear = (access_left[head] == 11'd0) & (~slot_ret[head] | (return_left[head] == 11'd0));
 
+  // Only a started transfer accesses its bank, so bank reads and W data keep
+  // the order of the transfers' addresses, and a transfer that has not
+  // started never returns its bank.
   for (genvar s = 0; s < 2; s++) begin : g_allowed
-    assign slot_allowed[s] = bank_open[slot_bank[s]] & ((1'(s) == head) | (slot_bank[head] != slot_bank[s]) | head_clear);
+    assign slot_allowed[s] = slot_started[s] & bank_open[slot_bank[s]] & ((1'(s) == head) | (slot_bank[head] != slot_bank[s]) | head_clear);
   end
 
   // R channel
@@ -490,6 +495,7 @@ module io_channel (
   // Either entry is freed when it completes. The head moves to the other entry
   // when it completes or swaps; addr_slot is registered from the next state.
   logic [1:0] push_mask;
+  logic [1:0] addr_first_mask;
   logic [1:0] addr_final_mask;
   logic [1:0] slot_valid_next;
   logic [1:0] slot_addr_done_next;
@@ -497,6 +503,7 @@ module io_channel (
   logic addr_slot_next;
 
   assign push_mask = push ? (2'b01 << push_slot) : 2'b00;
+  assign addr_first_mask = burst_take ? (2'b01 << addr_slot) : 2'b00;
   assign addr_final_mask = (burst_take & burst_final) ? (2'b01 << addr_slot) : 2'b00;
   assign slot_valid_next = (slot_valid & ~slot_complete) | push_mask;
   assign slot_addr_done_next = (slot_addr_done & ~slot_complete) | addr_final_mask;
@@ -508,11 +515,13 @@ module io_channel (
       head <= 1'b0;
       addr_slot <= 1'b0;
       slot_valid <= 2'b00;
+      slot_started <= 2'b00;
       slot_addr_done <= 2'b00;
     end else begin
       head <= head_next;
       addr_slot <= addr_slot_next;
       slot_valid <= slot_valid_next;
+      slot_started <= (slot_started & ~slot_complete) | addr_first_mask;
       slot_addr_done <= slot_addr_done_next;
     end
   end
diff --git a/tb/README.rst b/tb/README.rst
index b1e9fdd..166d607 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,7 +28,7 @@ the first protocol slip even when the data would have come out right.
      - single-word AHB-Lite transfers with OKAY and ERROR checks
    * - ``axi_slave_mem.sv``
      - ``axi_slave_mem``
-     - 1 MiB AXI4 memory with latency, back-pressure and error injection
+     - 1 MiB AXI4 memory with latency, back-pressure, a late write response and error injection
    * - ``latency_tb.sv``
      - ``latency_tb``
      - broadcast and reduction latency on kept register names
@@ -337,7 +337,7 @@ cycles more have passed, STATUS must read 0xEA under the mask 0x20FF
 ``wait_bank``), and a doorbell for D3, the same gather with ``ret``, must
 be answered OKAY. The program must then end as above.
 
-Three more programs are played once each:
+Five more programs are played once each:
 
 * Two gathers on bank 1 are queued ahead of one on bank 0. The second on
   bank 1 can run only after the first has returned the bank and the op
@@ -351,6 +351,25 @@ Three more programs are played once each:
   beats runs into bank 1. Every STATUS read answered before the gather's
   last beat must read 0xE8 in bits 7:0, ``wait_release`` included, since
   the oldest transfer still waits.
+* Both banks are released, and D1 gathers four rows of 8 beats into bank 0
+  while the slave holds ``axi_arready`` low for 300 cycles. D2, a one-row
+  scatter from bank 1 with ``ret``, is queued behind it. D2 has not started
+  and must leave bank 1 alone, so halfway through the hold STATUS must read
+  0x2038 under the mask 0x20FF (``desc_free`` 0, ``io_busy`` and both banks
+  with the I/O channel). D2's write address must come after D1's first read
+  address, its 8 W beats must carry bank 1's row 0, and RADDs of all eight
+  bank 0 half-words check the gathered rows.
+* Both banks are released, and D1 and D2 scatter bank 1's row 0 to 0x8000
+  and 0x9000, D2 with ``ret`` and ``ordered``. The slave answers D1's burst
+  200 cycles after its last W beat, and D2's write address must come after
+  that response. D3, a one-row scatter from bank 0 with ``ret`` to 0xA000,
+  is queued 250 cycles after D2's doorbell, once an entry is free. Every beat at the three
+  addresses must carry the row of its own transfer's bank.
+
+The last two have no back-pressure apart from the held ``axi_arready``.
+Both must end within 5,000 cycles like the others, and STATUS must then read
+0x2004 under the mask 0x20FF, with both queue entries free and both banks
+back with compute.
 
 Fabric resets
 ~~~~~~~~~~~~~
diff --git a/tb/axi_slave_mem.sv b/tb/axi_slave_mem.sv
index 4b1e502..19fd049 100644
--- a/tb/axi_slave_mem.sv
+++ b/tb/axi_slave_mem.sv
@@ -67,6 +67,10 @@ module axi_slave_mem (
   bit hold_aw = 1'b0;
   bit hold_w = 1'b0;
 
+  // late B response of one burst, off while late_b_cycles is 0
+  logic [31:0] late_b_address = '0;
+  int late_b_cycles = 0;
+
   // counters and logs, read by the testbench
   longint cycle = 0;
   longint r_beats = 0;
@@ -278,6 +282,9 @@ module axi_slave_mem (
             burst_t response;
             response = writes.pop_front();
             response.ready_at = cycle + latency(write_latency_min, write_latency_max);
+            // The draw above is kept, so the random sequence does not depend on the late response.
+            if (late_b_cycles != 0 && response.addr == late_b_address)
+              response.ready_at = cycle + longint'(late_b_cycles);
             responses.push_back(response);
           end
         end
diff --git a/tb/simd_tb.sv b/tb/simd_tb.sv
index cec2a06..3f18b46 100644
--- a/tb/simd_tb.sv
+++ b/tb/simd_tb.sv
@@ -75,6 +75,12 @@ module simd_tb;
   localparam int ORDER_LIMIT = 5000;
   localparam int FINISHED_WAIT = 100;
 
+  // held read address and late write response of the last two programs
+  localparam int HOLD_AR_CYCLES = 300;
+  localparam int LATE_B_CYCLES = 200;
+  localparam int LATE_DOORBELL_CYCLES = 250;
+  localparam int RELEASE_LIMIT = 100;
+
   // AHB register map
   localparam logic [7:0] REG_BASE = 8'h00;
   localparam logic [7:0] REG_STRIDE = 8'h04;
@@ -1686,13 +1692,13 @@ module simd_tb;
     end
   endtask
 
-  // A scatter of rows 0 and 1 in rows of 8 beats puts beat k of bank row k div 8, partition k mod 8,
+  // A scatter of rows 0 to rows - 1 in rows of 8 beats puts beat k of bank row k div 8, partition k mod 8,
   // at base + (k div 8) * stride + (k mod 8) * 16.
   task automatic check_scattered(input logic [31:0] base, input logic [31:0] stride, input logic [31:0] key,
-                                 input string where);
+                                 input int rows, input string where);
     int differ;
     differ = 0;
-    for (int beat = 0; beat < 2 * NUM_PARTS; beat++) begin
+    for (int beat = 0; beat < rows * NUM_PARTS; beat++) begin
       logic [127:0] want;
       logic [127:0] got;
       logic [31:0] scalar;
@@ -1770,9 +1776,9 @@ module simd_tb;
     order_transfer(second_base, 1, dir_second, 1);
     order_settle(where);
     if (dir_first)
-      check_scattered(first_base, 32'h80, first_key, where);
+      check_scattered(first_base, 32'h80, first_key, 2, where);
     if (dir_second)
-      check_scattered(second_base, 32'h80, second_key, where);
+      check_scattered(second_base, 32'h80, second_key, 2, where);
   endtask
 
   // A finished transfer frees its queue entry while an older one waits: D1 scatters bank 0 and waits
@@ -1818,7 +1824,7 @@ module simd_tb;
     descriptor_write(32'h0000_9000, 32'h80, 8, 2, 0, 1, 0, 1);
     doorbell(OKAY, outcome);
     order_settle(where);
-    check_scattered(32'h0000_a000, 32'h80, key, where);
+    check_scattered(32'h0000_a000, 32'h80, key, 2, where);
   endtask
 
   // Two gathers on bank 1 ahead of one on bank 0. The second waits for the first to return bank 1 and
@@ -1937,10 +1943,168 @@ module simd_tb;
     end
     $display("%s: %0d STATUS reads while the long gather ran", where, reads);
     order_settle(where);
-    check_scattered(32'h0000_a000, 32'h80, key, where);
+    check_scattered(32'h0000_a000, 32'h80, key, 2, where);
+  endtask
+
+  // RELEASE of both banks, which must both reach the I/O channel (STATUS bits 5:4)
+  task automatic order_release_both(input string where);
+    logic [31:0] status;
+    u_op.push(op_word(OP_RELEASE, 0, 0, 0, 0, ASEL_REG), '0);
+    u_op.push(op_word(OP_RELEASE, 0, 0, 1, 0, ASEL_REG), '0);
+    while (!u_op.idle())
+      @(posedge clk);
+    hclk_edge();
+    for (int polls = 0; ; polls++) begin
+      status_read(status);
+      if (status[5:4] == 2'b11)
+        break;
+      if (polls > RELEASE_LIMIT) begin
+        fail($sformatf("%s: STATUS %h, both banks released but not owned by the I/O channel", where, status));
+        break;
+      end
+    end
+  endtask
+
+  // After the program both banks are back with compute and both queue entries free.
+  task automatic order_final_status(input string where);
+    logic [31:0] status;
+    hclk_edge();
+    status_read(status);
+    if ((status & 32'h0000_20ff) !== 32'h0000_2004)
+      fail($sformatf("%s: STATUS %h at the end, expected 00002004 under mask 000020ff", where, status));
+  endtask
+
+  // A queued transfer that has not issued its first address must leave its bank alone. D1 gathers four
+  // rows into bank 0 while the slave holds ARREADY low, and D2, a one-row scatter from bank 1 with ret,
+  // waits behind it. Halfway through the hold STATUS must read 0x2038 under the mask 0x20FF (desc_free 0,
+  // io_busy, both banks with the I/O channel). D2's write address must come after D1's first read
+  // address, since D1 needs more than one burst, and its 8 W beats must carry bank 1's row 0.
+  task automatic order_held_address(input string where);
+    logic [31:0] status;
+    logic [31:0] key;
+    longint bursts;
+    longint held_until;
+    bit watching;
+    bit started;
+    int outcome;
+
+    order_restart(where);
+    key = 32'h0000_0f00;
+    fill_pattern(32'h0000_8000, 32);
+    fill_pattern(32'h0000_9000, 8);
+    store_rows(1, key);
+    order_release_both(where);
+
+    bursts = u_mem.ar_bursts;
+    watching = 1'b1;
+    started = 1'b0;
+    fork
+      while (watching) begin
+        @(posedge clk);
+        if (axi_awvalid === 1'b1 && axi_awaddr[31:12] == 20'h00009) begin
+          if (u_mem.ar_bursts == bursts)
+            fail($sformatf("%s: the scatter issued its write address before the gather's first read address", where));
+          started = 1'b1;
+          watching = 1'b0;
+        end
+      end
+    join_none
+
+    u_mem.hold_ar = 1'b1;
+    hclk_edge();
+    descriptor_write(32'h0000_8000, 32'h80, 8, 4, 0, 0, 0, 1);
+    doorbell(OKAY, outcome);
+    descriptor_write(32'h0000_9000, 32'h80, 8, 1, 0, 1, 1, 1);
+    doorbell(OKAY, outcome);
+    held_until = cycle + HOLD_AR_CYCLES;
+    repeat (HOLD_AR_CYCLES / 2) @(posedge clk);
+    hclk_edge();
+    status_read(status);
+    if ((status & 32'h0000_20ff) !== 32'h0000_2038)
+      fail($sformatf("%s: STATUS %h while the gather's read address is held, expected 00002038 under mask 000020ff",
+                     where, status));
+    while (cycle < held_until)
+      @(posedge clk);
+    u_mem.hold_ar = 1'b0;
+
+    // gathered rows, every half-word of bank 0
+    for (int addr = 0; addr < 8; addr++) begin
+      u_op.push(op_word(OP_RADD, 0, 0, 0, addr, ASEL_MEM), '0);
+      u_res.expect_result({1'b0, 4'd0, gathered_sum(32'h0000_8000, 32'h80, 8, addr)});
+    end
+    order_settle(where);
+    if (!started)
+      fail($sformatf("%s: the scatter issued no write address", where));
+    watching = 1'b0;
+    check_scattered(32'h0000_9000, 32'h80, key, 1, where);
+    order_final_status(where);
+  endtask
+
+  // Data of a transfer that has not started must not ride on a later burst. D1 scatters bank 1 row 0
+  // without ret and gets its B response LATE_B_CYCLES after its last W beat. D2 scatters the same row
+  // with ret and ordered, so its write address must wait for that response. D3 scatters bank 0 row 0
+  // with ret once an entry is free. Each burst must carry its own bank's row.
+  task automatic order_late_response(input string where);
+    logic [31:0] bank0_key;
+    logic [31:0] bank1_key;
+    longint responses;
+    bit watching;
+    bit started;
+    int outcome;
+
+    order_restart(where);
+    bank0_key = 32'h0000_0f10;
+    bank1_key = 32'h0000_0f20;
+    fill_pattern(32'h0000_8000, 8);
+    fill_pattern(32'h0000_9000, 8);
+    fill_pattern(32'h0000_a000, 8);
+    store_rows(0, bank0_key);
+    store_rows(1, bank1_key);
+    order_release_both(where);
+
+    responses = u_mem.b_responses;
+    watching = 1'b1;
+    started = 1'b0;
+    fork
+      while (watching) begin
+        @(posedge clk);
+        if (axi_awvalid === 1'b1 && axi_awaddr[31:12] == 20'h00009) begin
+          if (u_mem.b_responses == responses)
+            fail($sformatf("%s: the ordered scatter issued its write address before the B response of the one ahead",
+                           where));
+          started = 1'b1;
+          watching = 1'b0;
+        end
+      end
+    join_none
+
+    u_mem.late_b_address = 32'h0000_8000;
+    u_mem.late_b_cycles = LATE_B_CYCLES;
+    hclk_edge();
+    descriptor_write(32'h0000_8000, 32'h80, 8, 1, 0, 1, 1, 0);
+    doorbell(OKAY, outcome);
+    descriptor_write(32'h0000_9000, 32'h80, 8, 1, 0, 1, 1, 1);
+    register_write(REG_CTRL, shadow[3] | 32'h0000_0800);
+    doorbell(OKAY, outcome);
+    repeat (LATE_DOORBELL_CYCLES) @(posedge clk);
+    hclk_edge();
+    wait_descriptor_free();
+    descriptor_write(32'h0000_a000, 32'h80, 8, 1, 0, 0, 1, 1);
+    doorbell(OKAY, outcome);
+    order_settle(where);
+    u_mem.late_b_cycles = 0;
+    if (!started)
+      fail($sformatf("%s: the ordered scatter issued no write address", where));
+    watching = 1'b0;
+    check_scattered(32'h0000_8000, 32'h80, bank1_key, 1, where);
+    check_scattered(32'h0000_9000, 32'h80, bank1_key, 1, where);
+    check_scattered(32'h0000_a000, 32'h80, bank0_key, 1, where);
+    order_final_status(where);
   endtask
 
   task automatic transfer_order_run();
+    int ready_percent;
+    int valid_percent;
     u_mem.read_latency_min = ORDER_LATENCY_MIN;
     u_mem.read_latency_max = ORDER_LATENCY_MAX;
     u_mem.write_latency_min = ORDER_LATENCY_MIN;
@@ -1957,6 +2121,16 @@ module simd_tb;
     order_same_bank("two gathers on bank 1 ahead of one on bank 0");
     order_ordered("ordered gather behind one waiting for its RELEASE");
     order_wait_release("wait_release while a later transfer runs");
+
+    // no back-pressure apart from the held channel
+    ready_percent = u_mem.ready_percent;
+    valid_percent = u_mem.valid_percent;
+    u_mem.ready_percent = 100;
+    u_mem.valid_percent = 100;
+    order_held_address("scatter queued behind a gather whose read address is held");
+    order_late_response("ordered scatter behind a late write response, then a scatter of bank 0");
+    u_mem.ready_percent = ready_percent;
+    u_mem.valid_percent = valid_percent;
   endtask
 
   // ---------------------------------------------------------------------------------------------
