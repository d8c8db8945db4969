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
