diff --git a/rtl/hhe_config.sv b/rtl/hhe_config.sv
index 6ec8f1c..80288d7 100644
--- a/rtl/hhe_config.sv
+++ b/rtl/hhe_config.sv
@@ -5,7 +5,9 @@
 // the sequencer's grant and answer one cycle after it (writes) or three cycles
 // after it (reads). Each configuration register has a written copy for the bus
 // and a working copy for the engine, loaded at step_start; while the bus port
-// is closed, any request is abandoned.
+// is closed, any request is abandoned. STEP_CYCLES_MAX (added in release 1.1)
+// is decoded apart from the register groups, so that the groups and their
+// answer keep the codes of release 1.0.
 module hhe_config (
   input  logic         clk,
   input  logic         rst_n,
@@ -126,7 +128,11 @@ module hhe_config (
   assign memory_narrow = bus_addr[15:12] == 4'b0100;
   assign memory        = memory_narrow ? {1'b1, bus_addr[11:10]} : {1'b0, bus_addr[12:11]};
   assign memory_word   = memory_narrow ? bus_addr[9:2] : bus_addr[10:3];
-  assign mapped        = group != GROUP_NONE || memory_wide || memory_narrow;
+  // STEP_CYCLES_MAX at 0x0018
+  logic cycles_max_hit;
+
+  assign cycles_max_hit = bus_addr == 14'h0006;
+  assign mapped        = group != GROUP_NONE || cycles_max_hit || memory_wide || memory_narrow;
   assign class_index   = {bus_addr[6:5], 3'b000} - {3'b000, bus_addr[6:5]} + {2'b00, bus_addr[4:2]};
   assign site_index    = bus_addr[5:2];
 
@@ -152,6 +158,7 @@ module hhe_config (
   group_t      answer_group;
   logic        answer_read;
   logic        answer_decerr;
+  logic        answer_cycles_max;
   logic [4:0]  answer_index;
   logic [23:0] answer_stimulus;
 
@@ -169,6 +176,14 @@ module hhe_config (
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      answer_cycles_max <= 1'b0;
+    end else if (take) begin
+      answer_cycles_max <= cycles_max_hit;
+    end
+  end
+
   // The stimulus comes from the sites across the die, so the addressed one is
   // registered at the take and read from there.
   always_ff @(posedge clk) begin
@@ -333,6 +348,25 @@ module hhe_config (
     end
   end
 
+  // longest step since the core's reset or the last write to STEP_CYCLES_MAX
+  // A write clears it whatever its data and strobes. A step that completes in
+  // the cycle in which the write is taken counts as after the write, so no
+  // step goes unseen.
+  logic        cycles_max_clear;
+  logic [15:0] step_cycles_max;
+
+  assign cycles_max_clear = register_write && cycles_max_hit;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      step_cycles_max <= 16'd0;
+    end else if (step_done && (cycles_max_clear || step_cycles > step_cycles_max)) begin
+      step_cycles_max <= step_cycles;
+    end else if (cycles_max_clear) begin
+      step_cycles_max <= 16'd0;
+    end
+  end
+
   // Working copies load the written copies as they were before this edge, so
   // a write taken in the cycle of step_start waits for the next accepted strobe.
   // The ring compares a packet that travels with the strobe against the id
@@ -375,6 +409,11 @@ module hhe_config (
     endcase
   end
 
+  // STEP_CYCLES_MAX reads beside the groups, which all read zero for it
+  logic [31:0] cycles_max_value;
+
+  assign cycles_max_value = answer_cycles_max ? {16'd0, step_cycles_max} : 32'd0;
+
   // request state and response
   // The grant reaches the response only through memory_wait, so that rsp_data
   // is fed from registers of this unit alone.
@@ -406,7 +445,7 @@ module hhe_config (
       if (answer_pending) begin
         answer_pending <= 1'b0;
         rsp_tag        <= last_tag;
-        rsp_data       <= answer_read ? register_value : 32'd0;
+        rsp_data       <= answer_read ? register_value | cycles_max_value : 32'd0;
         rsp_resp       <= answer_decerr ? RESP_DECERR : RESP_OKAY;
       end
       if (granted) begin
