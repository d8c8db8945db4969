diff --git a/design.json b/design.json
index 57ebed3..fe4aeb4 100644
--- a/design.json
+++ b/design.json
@@ -1,30 +1,30 @@
 {
   "top": "simd_array",
   "files": [
-    "build/simd_array_eco/src/rtl/simd_pkg.sv",
-    "build/simd_array_eco/src/rtl/clock_gate.sv",
-    "build/simd_array_eco/src/rtl/sram_bank.sv",
-    "build/simd_array_eco/src/rtl/regfile.sv",
-    "build/simd_array_eco/src/rtl/enable_stack.sv",
-    "build/simd_array_eco/src/rtl/fp_fma.sv",
-    "build/simd_array_eco/src/rtl/fp_cmp.sv",
-    "build/simd_array_eco/src/rtl/red_node.sv",
-    "build/simd_array_eco/src/rtl/lane.sv",
-    "build/simd_array_eco/src/rtl/lane_pair.sv",
-    "build/simd_array_eco/src/rtl/sync_2ff.sv",
-    "build/simd_array_eco/src/rtl/reset_ctrl.sv",
-    "build/simd_array_eco/src/rtl/ahb_slave.sv",
-    "build/simd_array_eco/src/rtl/cmd_crossing.sv",
-    "build/simd_array_eco/src/rtl/ctrl_core.sv",
-    "build/simd_array_eco/src/rtl/issue_unit.sv",
-    "build/simd_array_eco/src/rtl/bcast_station.sv",
-    "build/simd_array_eco/src/rtl/io_station.sv",
-    "build/simd_array_eco/src/rtl/scatter_station.sv",
-    "build/simd_array_eco/src/rtl/io_burst_gen.sv",
-    "build/simd_array_eco/src/rtl/io_write_channel.sv",
-    "build/simd_array_eco/src/rtl/io_channel.sv",
-    "build/simd_array_eco/src/rtl/red_tree.sv",
-    "build/simd_array_eco/src/rtl/simd_array.sv"
+    "build/source/src/rtl/simd_pkg.sv",
+    "build/source/src/rtl/clock_gate.sv",
+    "build/source/src/rtl/sram_bank.sv",
+    "build/source/src/rtl/regfile.sv",
+    "build/source/src/rtl/enable_stack.sv",
+    "build/source/src/rtl/fp_fma.sv",
+    "build/source/src/rtl/fp_cmp.sv",
+    "build/source/src/rtl/red_node.sv",
+    "build/source/src/rtl/lane.sv",
+    "build/source/src/rtl/lane_pair.sv",
+    "build/source/src/rtl/sync_2ff.sv",
+    "build/source/src/rtl/reset_ctrl.sv",
+    "build/source/src/rtl/ahb_slave.sv",
+    "build/source/src/rtl/cmd_crossing.sv",
+    "build/source/src/rtl/ctrl_core.sv",
+    "build/source/src/rtl/issue_unit.sv",
+    "build/source/src/rtl/bcast_station.sv",
+    "build/source/src/rtl/io_station.sv",
+    "build/source/src/rtl/scatter_station.sv",
+    "build/source/src/rtl/io_burst_gen.sv",
+    "build/source/src/rtl/io_write_channel.sv",
+    "build/source/src/rtl/io_channel.sv",
+    "build/source/src/rtl/red_tree.sv",
+    "build/source/src/rtl/simd_array.sv"
   ],
   "inc": [],
   "clocks": [
@@ -59,30 +59,30 @@
   "bench": {
     "top": "simd_tb",
     "files": [
-      "build/simd_array_eco/src/tb/op_driver.sv",
-      "build/simd_array_eco/src/tb/res_monitor.sv",
-      "build/simd_array_eco/src/tb/ahb_master.sv",
-      "build/simd_array_eco/src/tb/axi_slave_mem.sv",
-      "build/simd_array_eco/src/tb/simd_tb.sv"
+      "build/source/src/tb/op_driver.sv",
+      "build/source/src/tb/res_monitor.sv",
+      "build/source/src/tb/ahb_master.sv",
+      "build/source/src/tb/axi_slave_mem.sv",
+      "build/source/src/tb/simd_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/simd_array_eco/src/tests/cases"
+      "build/source/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +case_root=build/simd_array_eco/src/tests/cases/",
-      "+test=fp_mix +case_root=build/simd_array_eco/src/tests/cases/",
-      "+test=hazards +case_root=build/simd_array_eco/src/tests/cases/",
-      "+test=predication +case_root=build/simd_array_eco/src/tests/cases/",
-      "+test=neighbor +case_root=build/simd_array_eco/src/tests/cases/",
-      "+test=reduce +case_root=build/simd_array_eco/src/tests/cases/",
-      "+test=banks +case_root=build/simd_array_eco/src/tests/cases/",
-      "+test=reset_core +case_root=build/simd_array_eco/src/tests/cases/",
-      "+test=reset_fabric +case_root=build/simd_array_eco/src/tests/cases/",
-      "+test=reset_axi +case_root=build/simd_array_eco/src/tests/cases/",
-      "+test=axi_error +case_root=build/simd_array_eco/src/tests/cases/",
-      "+test=banks +hphase_ps=700 +hclk_period_ns=2.2264 +seed=2 +case_root=build/simd_array_eco/src/tests/cases/"
+      "+test=workload +case_root=build/source/src/tests/cases/",
+      "+test=fp_mix +case_root=build/source/src/tests/cases/",
+      "+test=hazards +case_root=build/source/src/tests/cases/",
+      "+test=predication +case_root=build/source/src/tests/cases/",
+      "+test=neighbor +case_root=build/source/src/tests/cases/",
+      "+test=reduce +case_root=build/source/src/tests/cases/",
+      "+test=banks +case_root=build/source/src/tests/cases/",
+      "+test=reset_core +case_root=build/source/src/tests/cases/",
+      "+test=reset_fabric +case_root=build/source/src/tests/cases/",
+      "+test=reset_axi +case_root=build/source/src/tests/cases/",
+      "+test=axi_error +case_root=build/source/src/tests/cases/",
+      "+test=banks +hphase_ps=700 +hclk_period_ns=2.2264 +seed=2 +case_root=build/source/src/tests/cases/"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/io_channel.sv b/rtl/io_channel.sv
index e625c33..9b1b7bf 100644
--- a/rtl/io_channel.sv
+++ b/rtl/io_channel.sv
@@ -1,16 +1,18 @@
 // I/O channel: AXI4 master that moves descriptor transfers between the NoC
-// and the I/O bank. Descriptors wait in a 2-entry queue and keep their slot
-// until every address, bank access and response of the transfer is done.
-// Addresses are issued in queue order as soon as the previous transfer's are
-// out, while the data of each transfer waits for its bank's grant and for
-// any older transfer on that bank. Gather beats and scatter bank reads share
-// the one request bus, gather beats first.
+// and the I/O bank. Descriptors wait in a 2-entry queue, and an entry is freed
+// as soon as every address, bank access and response of its transfer is done.
+// A transfer issues its addresses once its bank is open to the channel or a
+// RELEASE of it is on its way in the op stream, and its data then waits for
+// the bank. The queue head is always the transfer whose addresses went out
+// first. Gather beats and scatter bank reads share the one request bus, gather
+// beats first.
 module io_channel (
   input  logic clk,
   input  logic rst,
   input  logic scan_en,
   input  logic drain_req,
   input  logic cold,
+  input  logic cold_now,
   output logic drain_done,
   input  logic desc_push,
   input  logic [31:0] desc_base,
@@ -25,6 +27,7 @@ module io_channel (
   output logic desc_bad,
   output logic [1:0] desc_free,
   input  logic [1:0] bank_grant,
+  input  logic [1:0] release_coming,
   output logic [1:0] bank_return,
   output logic io_busy,
   output logic wait_release,
@@ -60,9 +63,14 @@ module io_channel (
   input  logic axi_rlast
 );
 
+  // The VALID registers also take axi_aresetn straight from the pin, so they
+  // fall at the first edge that samples it. The rest of the channel clears
+  // one edge later, from the registered copy.
   logic reset;
+  logic valid_reset;
 
   assign reset = rst | cold;
+  assign valid_reset = reset | cold_now;
 
   // descriptor check
   logic [21:0] desc_beats;
@@ -76,7 +84,6 @@ module io_channel (
   logic head;
   logic push_slot;
   logic push;
-  logic pop;
   logic [1:0] slot_valid;
   logic [1:0] slot_addr_done;
   logic [31:4] slot_base [2];
@@ -151,9 +158,7 @@ module io_channel (
     assign slot_complete[s] = slot_valid[s] & slot_addr_done[s] & (access_left[s] == 11'd0) & (return_left[s] == 11'd0) & (writes_open[s] == 5'd0);
   end
 
-  assign pop = slot_complete[head];
-
-  // oldest transfer with work of each kind
+  // first transfer in address order with work of each kind
   logic [1:0] gather_pending;
   logic [1:0] scatter_pending;
   logic gather_any;
@@ -180,11 +185,21 @@ module io_channel (
   // the grant drops a cycle or more after bank_return.
   logic [1:0] bank_returned;
   logic [1:0] bank_open;
+  logic [1:0] bank_ready;
   logic head_clear;
   logic [1:0] slot_allowed;
 
   assign bank_open = bank_grant & ~bank_returned;
 
+  // Addresses may go out on a ready bank, data only on an open one. With one
+  // AXI ID a started transfer holds every later one on its channel, so it must
+  // never wait for something that needs the channel to move. release_coming
+  // is set only for a RELEASE that issues and reaches M with no progress of
+  // the channel, and start_blocked keeps a transfer from starting behind a
+  // return of its own bank, so the oldest started transfer always gets its
+  // bank in bounded time and no hang can form.
+  assign bank_ready = bank_open | release_coming;
+
   // The head no longer needs its bank: all accesses issued and, with ret,
   // all scatter reads back. The request bus reaches a bank in order, so a
   // younger transfer may follow right behind the head's last access.
@@ -207,7 +222,7 @@ module io_channel (
   assign gather_last = (access_left[gather_slot] == 11'd1);
   assign gather_allowed = gather_any & slot_allowed[gather_slot];
 
-  // After the head gather's last beat the younger slot takes over the R
+  // After the head gather's last beat the other slot takes over the R
   // channel in the next cycle, before the registered state shows it.
   assign gather_next_allowed = (gather_slot == head) & gather_pending[~head] & bank_open[slot_bank[~head]] & ~(slot_ret[head] & (slot_bank[head] == slot_bank[~head]));
 
@@ -327,9 +342,20 @@ module io_channel (
   logic read_room;
   logic write_room;
 
-  // An ordered transfer starts only at the head, when every older transfer
-  // has received all its R beats and B responses.
-  assign gen_start = ~gen_active & slot_valid[addr_slot] & ~slot_addr_done[addr_slot] & (~slot_ordered[addr_slot] | (addr_slot == head));
+  logic start_blocked;
+  logic head_swap;
+
+  // addr_slot is the head until the head's addresses are out, then the other
+  // entry. Behind the head, a transfer waits while the head will return the
+  // same bank, and an ordered one waits until it is the head itself, so that
+  // every older transfer has received all its R beats and B responses.
+  assign start_blocked = (addr_slot != head) & (slot_ordered[addr_slot] | (slot_ret[head] & (slot_bank[head] == slot_bank[addr_slot])));
+  assign gen_start = ~gen_active & slot_valid[addr_slot] & ~slot_addr_done[addr_slot] & bank_ready[slot_bank[addr_slot]] & ~start_blocked;
+
+  // A head that has not started and whose bank is not ready changes places with
+  // the other entry when that one could start, which it then does in the next
+  // cycle. Their banks differ, so the order on each bank is kept.
+  assign head_swap = ~gen_active & slot_valid[~head] & ~slot_addr_done[head] & ~slot_addr_done[~head] & ~slot_ordered[~head] & ~bank_ready[slot_bank[head]] & bank_ready[slot_bank[~head]];
 
   io_burst_gen u_burst_gen (
     .clk(clk),
@@ -359,19 +385,6 @@ module io_channel (
   assign write_room = ~axi_awvalid & (write_bursts_open != 5'd16);
   assign burst_take = burst_ready & ~drain_req & (burst_write ? write_room : read_room);
 
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      addr_slot <= 1'b0;
-      slot_addr_done <= 2'b00;
-    end else begin
-      if (burst_take && burst_final) begin
-        addr_slot <= ~addr_slot;
-        slot_addr_done[addr_slot] <= 1'b1;
-      end
-      if (pop)
-        slot_addr_done[head] <= 1'b0;
-    end
-  end
 
   // AR and AW registers
   // Only the address bits above the beat and the low length bits are stored,
@@ -382,30 +395,40 @@ module io_channel (
   logic [3:0] aw_len;
 
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (valid_reset)
       axi_arvalid <= 1'b0;
+    else if (burst_take && !burst_write)
+      axi_arvalid <= 1'b1;
+    else if (axi_arready)
+      axi_arvalid <= 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
       ar_addr <= 28'd0;
       ar_len <= 4'd0;
     end else if (burst_take && !burst_write) begin
-      axi_arvalid <= 1'b1;
       ar_addr <= burst_addr;
       ar_len <= 4'(burst_len - 5'd1);
-    end else if (axi_arready) begin
-      axi_arvalid <= 1'b0;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (valid_reset)
       axi_awvalid <= 1'b0;
+    else if (burst_take && burst_write)
+      axi_awvalid <= 1'b1;
+    else if (axi_awready)
+      axi_awvalid <= 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
       aw_addr <= 28'd0;
       aw_len <= 4'd0;
     end else if (burst_take && burst_write) begin
-      axi_awvalid <= 1'b1;
       aw_addr <= burst_addr;
       aw_len <= 4'(burst_len - 5'd1);
-    end else if (axi_awready) begin
-      axi_awvalid <= 1'b0;
     end
   end
 
@@ -463,27 +486,44 @@ module io_channel (
   // never comes back.
   assign drain_done = (read_beats_open == 8'd0) & (write_bursts_open == 5'd0);
 
-  // slot progress
-  logic access_slot;
-  logic access_step;
-
-  assign access_step = beat_used | read_go;
-  assign access_slot = beat_used ? gather_slot : scatter_slot;
+  // queue state
+  // Either entry is freed when it completes. The head moves to the other entry
+  // when it completes or swaps; addr_slot is registered from the next state.
+  logic [1:0] push_mask;
+  logic [1:0] addr_final_mask;
+  logic [1:0] slot_valid_next;
+  logic [1:0] slot_addr_done_next;
+  logic head_next;
+  logic addr_slot_next;
+
+  assign push_mask = push ? (2'b01 << push_slot) : 2'b00;
+  assign addr_final_mask = (burst_take & burst_final) ? (2'b01 << addr_slot) : 2'b00;
+  assign slot_valid_next = (slot_valid & ~slot_complete) | push_mask;
+  assign slot_addr_done_next = (slot_addr_done & ~slot_complete) | addr_final_mask;
+  assign head_next = head ^ (head_swap | slot_complete[head]);
+  assign addr_slot_next = slot_addr_done_next[head_next] ? ~head_next : head_next;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       head <= 1'b0;
+      addr_slot <= 1'b0;
       slot_valid <= 2'b00;
+      slot_addr_done <= 2'b00;
     end else begin
-      if (pop) begin
-        head <= ~head;
-        slot_valid[head] <= 1'b0;
-      end
-      if (push)
-        slot_valid[push_slot] <= 1'b1;
+      head <= head_next;
+      addr_slot <= addr_slot_next;
+      slot_valid <= slot_valid_next;
+      slot_addr_done <= slot_addr_done_next;
     end
   end
 
+  // slot progress
+  logic access_slot;
+  logic access_step;
+
+  assign access_step = beat_used | read_go;
+  assign access_slot = beat_used ? gather_slot : scatter_slot;
+
   for (genvar s = 0; s < 2; s++) begin : g_progress
     always_ff @(posedge clk) begin
       if (reset) begin
@@ -510,6 +550,7 @@ module io_channel (
   io_write_channel u_write_channel (
     .clk(clk),
     .rst(reset),
+    .valid_rst(valid_reset),
     .scan_en(scan_en),
     .drain(drain_req),
     .read_issue(read_go),
@@ -527,9 +568,19 @@ module io_channel (
   );
 
   // status
+  // After a swap the head is not the oldest transfer, so the status keeps the
+  // entry that was queued first.
+  logic oldest;
   logic oldest_slot;
 
-  assign oldest_slot = (access_left[head] != 11'd0) ? head : ~head;
+  always_ff @(posedge clk) begin
+    if (reset)
+      oldest <= 1'b0;
+    else if (~slot_valid_next[oldest] & slot_valid_next[~oldest])
+      oldest <= ~oldest;
+  end
+
+  assign oldest_slot = (access_left[oldest] != 11'd0) ? oldest : ~oldest;
 
   always_ff @(posedge clk) begin
     if (reset)
diff --git a/rtl/io_write_channel.sv b/rtl/io_write_channel.sv
index dc723cb..ba8e9dd 100644
--- a/rtl/io_write_channel.sv
+++ b/rtl/io_write_channel.sv
@@ -6,6 +6,7 @@
 module io_write_channel (
   input  logic clk,
   input  logic rst,
+  input  logic valid_rst,
   input  logic scan_en,
   input  logic drain,
   input  logic read_issue,
@@ -114,16 +115,21 @@ module io_write_channel (
   logic wdata_clk;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (valid_rst)
+      axi_wvalid <= 1'b0;
+    else if (load)
+      axi_wvalid <= 1'b1;
+    else if (axi_wready)
       axi_wvalid <= 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
       axi_wlast <= 1'b0;
       strobe <= 1'b0;
     end else if (load) begin
-      axi_wvalid <= 1'b1;
       axi_wlast <= beat_last;
       strobe <= ~drain;
-    end else if (axi_wready) begin
-      axi_wvalid <= 1'b0;
     end
   end
 
diff --git a/rtl/issue_unit.sv b/rtl/issue_unit.sv
index 4ecda83..418019c 100644
--- a/rtl/issue_unit.sv
+++ b/rtl/issue_unit.sv
@@ -8,6 +8,7 @@ module issue_unit
 (
   input  logic clk,
   input  logic rst,
+  input  logic rst_next,
   input  logic scan_en,
   input  logic op_valid,
   output logic op_ready,
@@ -18,6 +19,7 @@ module issue_unit
   output logic [31:0] bc_scalar,
   input  logic [1:0] bank_return,
   output logic [1:0] bank_grant,
+  output logic [1:0] release_coming,
   output logic op_idle,
   output logic wait_bank,
   output logic stack_overflow,
@@ -106,6 +108,21 @@ module issue_unit
     return uses_bank & io_banks[entry[F_BANK]];
   endfunction
 
+  // RELEASE and bank use of one entry, one bit per bank
+  function automatic logic [1:0] release_banks(input logic [ENTRY_BITS-1:0] entry);
+    logic is_release;
+    is_release = (entry[F_OPCODE_LO +: 6] == OP_RELEASE);
+    return {is_release & entry[F_BANK], is_release & ~entry[F_BANK]};
+  endfunction
+
+  function automatic logic [1:0] used_banks(input logic [ENTRY_BITS-1:0] entry);
+    logic [5:0] opcode;
+    logic uses_bank;
+    opcode = entry[F_OPCODE_LO +: 6];
+    uses_bank = (entry[F_ASEL_LO +: 3] == ASEL_MEM) || opcode == OP_STORE || opcode == OP_RELEASE;
+    return {uses_bank & entry[F_BANK], uses_bank & ~entry[F_BANK]};
+  endfunction
+
   // Next instance of a repeated op: stride added modulo 256, stepped registers
   // wrap modulo NUM_REGS.
   function automatic logic [ENTRY_BITS-1:0] next_instance(input logic [ENTRY_BITS-1:0] entry);
@@ -297,6 +314,75 @@ module issue_unit
     end
   end
 
+  // RELEASE on its way
+  // A bank is coming to the I/O channel when its RELEASE has issued and not
+  // yet passed M, or when compute owns it and a RELEASE of it is queued with
+  // no op ahead on the other bank. Ops ahead on the same bank, hazards and the
+  // enable stack never hold for long, so that RELEASE issues whatever the I/O
+  // channel does. Any use of the other bank ahead counts, even while compute
+  // owns it, because an op ahead may release it. The queue order is the head,
+  // the storage from read_slot, then the input register. The storage is
+  // scanned twice over, masked to the window of stored entries that starts at
+  // read_slot, which gives that order without a rotator on read_slot.
+  localparam int RING_DEPTH = 2 * STORAGE_DEPTH;
+  localparam int ORDER_DEPTH = RING_DEPTH + 2;
+
+  logic [1:0] slot_release [STORAGE_DEPTH];
+  logic [1:0] slot_uses [STORAGE_DEPTH];
+  logic [RING_DEPTH-1:0] window;
+  logic [ORDER_DEPTH-1:0][1:0] order_release;
+  logic [ORDER_DEPTH-1:0][1:0] order_uses;
+  logic [1:0] release_queued;
+  logic [1:0] release_coming_next;
+
+  for (genvar i = 0; i < STORAGE_DEPTH; i++) begin : g_decode
+    assign slot_release[i] = release_banks(storage[i]);
+    assign slot_uses[i] = used_banks(storage[i]);
+  end
+
+  for (genvar j = 0; j < RING_DEPTH; j++) begin : g_window
+    assign window[j] = (4'(j) >= {1'b0, read_slot}) & (4'(j) < {1'b0, read_slot} + {1'b0, stored});
+  end
+
+  always_comb begin
+    order_release[0] = head_valid ? release_banks(head_entry) : 2'b00;
+    order_uses[0] = head_valid ? used_banks(head_entry) : 2'b00;
+    for (int j = 0; j < RING_DEPTH; j++) begin
+      order_release[j + 1] = window[j] ? slot_release[j % STORAGE_DEPTH] : 2'b00;
+      order_uses[j + 1] = window[j] ? slot_uses[j % STORAGE_DEPTH] : 2'b00;
+    end
+    order_release[ORDER_DEPTH - 1] = in_valid ? release_banks(in_entry) : 2'b00;
+    order_uses[ORDER_DEPTH - 1] = in_valid ? used_banks(in_entry) : 2'b00;
+  end
+
+  // first RELEASE ahead of any use of the other bank, as a tree of pairs
+  always_comb begin
+    for (int b = 0; b < 2; b++) begin
+      logic [ORDER_DEPTH-1:0] found;
+      logic [ORDER_DEPTH-1:0] blocked;
+      for (int p = 0; p < ORDER_DEPTH; p++) begin
+        found[p] = order_release[p][b];
+        blocked[p] = order_uses[p][1 - b];
+      end
+      for (int width = 1; width < ORDER_DEPTH; width = width * 2) begin
+        for (int p = 0; p + width < ORDER_DEPTH; p = p + 2 * width) begin
+          found[p] = found[p] | (~blocked[p] & found[p + width]);
+          blocked[p] = blocked[p] | blocked[p + width];
+        end
+      end
+      release_queued[b] = found[0];
+    end
+  end
+
+  assign release_coming_next = (bank_io & ~bank_grant) | (~bank_io & release_queued);
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      release_coming <= 2'b00;
+    else
+      release_coming <= release_coming_next;
+  end
+
   // queue movement
   logic push;
   logic pop;
@@ -379,9 +465,11 @@ module issue_unit
     assign storage[i] = entry;
   end
 
-  // op_ready counts the op in the input register, which may still need a slot
+  // op_ready counts the op in the input register, which may still need a slot.
+  // It also takes the reset of the next cycle, so that it is low in the first
+  // cycle of the unit's reset, when an op taken would be lost.
   always_ff @(posedge clk) begin
-    if (rst)
+    if (rst | rst_next)
       op_ready <= 1'b0;
     else
       op_ready <= (count_next + {3'd0, accept}) < 4'(QUEUE_DEPTH);
diff --git a/rtl/reset_ctrl.sv b/rtl/reset_ctrl.sv
index cfd236b..3daff71 100644
--- a/rtl/reset_ctrl.sv
+++ b/rtl/reset_ctrl.sv
@@ -12,8 +12,10 @@ module reset_ctrl (
   input  logic axi_aresetn,
   output logic drain_req,
   output logic cold,
+  output logic cold_now,
   input  logic drain_done,
   output logic io_rst,
+  output logic core_rst_next,
   output logic core_rst,
   output logic part_rst,
   output logic core_rst_flag,
@@ -27,7 +29,6 @@ module reset_ctrl (
   // core reset request and AXI reset
   logic rst_n_seen;
   logic axi_aresetn_q;
-  logic core_rst_next;
 
   sync_2ff u_rst_sync (
     .clk(clk),
@@ -41,7 +42,10 @@ module reset_ctrl (
 
   // The core reset takes axi_aresetn from the pin, so that it rises in the
   // same cycle as cold and no descriptor is pushed into a clearing channel.
+  // cold_now is the pin itself and goes only to the AXI VALID registers, which
+  // must be low after the first edge that samples the reset.
   assign cold = ~axi_aresetn_q;
+  assign cold_now = ~axi_aresetn;
   assign core_rst_next = ~rst_n_seen | ~axi_aresetn | (core_rst & ~drain_done);
 
   // The partitions get their own copy of the core reset register, so that
diff --git a/rtl/simd_array.sv b/rtl/simd_array.sv
index 4694802..501d4e9 100644
--- a/rtl/simd_array.sv
+++ b/rtl/simd_array.sv
@@ -69,11 +69,13 @@ module simd_array
   localparam int BC_BITS = 70;
 
   // resets
+  logic core_rst_next;
   logic core_rst;
   logic part_rst;
   logic io_rst;
   logic drain_req;
   logic cold;
+  logic cold_now;
   logic drain_done;
   logic core_rst_flag;
   logic core_rst_echo;
@@ -90,8 +92,10 @@ module simd_array
     .axi_aresetn(axi_aresetn),
     .drain_req(drain_req),
     .cold(cold),
+    .cold_now(cold_now),
     .drain_done(drain_done),
     .io_rst(io_rst),
+    .core_rst_next(core_rst_next),
     .core_rst(core_rst),
     .part_rst(part_rst),
     .core_rst_flag(core_rst_flag),
@@ -217,6 +221,7 @@ module simd_array
   logic [31:0] bc_scalar;
   logic [1:0] bank_return;
   logic [1:0] bank_grant;
+  logic [1:0] release_coming;
   logic op_idle;
   logic wait_bank;
   logic stack_overflow;
@@ -225,6 +230,7 @@ module simd_array
   issue_unit u_issue (
     .clk(clk),
     .rst(core_rst),
+    .rst_next(core_rst_next),
     .scan_en(scan_en),
     .op_valid(op_valid),
     .op_ready(op_ready),
@@ -235,6 +241,7 @@ module simd_array
     .bc_scalar(bc_scalar),
     .bank_return(bank_return),
     .bank_grant(bank_grant),
+    .release_coming(release_coming),
     .op_idle(op_idle),
     .wait_bank(wait_bank),
     .stack_overflow(stack_overflow),
@@ -289,6 +296,7 @@ module simd_array
     .scan_en(scan_en),
     .drain_req(drain_req),
     .cold(cold),
+    .cold_now(cold_now),
     .drain_done(drain_done),
     .desc_push(desc_push),
     .desc_base(cmd_base),
@@ -303,6 +311,7 @@ module simd_array
     .desc_bad(desc_bad),
     .desc_free(desc_free),
     .bank_grant(bank_grant),
+    .release_coming(release_coming),
     .bank_return(bank_return),
     .io_busy(io_busy),
     .wait_release(wait_release),
