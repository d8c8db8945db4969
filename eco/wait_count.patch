diff --git a/design.json b/design.json
index ba8dc55..8a65e30 100644
--- a/design.json
+++ b/design.json
@@ -1,30 +1,30 @@
 {
   "top": "simd_array",
   "files": [
-    "rtl/simd_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sram_bank.sv",
-    "rtl/regfile.sv",
-    "rtl/enable_stack.sv",
-    "rtl/fp_fma.sv",
-    "rtl/fp_cmp.sv",
-    "rtl/red_node.sv",
-    "rtl/lane.sv",
-    "rtl/lane_pair.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_ctrl.sv",
-    "rtl/ahb_slave.sv",
-    "rtl/cmd_crossing.sv",
-    "rtl/ctrl_core.sv",
-    "rtl/issue_unit.sv",
-    "rtl/bcast_station.sv",
-    "rtl/io_station.sv",
-    "rtl/scatter_station.sv",
-    "rtl/io_burst_gen.sv",
-    "rtl/io_write_channel.sv",
-    "rtl/io_channel.sv",
-    "rtl/red_tree.sv",
-    "rtl/simd_array.sv"
+    "build/simd_array_eco/src/rtl/simd_pkg.sv",
+    "build/simd_array_eco/src/rtl/clock_gate.sv",
+    "build/simd_array_eco/src/rtl/sram_bank.sv",
+    "build/simd_array_eco/src/rtl/regfile.sv",
+    "build/simd_array_eco/src/rtl/enable_stack.sv",
+    "build/simd_array_eco/src/rtl/fp_fma.sv",
+    "build/simd_array_eco/src/rtl/fp_cmp.sv",
+    "build/simd_array_eco/src/rtl/red_node.sv",
+    "build/simd_array_eco/src/rtl/lane.sv",
+    "build/simd_array_eco/src/rtl/lane_pair.sv",
+    "build/simd_array_eco/src/rtl/sync_2ff.sv",
+    "build/simd_array_eco/src/rtl/reset_ctrl.sv",
+    "build/simd_array_eco/src/rtl/ahb_slave.sv",
+    "build/simd_array_eco/src/rtl/cmd_crossing.sv",
+    "build/simd_array_eco/src/rtl/ctrl_core.sv",
+    "build/simd_array_eco/src/rtl/issue_unit.sv",
+    "build/simd_array_eco/src/rtl/bcast_station.sv",
+    "build/simd_array_eco/src/rtl/io_station.sv",
+    "build/simd_array_eco/src/rtl/scatter_station.sv",
+    "build/simd_array_eco/src/rtl/io_burst_gen.sv",
+    "build/simd_array_eco/src/rtl/io_write_channel.sv",
+    "build/simd_array_eco/src/rtl/io_channel.sv",
+    "build/simd_array_eco/src/rtl/red_tree.sv",
+    "build/simd_array_eco/src/rtl/simd_array.sv"
   ],
   "inc": [],
   "clocks": [
@@ -59,30 +59,30 @@
   "bench": {
     "top": "simd_tb",
     "files": [
-      "tb/op_driver.sv",
-      "tb/res_monitor.sv",
-      "tb/ahb_master.sv",
-      "tb/axi_slave_mem.sv",
-      "tb/simd_tb.sv"
+      "build/simd_array_eco/src/tb/op_driver.sv",
+      "build/simd_array_eco/src/tb/res_monitor.sv",
+      "build/simd_array_eco/src/tb/ahb_master.sv",
+      "build/simd_array_eco/src/tb/axi_slave_mem.sv",
+      "build/simd_array_eco/src/tb/simd_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/simd_array_eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=fp_mix",
-      "+test=hazards",
-      "+test=predication",
-      "+test=neighbor",
-      "+test=reduce",
-      "+test=banks",
-      "+test=reset_core",
-      "+test=reset_fabric",
-      "+test=reset_axi",
-      "+test=axi_error",
-      "+test=banks +hphase_ps=700 +seed=2"
+      "+test=workload +case_root=build/simd_array_eco/src/tests/cases/",
+      "+test=fp_mix +case_root=build/simd_array_eco/src/tests/cases/",
+      "+test=hazards +case_root=build/simd_array_eco/src/tests/cases/",
+      "+test=predication +case_root=build/simd_array_eco/src/tests/cases/",
+      "+test=neighbor +case_root=build/simd_array_eco/src/tests/cases/",
+      "+test=reduce +case_root=build/simd_array_eco/src/tests/cases/",
+      "+test=banks +case_root=build/simd_array_eco/src/tests/cases/",
+      "+test=reset_core +case_root=build/simd_array_eco/src/tests/cases/",
+      "+test=reset_fabric +case_root=build/simd_array_eco/src/tests/cases/",
+      "+test=reset_axi +case_root=build/simd_array_eco/src/tests/cases/",
+      "+test=axi_error +case_root=build/simd_array_eco/src/tests/cases/",
+      "+test=banks +hphase_ps=700 +seed=2 +case_root=build/simd_array_eco/src/tests/cases/"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
index 0e70b33..cf981fe 100644
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -1,8 +1,9 @@
-// AHB-Lite control slave on hclk: the four descriptor registers, the doorbell
-// and the status register. Register accesses complete with no wait state. A
-// doorbell write, a STATUS read and a STATUS write go to the core as one
-// command through cmd_crossing, and their data phase is held with hreadyout low
-// until the answer is back; while the core is in reset they are answered here.
+// AHB-Lite control slave on hclk: the four descriptor registers, the doorbell,
+// the status register and the bank-wait count. Register accesses complete with
+// no wait state. A doorbell write, a STATUS read or write and a WAIT_COUNT read
+// go to the core as one command through cmd_crossing, and their data phase is
+// held with hreadyout low until the answer is back; while the core is in reset
+// they are answered here.
 module ahb_slave (
   input  logic hclk,
   input  logic hresetn,
@@ -33,12 +34,13 @@ module ahb_slave (
   output logic [4:0] launch_clear,
   input  logic answer_valid,
   input  logic answer_error,
-  input  logic [13:0] answer_status
+  input  logic [31:0] answer_status
 );
 
   localparam logic [1:0] CMD_DOORBELL = 2'd0;
   localparam logic [1:0] CMD_STATUS_READ = 2'd1;
   localparam logic [1:0] CMD_STATUS_CLEAR = 2'd2;
+  localparam logic [1:0] CMD_COUNT_READ = 2'd3;
 
   localparam logic [5:0] WORD_BASE = 6'h00;
   localparam logic [5:0] WORD_STRIDE = 6'h01;
@@ -46,6 +48,7 @@ module ahb_slave (
   localparam logic [5:0] WORD_CTRL = 6'h03;
   localparam logic [5:0] WORD_DOORBELL = 6'h04;
   localparam logic [5:0] WORD_STATUS = 6'h05;
+  localparam logic [5:0] WORD_COUNT = 6'h06;
 
   typedef enum logic [2:0] {
     S_READY,
@@ -73,7 +76,7 @@ module ahb_slave (
   assign take = open & ahb_hsel & ahb_hready & ahb_htrans[1];
   assign size_ok = ahb_hsize == 3'd2;
   assign word = ahb_haddr[7:2];
-  assign command = ((word == WORD_DOORBELL) & ahb_hwrite) | (word == WORD_STATUS);
+  assign command = ((word == WORD_DOORBELL) & ahb_hwrite) | (word == WORD_STATUS) | ((word == WORD_COUNT) & ~ahb_hwrite);
   assign register_write = take & size_ok & ahb_hwrite & (word < WORD_DOORBELL);
   assign register_read = take & size_ok & ~ahb_hwrite & ~command;
 
@@ -133,8 +136,14 @@ module ahb_slave (
       kind <= CMD_DOORBELL;
       write_select <= 4'd0;
     end else begin
-      if (take)
-        kind <= (word == WORD_DOORBELL) ? CMD_DOORBELL : (ahb_hwrite ? CMD_STATUS_CLEAR : CMD_STATUS_READ);
+      if (take) begin
+        if (word == WORD_DOORBELL)
+          kind <= CMD_DOORBELL;
+        else if (word == WORD_COUNT)
+          kind <= CMD_COUNT_READ;
+        else
+          kind <= ahb_hwrite ? CMD_STATUS_CLEAR : CMD_STATUS_READ;
+      end
       write_select <= register_write ? 4'(1 << word[1:0]) : 4'd0;
     end
   end
@@ -236,16 +245,20 @@ module ahb_slave (
     endcase
   end
 
-  // read data
+  // read data; in reset the core answers STATUS with core_reset alone and the count with 0
+  logic answer_read;
+
+  assign answer_read = (kind == CMD_STATUS_READ) | (kind == CMD_COUNT_READ);
+
   always_ff @(posedge hclk) begin
     if (!hresetn)
       ahb_hrdata <= 32'd0;
     else if (register_read)
       ahb_hrdata <= read_value;
-    else if ((state == S_WAIT) && answer_valid && (kind == CMD_STATUS_READ))
-      ahb_hrdata <= {18'd0, answer_status};
-    else if (local_answer && (kind == CMD_STATUS_READ))
-      ahb_hrdata <= 32'd1;
+    else if ((state == S_WAIT) && answer_valid && answer_read)
+      ahb_hrdata <= answer_status;
+    else if (local_answer && answer_read)
+      ahb_hrdata <= (kind == CMD_STATUS_READ) ? 32'd1 : 32'd0;
   end
 
 endmodule
diff --git a/rtl/cmd_crossing.sv b/rtl/cmd_crossing.sv
index df09a37..99464c3 100644
--- a/rtl/cmd_crossing.sv
+++ b/rtl/cmd_crossing.sv
@@ -29,7 +29,7 @@ module cmd_crossing (
   output logic launch_ready,
   output logic answer_valid,
   output logic answer_error,
-  output logic [13:0] answer_status,
+  output logic [31:0] answer_status,
   input  logic core_rst_flag,
   input  logic core_rst_echo,
   input  logic fabric_rst_clk,
@@ -46,7 +46,7 @@ module cmd_crossing (
   output logic cmd_ret,
   output logic cmd_ordered,
   input  logic reply_error,
-  input  logic [13:0] reply_status
+  input  logic [31:0] reply_status
 );
 
   localparam logic [1:0] CMD_DOORBELL = 2'd0;
@@ -149,8 +149,8 @@ module cmd_crossing (
   // answer capture
   logic answer_clk;
   logic reply_error_held;
-  logic [13:1] reply_status_held;
-  logic [13:1] answer_status_held;
+  logic [31:0] reply_status_held;
+  logic [31:0] answer_status_held;
 
   clock_gate u_gate_answer (
     .clk(hclk),
@@ -164,7 +164,7 @@ module cmd_crossing (
     answer_status_held <= reply_status_held;
   end
 
-  assign answer_status = {answer_status_held, 1'b0};
+  assign answer_status = answer_status_held;
 
   // clk half
   logic clk_held;
@@ -231,7 +231,7 @@ module cmd_crossing (
     cmd_ordered <= hold_ordered;
   end
 
-  // reply held for the hclk half; the core's word has bit 0 at zero
+  // reply held for the hclk half
   logic reply_clk;
 
   clock_gate u_gate_reply (
@@ -243,7 +243,7 @@ module cmd_crossing (
 
   always_ff @(posedge reply_clk) begin
     reply_error_held <= reply_error;
-    reply_status_held <= reply_status[13:1];
+    reply_status_held <= reply_status;
   end
 
 endmodule
diff --git a/rtl/ctrl_core.sv b/rtl/ctrl_core.sv
index 8d4bc16..007b2ed 100644
--- a/rtl/ctrl_core.sv
+++ b/rtl/ctrl_core.sv
@@ -1,14 +1,16 @@
-// Command execution in the core clock domain, the status word and its sticky bits.
-// A command is valid for exactly one cycle, in which a doorbell is pushed into
-// the descriptor queue or refused, and the reply is taken by cmd_crossing.
+// Command execution in the core clock domain, the status word, its sticky bits
+// and the bank-wait count. A command is valid for exactly one cycle, in which
+// a doorbell is pushed into the descriptor queue or refused, and the reply is
+// taken by cmd_crossing.
 module ctrl_core (
   input  logic clk,
   input  logic rst,
+  input  logic scan_en,
   input  logic cmd_valid,
   input  logic [1:0] cmd_kind,
   input  logic [4:0] cmd_clear,
   output logic reply_error,
-  output logic [13:0] reply_status,
+  output logic [31:0] reply_status,
   output logic desc_push,
   input  logic desc_bad,
   input  logic [1:0] desc_free,
@@ -26,6 +28,7 @@ module ctrl_core (
 
   localparam logic [1:0] CMD_DOORBELL = 2'd0;
   localparam logic [1:0] CMD_STATUS_CLEAR = 2'd2;
+  localparam logic [1:0] CMD_COUNT_READ = 2'd3;
 
   // doorbell
   logic doorbell;
@@ -51,7 +54,28 @@ module ctrl_core (
       sticky <= event_now | (sticky & ~clear_now);
   end
 
-  // status word; core_reset (bit 0) is 0 here, the slave answers it while the core is in reset
-  assign reply_status = {op_idle, sticky, wait_bank, wait_release, bank_grant, io_busy, desc_free, 1'b0};
+  // bank-wait count, clocked only in a waiting cycle or in reset
+  logic count_clk;
+  logic [31:0] wait_count;
+
+  clock_gate u_gate_count (
+    .clk(clk),
+    .enable(wait_bank | rst),
+    .test_enable(scan_en),
+    .gated_clk(count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (rst)
+      wait_count <= 32'd0;
+    else
+      wait_count <= wait_count + 32'd1;
+  end
+
+  // reply word; core_reset (bit 0 of STATUS) is 0 here, the slave answers it while the core is in reset
+  logic [13:0] status_word;
+
+  assign status_word = {op_idle, sticky, wait_bank, wait_release, bank_grant, io_busy, desc_free, 1'b0};
+  assign reply_status = (cmd_kind == CMD_COUNT_READ) ? wait_count : {18'd0, status_word};
 
 endmodule
diff --git a/rtl/simd_array.sv b/rtl/simd_array.sv
index cb1302e..4694802 100644
--- a/rtl/simd_array.sv
+++ b/rtl/simd_array.sv
@@ -118,7 +118,7 @@ module simd_array
   logic [4:0] launch_clear;
   logic answer_valid;
   logic answer_error;
-  logic [13:0] answer_status;
+  logic [31:0] answer_status;
 
   ahb_slave u_ahb (
     .hclk(hclk),
@@ -166,7 +166,7 @@ module simd_array
   logic cmd_ret;
   logic cmd_ordered;
   logic reply_error;
-  logic [13:0] reply_status;
+  logic [31:0] reply_status;
 
   cmd_crossing u_cross (
     .hclk(hclk),
@@ -252,6 +252,7 @@ module simd_array
   ctrl_core u_ctrl (
     .clk(clk),
     .rst(core_rst),
+    .scan_en(scan_en),
     .cmd_valid(cmd_valid),
     .cmd_kind(cmd_kind),
     .cmd_clear(cmd_clear),
diff --git a/tb/simd_tb.sv b/tb/simd_tb.sv
index 7b96c39..e47ae0d 100644
--- a/tb/simd_tb.sv
+++ b/tb/simd_tb.sv
@@ -231,6 +231,7 @@ module simd_tb;
   longint max_cycles = 400000;
   string test_name = "workload";
   string case_dir;
+  string case_root;
 
   // case data
   logic [159:0] stim [0:STIM_WORDS-1];
@@ -1278,7 +1279,9 @@ module simd_tb;
       trace_ops = 1'b1;
     if ($value$plusargs("test=%s", test_name) == 0)
       test_name = "workload";
-    case_dir = {"tests/cases/", test_name, "/"};
+    if ($value$plusargs("case_root=%s", case_root) == 0)
+      case_root = "tests/cases/";
+    case_dir = {case_root, test_name, "/"};
     $display("run %s: clk %.3f ns, hclk %.3f ns at %0d ps, seed %0d", test_name, period_ns, hclk_period_ns,
              hphase_ps, seed);
 
