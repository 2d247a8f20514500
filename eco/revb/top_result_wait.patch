Revision B, top: STATUS bit 1 becomes the sticky RESULT_WAIT flag
--- a/rtl/top/ipe_top.sv
+++ b/rtl/top/ipe_top.sv
@@ -103,6 +103,7 @@
   logic                          time_load;
   logic [TIME_W-1:0]             time_load_value;
   logic                          credit_stall;
+  logic                          result_wait;
   logic [31:0]                   entry_count;
   logic [SEQ_W-1:0]              result_count;
 
@@ -386,6 +387,14 @@
     .cfg_ready   (cfg_ready)
   );
 
+  // The wait term is registered beside the result port, because res_ready has no
+  // slack left for the run to the status register. It needs no reset: res_valid
+  // is low in the last cycles of a core reset, so the register is 0 when the
+  // reset ends.
+  always_ff @(posedge core_clk) begin
+    result_wait <= res_valid && !res_ready;
+  end
+
   ipe_top_registers u_registers (
     .clk            (core_clk),
     .rst_n          (top_rst_n),
@@ -398,6 +407,7 @@
     .time_load      (time_load),
     .time_load_value(time_load_value),
     .credit_stall   (credit_stall),
+    .result_wait    (result_wait),
     .tables_ready   (&cfg_ready),
     .result_count   (result_count),
     .entry_count    (entry_count)
--- a/rtl/top/ipe_top_registers.sv
+++ b/rtl/top/ipe_top_registers.sv
@@ -17,6 +17,7 @@
   output logic              time_load,
   output logic [TIME_W-1:0] time_load_value,
   input  logic              credit_stall,
+  input  logic              result_wait,
   input  logic              tables_ready,
   input  logic [SEQ_W-1:0]  result_count,
   input  logic [31:0]       entry_count
@@ -40,6 +41,7 @@
   logic        time_high_write;
   logic        scratch_write;
   logic        stall_seen;
+  logic        wait_seen;
   logic [31:0] time_low_staged;
   logic [31:0] time_high_saved;
   logic [31:0] scratch;
@@ -72,6 +74,15 @@
     end
   end
 
+  // RESULT_WAIT, a set wins over a clear
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wait_seen <= 1'b0;
+    end else begin
+      wait_seen <= result_wait || (wait_seen && !(status_write && access_wdata[1]));
+    end
+  end
+
   // engine time halves
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -106,7 +117,7 @@
     if (register_hit) begin
       case (access_addr[2:0])
         ADDR_ID: read_data = ID_VALUE;
-        ADDR_STATUS: read_data = {29'd0, tables_ready, 1'b0, stall_seen};
+        ADDR_STATUS: read_data = {29'd0, tables_ready, wait_seen, stall_seen};
         ADDR_TIME_LO: read_data = engine_time[31:0];
         ADDR_TIME_HI: read_data = time_high_saved;
         ADDR_RESULT_COUNT: read_data = result_count;
