STATUS bit 2 SYNC_LOST: RTL, model, case generator and testbench

diff --git a/model/ctm_model.py b/model/ctm_model.py
index 5130c50..2e75a50 100644
--- a/model/ctm_model.py
+++ b/model/ctm_model.py
@@ -944,7 +944,9 @@ class Model:
             synced = self.synced_tl.steady(w["lo"], w["hi"])
             if self._in_flight(w):
                 raise Ambiguous("STATUS read while running tracks may be in flight")
-            return reply(STATUS_OK, 1 if synced else 0, 0xFFFFFFFF)
+            res.update(reply(STATUS_OK, 1 if synced else 0, 0xFFFFFFFF))
+            self.deferred.append((k, "sync_lost", w))
+            return res
         if addr == 0x02:
             return reply(STATUS_OK, state["seed"], 0xFFFFFFFF)
         if addr == 0x03:
@@ -1184,6 +1186,9 @@ class Model:
 
     def counter_reads_pass(self):
         for k, name, w in self.deferred:
+            status = name == "sync_lost"
+            if status:
+                name = "sync_loss"
             value = 0
             last_clear = None
             last_clear_op = -1
@@ -1222,4 +1227,8 @@ class Model:
                 if flag == "uncertain":
                     raise Ambiguous("%s read after an event that depends on timing" % name)
                 value += amount
-            self.results[k]["data"] = min(value, 65535)
+            if status:
+                # STATUS bit 2 holds a sync loss from the next edge on until a clear or a core reset
+                self.results[k]["data"] |= 4 if value else 0
+            else:
+                self.results[k]["data"] = min(value, 65535)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index df8dddf..5760109 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -577,7 +577,9 @@ def run_syncloss():
         tt = add_group(sc, tt, frame_tracks(sc.patterns[seq[k]], k, rng, 8))
     fin = max(tt, e2[-1]) + 200
     sc.ring.append(read(fin, 0x01, "STATUS after resync"))
-    sc.end = chain_end(fin, 1) + 50
+    sc.ring.append(write(ASAP, 0x1F, 0, "counter clear"))
+    sc.ring.append(read(ASAP, 0x01, "STATUS after the clear"))
+    sc.end = chain_end(fin, 3) + 50
     return sc
 
 
diff --git a/rtl/ctm_config.sv b/rtl/ctm_config.sv
index e7bc339..e01d651 100644
--- a/rtl/ctm_config.sv
+++ b/rtl/ctm_config.sv
@@ -74,6 +74,7 @@ module ctm_config #(
   logic [10:0] table_addr;
   logic [15:0] counter_value [COUNTERS];
   logic [4:0]  counter_event [COUNTERS];
+  logic        sync_lost;
 
   // Synchronize the request
   ctm_sync #(
@@ -109,7 +110,7 @@ module ctm_config #(
         read_value[0] = run;
       end
       ADDR_STATUS: begin
-        read_value[1:0] = {busy, synced};
+        read_value[2:0] = {sync_lost, busy, synced};
       end
       ADDR_SEED_THRESHOLD: begin
         writable = 1'b1;
@@ -382,6 +383,17 @@ module ctm_config #(
     end
   end
 
+  // Hold a synchronization loss until a clear
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sync_lost <= 1'b0;
+    end else if (counter_clear) begin
+      sync_lost <= 1'b0;
+    end else if (ev_sync_loss) begin
+      sync_lost <= 1'b1;
+    end
+  end
+
   // Count events
   assign counter_event[0] = ev_slot_overflow;
   assign counter_event[1] = {4'd0, ev_frame_error};
diff --git a/tb/ctm_tb.sv b/tb/ctm_tb.sv
index 245b1a8..8305dd0 100644
--- a/tb/ctm_tb.sv
+++ b/tb/ctm_tb.sv
@@ -993,6 +993,7 @@ module ctm_tb;
     logic [7:0] reply [6];
     bit ok;
     string path;
+    string cases;
     base = 0;
     errors = 0;
     words_seen = 0;
@@ -1057,10 +1058,11 @@ module ctm_tb;
         stim[i] = '0;
         expect_rec[i] = '0;
       end
-      path = $sformatf("tests/cases/%s.hex", case_name);
+      if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
+      path = $sformatf("%s/%s.hex", cases, case_name);
       require_file(path);
       $readmemh(path, stim);
-      path = $sformatf("tests/cases/nslot%0d/%s.hex", nslot, case_name);
+      path = $sformatf("%s/nslot%0d/%s.hex", cases, nslot, case_name);
       require_file(path);
       $readmemh(path, expect_rec);
       parse_stimulus();
