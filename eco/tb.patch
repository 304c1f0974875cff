diff --git a/design.json b/design.json
index b64bfdc..e7adaba 100644
--- a/design.json
+++ b/design.json
@@ -45,7 +45,8 @@
       "+test=resets +hold_sweep",
       "+test=strobes",
       "+test=decay",
-      "+test=ring"
+      "+test=ring",
+      "+test=max"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/hhe_tb.sv b/tb/hhe_tb.sv
index 45efbff..ef2957a 100644
--- a/tb/hhe_tb.sv
+++ b/tb/hhe_tb.sv
@@ -31,6 +31,8 @@ module hhe_tb;
   localparam logic [7:0] OP_REPEAT = 8'h17;
   localparam logic [7:0] OP_SECTION = 8'h18;
   localparam logic [7:0] OP_STEP_READ = 8'h19;
+  localparam logic [7:0] OP_ALIGN = 8'h1B;
+  localparam logic [7:0] OP_MAX_COVER = 8'h1C;
 
   localparam int MODE_STRICT = 0;
   localparam int MODE_QUIET  = 1;
@@ -46,6 +48,19 @@ module hhe_tb;
   localparam int STEP_LIMIT  = 1250;
   localparam int DEFAULT_REPORTS = 200;
   localparam realtime DRIVE_NS = 1.0;
+  // STEP_CYCLES_MAX (release 1.1) and the core's take of a request: two core
+  // edges after the fabric edge of its handshake, as the interface gives it.
+  // The bench places clearing writes on a step's last cycle with it, and the
+  // max run fails if it moves.
+  localparam logic [15:0] ADDR_CYCLES_MAX = 16'h0018;
+  localparam longint TAKE_EDGES = 2;
+  // A request that the core takes in the first cycles after rst_core_n falls, before
+  // the port has closed and the reset has reached the registers, may be answered
+  // from the register as it was before the reset.
+  localparam longint RESET_EDGES = 16;
+  // no step completes sooner: start, cell update and back-substitution alone take
+  // 4 + 384 + 256 cycles with two gate pipelines
+  localparam longint STEP_MIN = 644;
 
   // ports
   logic        clk_core;
@@ -313,6 +328,270 @@ module hhe_tb;
     history_consumed[0] = ring_in_consumed;
   end
 
+  // STEP_CYCLES_MAX, checked against the bench's own record. Every accepted
+  // strobe starts a step at its origin edge, and a read of STEP_CYCLES made
+  // for that step gives its length L; the step completes at edge origin + L,
+  // where STEP_CYCLES takes L. A clearing write acts at the edge that ends the
+  // cycle in which the core takes it, handshake edge + TAKE_EDGES, and a step
+  // completing at that edge counts as after it. A read returns the register as
+  // it is after the edge that ends its take cycle. A core reset clears the
+  // record (unless scan_mode holds the internal resets), a fabric reset
+  // does not. A read as a step ends, one edge either side of the step's
+  // completion, may return the value with or without that step. A read that
+  // depends on a step whose length is not known yet waits for it; one whose
+  // steps are never measured, or that follows a clearing write dropped by a
+  // fabric reset, is checked only against the step limit.
+  typedef struct {
+    longint origin;
+    longint length;
+    longint last_done;
+  } cm_step_t;
+
+  typedef struct {
+    longint      sample;
+    logic [31:0] value;
+    int          line;
+  } cm_read_t;
+
+  cm_step_t cm_steps [$];
+  longint   cm_clears [$];
+  longint   cm_maybe_clears [$];
+  cm_read_t cm_pending [$];
+  longint   cm_resets [$];
+  int       cm_exact_reads;
+  int       cm_loose_reads;
+  int       cm_clear_count;
+  int       cm_clear_near [5];
+  int       cm_read_near;
+
+  // A step still open at a core reset is ended by it, if it had not completed.
+  function automatic void cm_core_reset(input longint at_edge);
+    if (cm_steps.size() != 0 && cm_steps[cm_steps.size() - 1].last_done < 0) begin
+      cm_steps[cm_steps.size() - 1].last_done = at_edge - 1;
+    end
+    cm_resets.push_back(at_edge);
+  endfunction
+
+  function automatic void cm_step_start(input longint origin);
+    cm_step_t s;
+    if (cm_steps.size() != 0 && cm_steps[cm_steps.size() - 1].last_done < 0) begin
+      // the step before completed by the middle stage's cycle of this strobe
+      cm_steps[cm_steps.size() - 1].last_done = origin + 2;
+    end
+    s.origin = origin;
+    s.length = -1;
+    s.last_done = -1;
+    cm_steps.push_back(s);
+  endfunction
+
+  function automatic void cm_count_clear(input longint clear_edge, input longint done, input longint length);
+    longint offset;
+    offset = clear_edge - done;
+    if (offset >= -2 && offset <= 2) begin
+      cm_clear_near[offset + 2] = cm_clear_near[offset + 2] + 1;
+      $display("STEP_CYCLES_MAX clear at core edge %0d, %0d edges from the completion of a step of %0d cycles (edge %0d)",
+               clear_edge, offset, length, done);
+    end
+  endfunction
+
+  // The value after edge sample: lo with the steps completing up to that edge
+  // since the last clear, without the steps that complete within one edge of it
+  // (without), and with them (with). unknown counts the steps whose length is
+  // not known and that may have completed in the window; loose is set by a
+  // clearing write that a fabric reset dropped.
+  function automatic void cm_eval(input longint sample, output longint lo, output longint without,
+                                  output longint with_near, output int unknown, output bit loose);
+    longint c;
+    longint done;
+    bit reset_near;
+    c = -1;
+    reset_near = 1'b0;
+    foreach (cm_resets[i]) begin
+      if (cm_resets[i] <= sample && cm_resets[i] > sample - RESET_EDGES) begin
+        reset_near = 1'b1;
+      end else if (cm_resets[i] <= sample && cm_resets[i] > c) begin
+        c = cm_resets[i];
+      end
+    end
+    foreach (cm_clears[i]) begin
+      if (cm_clears[i] <= sample && cm_clears[i] > c) begin
+        c = cm_clears[i];
+      end
+    end
+    loose = 1'b0;
+    foreach (cm_maybe_clears[i]) begin
+      if (cm_maybe_clears[i] <= sample && cm_maybe_clears[i] > c) begin
+        loose = 1'b1;
+      end
+    end
+    lo = 0;
+    without = 0;
+    with_near = 0;
+    unknown = 0;
+    foreach (cm_steps[i]) begin
+      if (cm_steps[i].length >= 0) begin
+        done = cm_steps[i].origin + cm_steps[i].length;
+        if (done >= c && done <= sample && cm_steps[i].length > lo) begin
+          lo = cm_steps[i].length;
+        end
+        if (done >= c && done < sample - 1 && cm_steps[i].length > without) begin
+          without = cm_steps[i].length;
+        end
+        if (done >= c && done <= sample + 1 && cm_steps[i].length > with_near) begin
+          with_near = cm_steps[i].length;
+        end
+      end else if (cm_steps[i].origin + STEP_MIN <= sample && (cm_steps[i].last_done < 0 || cm_steps[i].last_done >= c)) begin
+        unknown = unknown + 1;
+      end
+    end
+    // as a core reset starts, the value before it or zero
+    if (reset_near) begin
+      without = 0;
+    end
+  endfunction
+
+  task automatic cm_judge(input cm_read_t r, input bit final_pass, output bit settled);
+    longint lo;
+    longint without;
+    longint with_near;
+    int unknown;
+    bit loose;
+    cm_eval(r.sample, lo, without, with_near, unknown, loose);
+    settled = 1'b1;
+    if (loose || (unknown != 0 && final_pass)) begin
+      cm_loose_reads = cm_loose_reads + 1;
+      if (longint'(r.value) > STEP_LIMIT || (!loose && longint'(r.value) < without)) begin
+        mismatch($sformatf("STEP_CYCLES_MAX read (cmd %0d, core edge %0d) gave %0d, expected %0d to %0d",
+                           r.line, r.sample, r.value, loose ? 0 : without, STEP_LIMIT));
+      end
+    end else if (unknown != 0) begin
+      settled = 1'b0;
+    end else begin
+      cm_exact_reads = cm_exact_reads + 1;
+      if (lo != with_near || lo != without) begin
+        cm_read_near = cm_read_near + 1;
+      end
+      if (longint'(r.value) != lo && longint'(r.value) != without && longint'(r.value) != with_near) begin
+        if (lo == without && lo == with_near) begin
+          mismatch($sformatf("STEP_CYCLES_MAX read (cmd %0d, core edge %0d) gave %0d, expected %0d",
+                             r.line, r.sample, r.value, lo));
+        end else begin
+          mismatch($sformatf("STEP_CYCLES_MAX read (cmd %0d, core edge %0d) as a step ends gave %0d, expected %0d or %0d",
+                             r.line, r.sample, r.value, without, with_near));
+        end
+      end
+    end
+  endtask
+
+  task automatic cm_resolve(input bit final_pass);
+    cm_read_t kept [$];
+    bit settled;
+    foreach (cm_pending[i]) begin
+      cm_judge(cm_pending[i], final_pass, settled);
+      if (!settled) begin
+        kept.push_back(cm_pending[i]);
+      end
+    end
+    cm_pending = kept;
+  endtask
+
+  task automatic cm_read(input longint sample, input logic [31:0] value, input int line);
+    cm_read_t r;
+    bit settled;
+    if ($isunknown(value) || value[31:16] != 16'h0) begin
+      mismatch($sformatf("STEP_CYCLES_MAX read (cmd %0d) gave %h, bits 31:16 must read zero", line, value));
+      return;
+    end
+    r.sample = sample;
+    r.value = value;
+    r.line = line;
+    cm_judge(r, 1'b0, settled);
+    if (!settled) begin
+      cm_pending.push_back(r);
+    end
+  endtask
+
+  task automatic cm_clear(input longint clear_edge);
+    cm_clears.push_back(clear_edge);
+    cm_clear_count = cm_clear_count + 1;
+    foreach (cm_steps[i]) begin
+      if (cm_steps[i].length >= 0) begin
+        cm_count_clear(clear_edge, cm_steps[i].origin + cm_steps[i].length, cm_steps[i].length);
+      end
+    end
+    cm_prune();
+  endtask
+
+  // With no read waiting, of the steps measured that completed well before now
+  // (PRUNE_EDGES, more than a register read takes), only the longest since the
+  // last clear or core reset can still matter.
+  localparam longint PRUNE_EDGES = 256;
+
+  function automatic void cm_prune();
+    cm_step_t kept [$];
+    longint c;
+    longint done;
+    longint settled;
+    int longest;
+    if (cm_pending.size() != 0) begin
+      return;
+    end
+    settled = core_edges - PRUNE_EDGES;
+    c = -1;
+    foreach (cm_resets[i]) begin
+      if (cm_resets[i] <= settled && cm_resets[i] > c) begin
+        c = cm_resets[i];
+      end
+    end
+    foreach (cm_clears[i]) begin
+      if (cm_clears[i] <= settled && cm_clears[i] > c) begin
+        c = cm_clears[i];
+      end
+    end
+    longest = -1;
+    foreach (cm_steps[i]) begin
+      done = cm_steps[i].origin + cm_steps[i].length;
+      if (cm_steps[i].length >= 0 && done < settled && done >= c
+          && (longest < 0 || cm_steps[i].length > cm_steps[longest].length)) begin
+        longest = i;
+      end
+    end
+    foreach (cm_steps[i]) begin
+      done = cm_steps[i].origin + cm_steps[i].length;
+      if (cm_steps[i].length < 0 ? (cm_steps[i].last_done < 0 || cm_steps[i].last_done >= c)
+                                 : (done >= settled || i == longest)) begin
+        kept.push_back(cm_steps[i]);
+      end
+    end
+    cm_steps = kept;
+  endfunction
+
+  task automatic cm_measure(input longint origin, input longint length);
+    for (int i = cm_steps.size() - 1; i >= 0; i--) begin
+      if (cm_steps[i].origin == origin) begin
+        if (cm_steps[i].length < 0) begin
+          cm_steps[i].length = length;
+          foreach (cm_clears[j]) begin
+            cm_count_clear(cm_clears[j], origin + length, length);
+          end
+        end else if (cm_steps[i].length != length) begin
+          mismatch($sformatf("STEP_CYCLES read again for the step at edge %0d gave %0d, before %0d",
+                             origin, length, cm_steps[i].length));
+        end
+        break;
+      end
+    end
+    cm_resolve(1'b0);
+    cm_prune();
+  endtask
+
+  // A core reset clears the register unless scan_mode holds the internal resets.
+  always @(negedge rst_core_n) begin
+    if (scan_mode !== 1'b1) begin
+      cm_core_reset(core_edges);
+    end
+  end
+
   // bus transactions
   typedef struct {
     int          kind;
@@ -331,6 +610,8 @@ module hhe_tb;
     bit          track;
     bit          poll;
     bit          step_read;
+    bit          max_read;
+    longint      origin;
     int          w_delay;
     int          aw_delay;
     int          lead;
@@ -438,6 +719,7 @@ module hhe_tb;
     bit stop;
     int waited;
     int delay;
+    longint handshake_edge;
     s_axi_awaddr = t.addr;
     s_axi_wdata = t.data;
     s_axi_wstrb = t.strb;
@@ -473,6 +755,7 @@ module hhe_tb;
       s_axi_wvalid = !w_done && (waited >= t.w_delay);
     end
     write_outstanding = 1'b1;
+    handshake_edge = core_edges;
     delay = ready_wait();
     s_axi_bready = (delay == 0);
     waited = 0;
@@ -480,6 +763,9 @@ module hhe_tb;
       @(posedge clk_fabric);
       abandon(t, stop);
       if (stop) begin
+        if (t.addr[15:2] == ADDR_CYCLES_MAX[15:2]) begin
+          cm_maybe_clears.push_back(handshake_edge + TAKE_EDGES);
+        end
         return;
       end
       if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
@@ -487,6 +773,9 @@ module hhe_tb;
           tracked_resp = s_axi_bresp;
         end
         check_response(t, s_axi_bresp, 1'b0, '0);
+        if (t.addr[15:2] == ADDR_CYCLES_MAX[15:2] && s_axi_bresp === OKAY) begin
+          cm_clear(handshake_edge + TAKE_EDGES);
+        end
         #(DRIVE_NS);
         write_outstanding = 1'b0;
         s_axi_bready = 1'b0;
@@ -547,13 +836,16 @@ module hhe_tb;
         poll_data = s_axi_rdata;
         poll_response_cycle = core_edges;
         if (t.step_read) begin
-          note_step_cycles(s_axi_rdata, s_axi_rresp);
+          note_step_cycles(s_axi_rdata, s_axi_rresp, t.origin);
         end
         if (!t.poll) begin
           check_response(t, s_axi_rresp, 1'b1, s_axi_rdata);
         end else if (s_axi_rresp !== OKAY) begin
           mismatch($sformatf("%s: response %b while polling", describe(t), s_axi_rresp));
         end
+        if (t.max_read && s_axi_rresp === OKAY) begin
+          cm_read(poll_handshake_cycle + TAKE_EDGES, s_axi_rdata, t.line);
+        end
         #(DRIVE_NS);
         read_outstanding = 1'b0;
         s_axi_rready = 1'b0;
@@ -588,6 +880,8 @@ module hhe_tb;
     longint read_edge;
     longint b_edge;
     longint r_edge;
+    longint write_core_edge;
+    longint read_core_edge;
     int waited;
     read_goes_first = t.read_first && t.lead > 0;
     s_axi_awaddr = t.addr;
@@ -613,22 +907,30 @@ module hhe_tb;
       if (!write_taken && s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
         write_taken = 1'b1;
         write_edge = fabric_edges;
+        write_core_edge = core_edges;
         write_outstanding = 1'b1;
       end
       if (!read_taken && s_axi_arvalid && s_axi_arready === 1'b1) begin
         read_taken = 1'b1;
         read_edge = fabric_edges;
+        read_core_edge = core_edges;
         read_outstanding = 1'b1;
       end
       if (write_taken && !b_done && s_axi_bvalid === 1'b1) begin
         b_done = 1'b1;
         b_edge = fabric_edges;
         check_response(t, s_axi_bresp, 1'b0, '0);
+        if (t.addr[15:2] == ADDR_CYCLES_MAX[15:2] && s_axi_bresp === OKAY) begin
+          cm_clear(write_core_edge + TAKE_EDGES);
+        end
       end
       if (read_taken && !r_done && s_axi_rvalid === 1'b1) begin
         r_done = 1'b1;
         r_edge = fabric_edges;
         check_response(t, s_axi_rresp, 1'b1, s_axi_rdata);
+        if (t.max_read && s_axi_rresp === OKAY) begin
+          cm_read(read_core_edge + TAKE_EDGES, s_axi_rdata, t.line);
+        end
       end
       waited = waited + 1;
       if (waited > 2 * AXI_TIMEOUT) begin
@@ -785,7 +1087,7 @@ module hhe_tb;
   end
 
   // step length
-  task automatic note_step_cycles(input logic [31:0] value, input logic [1:0] resp);
+  task automatic note_step_cycles(input logic [31:0] value, input logic [1:0] resp, input longint origin);
     if (resp !== OKAY || $isunknown(value)) begin
       mismatch($sformatf("STEP_CYCLES read gave %h with response %b", value, resp));
       return;
@@ -798,6 +1100,7 @@ module hhe_tb;
     if (longint'(value) > step_cycles_max) begin
       step_cycles_max = longint'(value);
     end
+    cm_measure(origin, longint'(value));
   endtask
 
   function automatic txn_t blank_txn();
@@ -818,6 +1121,8 @@ module hhe_tb;
     t.track = 1'b0;
     t.poll = 1'b0;
     t.step_read = 1'b0;
+    t.max_read = 1'b0;
+    t.origin = step_origin;
     t.w_delay = 0;
     t.aw_delay = 0;
     t.lead = 0;
@@ -836,6 +1141,25 @@ module hhe_tb;
     value = poll_data;
   endtask
 
+  // a read of STEP_CYCLES_MAX that the bench checks against its record
+  // After each of the first 64 steps, then after every 16th, so that the
+  // 3,000 steps of the decay run stay within the bench's time.
+  int unsigned step_polls = 0;
+
+  function automatic bit max_read_due();
+    step_polls++;
+    return step_polls <= 64 || step_polls % 16 == 0;
+  endfunction
+
+  function automatic txn_t max_read_txn();
+    txn_t t;
+    t = blank_txn();
+    t.addr = ADDR_CYCLES_MAX;
+    t.poll = 1'b1;
+    t.max_read = 1'b1;
+    return t;
+  endfunction
+
   // Wait for the running step to finish by polling STATUS, then read its length. The
   // polls bracket the moment the step ended, which checks STEP_CYCLES independently.
   task automatic wait_step_done();
@@ -864,7 +1188,12 @@ module hhe_tb;
       end
     end
     poll_read(16'h000C, length);
-    note_step_cycles(length, OKAY);
+    note_step_cycles(length, OKAY, step_origin);
+    // STEP_CYCLES_MAX now includes this step
+    if (max_read_due()) begin
+      axi_queue.push_back(max_read_txn());
+    end
+    axi_sync();
     if (busy_seen >= 0 && longint'(length) + 4 < busy_seen) begin
       mismatch($sformatf("STEP_CYCLES %0d, but STATUS showed busy at step cycle %0d", length, busy_seen));
     end
@@ -931,6 +1260,7 @@ module hhe_tb;
       OP_STROBE: begin
         if (b[0]) begin
           step_origin = core_edges + 1;
+          cm_step_start(step_origin);
         end
         for (int i = 0; i < int'(a); i++) begin
           ring_in_step = 1'b1;
@@ -950,6 +1280,7 @@ module hhe_tb;
         end
         if (a[3]) begin
           step_origin = core_edges + 1;
+          cm_step_start(step_origin);
         end
         ring_in_valid = a[0];
         ring_in_step = a[1];
@@ -993,6 +1324,7 @@ module hhe_tb;
           t.mask = b;
         end
         t.expect_data = c;
+        t.max_read = (a[15:2] == ADDR_CYCLES_MAX[15:2]);
         axi_queue.push_back(t);
       end
 
@@ -1125,6 +1457,10 @@ module hhe_tb;
         t.data = c;
         t.read_addr = b[15:0];
         t.expect_data = data_words[b[31:16]];
+        if (b[15:2] == ADDR_CYCLES_MAX[15:2]) begin
+          t.mask = '0;
+          t.max_read = 1'b1;
+        end
         t.lead = int'(a[19:16]);
         t.read_first = a[20];
         axi_queue.push_back(t);
@@ -1144,6 +1480,29 @@ module hhe_tb;
         t.poll = 1'b1;
         t.step_read = 1'b1;
         axi_queue.push_back(t);
+        if (max_read_due()) begin
+          axi_queue.push_back(max_read_txn());
+        end
+      end
+
+      OP_ALIGN: begin
+        // to a core edge that is a fabric edge (b0 clear) or is not (b0 set)
+        while ((((core_edges % 2) == fabric_phase) ? 1'b0 : 1'b1) != b[0]) begin
+          core_tick();
+        end
+      end
+
+      OP_MAX_COVER: begin
+        // clearing writes of STEP_CYCLES_MAX taken -2 to +2 core edges from a
+        // step's completion: a[4:0] names the offsets that must have been hit
+        $display("STEP_CYCLES_MAX clears at a step's completion, offsets -2..+2: %0d %0d %0d %0d %0d",
+                 cm_clear_near[0], cm_clear_near[1], cm_clear_near[2], cm_clear_near[3], cm_clear_near[4]);
+        for (int i = 0; i < 5; i++) begin
+          if (a[i] && cm_clear_near[i] == 0) begin
+            mismatch($sformatf("no clearing write of STEP_CYCLES_MAX was taken %0d edges from a step's completion",
+                               i - 2));
+          end
+        end
       end
 
       default: begin
@@ -1297,6 +1656,15 @@ module hhe_tb;
     step_length = 0;
     step_cycles_max = -1;
     steps_measured = 0;
+    cm_resets.delete();
+    cm_resets.push_back(0);
+    cm_exact_reads = 0;
+    cm_loose_reads = 0;
+    cm_clear_count = 0;
+    cm_read_near = 0;
+    for (int i = 0; i < 5; i++) begin
+      cm_clear_near[i] = 0;
+    end
     ring_mode = MODE_IGNORE;
     fill_on = 1'b0;
     fill_count = '0;
@@ -1392,6 +1760,9 @@ module hhe_tb;
     end
     $display("test %s: %0d commands, %0d core cycles, %0d packets forwarded, %0d spikes, %0d steps measured",
              test_name, index, core_edges, packets_forwarded, spikes_seen, steps_measured);
+    cm_resolve(1'b1);
+    $display("STEP_CYCLES_MAX: %0d reads checked exactly (%0d as a step ended), %0d against the limit only, %0d clears",
+             cm_exact_reads, cm_read_near, cm_loose_reads, cm_clear_count);
     if (step_cycles_max >= 0) begin
       $display("FIGURE step_cycles %0d", step_cycles_max);
     end
