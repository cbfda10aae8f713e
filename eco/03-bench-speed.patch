diff --git a/tb/psc_model.sv b/tb/psc_model.sv
index d6f98ec..dc76917 100644
--- a/tb/psc_model.sv
+++ b/tb/psc_model.sv
@@ -678,16 +678,20 @@ package psc_model_pkg;
       int s = x.base;
       int mask;
       int first = 0;
-      for (int i = 0; i < x.hist.size(); i++) begin
-        if ((x.hist[i].ploam ? x.hist[i].lo : x.hist[i].hi) < t + 1 - (x.hist[i].ploam ? 0 : 1)) begin
-          s = x.hist[i].st;
+      // the newest entry in force at t wins, so the search starts from the end
+      for (int i = x.hist.size() - 1; i >= 0; i--) begin
+        change_t c = x.hist[i];
+        if (c.ploam ? c.lo <= t : c.hi < t) begin
+          s = c.st;
           first = i + 1;
+          break;
         end
       end
       mask = 1 << s;
       for (int i = first; i < x.hist.size(); i++) begin
-        if (x.hist[i].ploam ? x.hist[i].lo <= t : x.hist[i].lo <= t + W_GRANT) mask |= 1 << x.hist[i].st;
-        if (x.hist[i].ploam && x.hist[i].lo > t) break;
+        change_t c = x.hist[i];
+        if (c.ploam && c.lo > t) break;
+        if (c.lo <= t + (c.ploam ? 0 : W_GRANT)) mask |= 1 << c.st;
       end
       return mask;
     endfunction
@@ -1066,8 +1070,9 @@ package psc_model_pkg;
             f.release_t = now;
           end
           if (lp != 0) begin
-            int lo = lp_cells_certain(p) - (now - last_close_t[p] < 12 ? 1 : 0);
-            int hi = lp_cells_certain(p) + lp_cells_extra(p);
+            int certain = lp_cells_certain(p);
+            int lo = certain - (now - last_close_t[p] < 12 ? 1 : 0);
+            int hi = certain + lp_cells_extra(p);
             if (lp == 1 && lo > LP_ADMIT_LIMIT) begin
               cnt_add(p, C_DROP_CAP, 1, 1);
               f = null;
diff --git a/tb/psc_tb.sv b/tb/psc_tb.sv
index b6d955c..d0a4893 100644
--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -104,8 +104,6 @@ module psc_tb;
   logic bwm_ready[4];
   wire [63:0] bwm_grant[4];
 
-  logic scan_en;
-  logic [8:0] scan_in;
   wire [8:0] scan_out;
 
   psc_top dut (
@@ -192,8 +190,8 @@ module psc_tb;
     .bwm3_valid      (bwm_valid[3]),
     .bwm3_ready      (bwm_ready[3]),
     .bwm3_grant      (bwm_grant[3]),
-    .scan_en         (scan_en),
-    .scan_in         (scan_in),
+    .scan_en         (1'b0),
+    .scan_in         (9'd0),
     .scan_out        (scan_out)
   );
 
@@ -282,8 +280,6 @@ module psc_tb;
     ploam_in_valid = 1'b0;
     ploam_in_data = '0;
     ploam_out_ready = 1'b1;
-    scan_en = 1'b0;
-    scan_in = '0;
     for (int p = 0; p < 4; p++) begin
       fr_ready[p] = 1'b1;
       dba_valid[p] = 1'b0;
