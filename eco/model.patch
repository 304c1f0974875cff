diff --git a/model/hhe_model.py b/model/hhe_model.py
index 8d16023..b7c01d2 100644
--- a/model/hhe_model.py
+++ b/model/hhe_model.py
@@ -262,6 +262,7 @@ REG_STEP_COUNT = 0x0008
 REG_STEP_CYCLES = 0x000C
 REG_INSTANCE = 0x0010
 REG_THRESHOLD = 0x0014
+REG_STEP_CYCLES_MAX = 0x0018    # added in release 1.1
 REG_CLASS = 0x0100          # + 32k + 4j, k 0..3, j 0..6
 REG_TARGET = 0x0200         # + 4k, k 0..15
 REG_STIM = 0x0280           # + 4k, k 0..15
@@ -284,8 +285,9 @@ MEM_WINDOWS = [
     (0x4C00, "solve_rhs", False),
 ]
 
-# Reads whose value the model does not know (the bench must not compare them).
-UNMODELLED_READ_ADDRS = frozenset([REG_STEP_CYCLES])
+# Reads whose value the model does not know (the bench must not compare them
+# with the model; it checks them against the step lengths that it measures).
+UNMODELLED_READ_ADDRS = frozenset([REG_STEP_CYCLES, REG_STEP_CYCLES_MAX])
 
 
 def strb_mask(wstrb):
@@ -306,7 +308,7 @@ def decode_addr(addr):
     'reg', 'class', 'target', 'stim', 'mem64', 'mem32', None (unmapped)."""
     a = addr & 0xFFFC
     if a in (REG_CTRL, REG_STATUS, REG_STEP_COUNT, REG_STEP_CYCLES,
-             REG_INSTANCE, REG_THRESHOLD):
+             REG_INSTANCE, REG_THRESHOLD, REG_STEP_CYCLES_MAX):
         return "reg", a
     if REG_CLASS <= a < REG_CLASS + 128:
         k, j = (a - REG_CLASS) // 32, ((a - REG_CLASS) % 32) // 4
@@ -352,6 +354,13 @@ class Engine:
     run enable, ``overrun`` and ``qdrop`` the sticky status bits,
     ``step_count`` the 16-bit step counter.
 
+    ``step_cycles_max`` (STEP_CYCLES_MAX, release 1.1): the largest step
+    length given to ``step_length()`` since the core's reset or the last
+    write to its address. The model has no cycle timing, so its steps have no
+    length: the value stays 0 unless a caller that knows the lengths passes
+    them in, and reads of the address are not compared, like those of
+    STEP_CYCLES (both are in UNMODELLED_READ_ADDRS).
+
     Sites: ``bank[0/1][k]`` accumulators, ``wbank`` the index of the write
     bank, ``stim[k]`` the stimulus s.
 
@@ -386,8 +395,8 @@ class Engine:
     # -- resets -------------------------------------------------------------
 
     def core_reset(self):
-        """Core reset: configuration, status, step count, sites, staging
-        register and spike queue cleared; memories kept."""
+        """Core reset: configuration, status, step count, STEP_CYCLES_MAX,
+        sites, staging register and spike queue cleared; memories kept."""
         self.run = 0
         self.instance_w = 0
         self.threshold_w = THRESHOLD_RESET & 0xFFFF
@@ -400,6 +409,7 @@ class Engine:
         self.overrun = 0
         self.qdrop = 0
         self.step_count = 0
+        self.step_cycles_max = 0
         self.bank = [[0] * N_SITE, [0] * N_SITE]
         self.wbank = 0
         self.stim = [0] * N_SITE
@@ -411,7 +421,7 @@ class Engine:
 
     def fabric_reset(self):
         """Fabric reset: only the bus protocol state, none of which is
-        modelled, so nothing changes."""
+        modelled, so nothing changes (STEP_CYCLES_MAX is kept)."""
 
     # -- bus ------------------------------------------------------------------
 
@@ -432,6 +442,8 @@ class Engine:
                 return self.step_count, OKAY
             if info == REG_STEP_CYCLES:
                 return 0, OKAY          # not modelled
+            if info == REG_STEP_CYCLES_MAX:
+                return self.step_cycles_max, OKAY   # 0 unless lengths are given
             if info == REG_INSTANCE:
                 return self.instance_w, OKAY
             if info == REG_THRESHOLD:
@@ -469,6 +481,9 @@ class Engine:
                 self.instance_w = _merge(self.instance_w, data, mask & 0xF)
             elif info == REG_THRESHOLD:
                 self.threshold_w = _merge(self.threshold_w, data, mask & 0xFFFF)
+            elif info == REG_STEP_CYCLES_MAX:
+                # any write clears it, whatever its data and strobes
+                self.step_cycles_max = 0
             # STEP_COUNT, STEP_CYCLES: read-only, ignored with OKAY
             return OKAY
         if kind == "class":
@@ -499,6 +514,13 @@ class Engine:
         r1 = self.write((addr & ~7) + 4, (value >> 32) & 0xFFFFFFFF)
         return r0 if r0 != OKAY else r1
 
+    def step_length(self, cycles):
+        """A completed step's length (STEP_CYCLES), known only to a caller
+        with timing: it replaces STEP_CYCLES_MAX if it is larger. A step that
+        completes in the cycle of a clearing write counts as after the write,
+        so such a caller passes its length after the write()."""
+        self.step_cycles_max = max(self.step_cycles_max, cycles & 0xFFFF)
+
     # -- ring -----------------------------------------------------------------
 
     def synaptic(self, dest, site, weight):
diff --git a/tests/test_model.py b/tests/test_model.py
index 346bf17..ebacbaf 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -338,13 +338,28 @@ def test_staging_64bit():
 
 def test_decerr_on_unmapped():
     e = Engine()
-    for addr in (0x0018, 0x00FC, 0x011C, 0x0180, 0x0240, 0x02C0, 0x1000, 0x1FFC, 0x5000, 0xFFFC):
+    for addr in (0x001C, 0x00FC, 0x011C, 0x0180, 0x0240, 0x02C0, 0x1000, 0x1FFC, 0x5000, 0xFFFC):
         assert e.read(addr) == (0, DECERR), hex(addr)
         assert e.write(addr, 0xFFFFFFFF) == DECERR, hex(addr)
-    for addr in (0x0000, 0x0014, 0x0118, 0x0178, 0x023C, 0x02BC, 0x2000, 0x3FFC, 0x4FFC):
+    for addr in (0x0000, 0x0014, 0x0018, 0x0118, 0x0178, 0x023C, 0x02BC, 0x2000, 0x3FFC, 0x4FFC):
         assert e.read(addr)[1] == OKAY, hex(addr)
 
 
+def test_step_cycles_max():
+    e = Engine()
+    assert e.read(0x0018) == (0, OKAY)
+    e.step_length(900)
+    e.step_length(500)
+    assert e.step_cycles_max == 900
+    assert e.write(0x0018, 0, 0x0) == OKAY
+    assert e.step_cycles_max == 0
+    e.step_length(700)
+    e.fabric_reset()
+    assert e.step_cycles_max == 700
+    e.core_reset()
+    assert e.step_cycles_max == 0
+
+
 def test_packets():
     p = packet_spike(11, 6, 0xBEEF)
     assert p >> 38 == 1 and p & 0x7FFF == 0
