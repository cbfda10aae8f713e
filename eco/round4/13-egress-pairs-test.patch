--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -3039,6 +3039,53 @@
     rate_check("woken chains", p);
   endtask
 
+  // 24 frames of 72 bytes for one awake ONU stored behind a stalled framer, then, two cycles after
+  // the framer's first ready cycle, ten pairs of a 72-byte frame for a second awake ONU and the
+  // first held frame of a dozing ONU, 64 bytes in the first pair of two and 72 in the second,
+  // which starts its chain, one pair every 19 cycles; twice more with 20 and 22 cycles between
+  // pairs, each round with a new backlog and ten other dozing ONUs
+  task automatic chain_pairs(int p);
+    int awake = 60;
+    int other = 61;
+    int spacing[3] = '{19, 20, 22};
+    string gaps;
+    for (int k = 0; k < 30; k++) doze_when_free(p, 20 + k);
+    wait_cycles(30);
+    tm_prefer = p;
+    model.gap_cycles[p].delete();
+    model.measure_reset();
+
+    for (int round = 0; round < 3; round++) begin
+      fr_stall_until[p] = cyc + 100000;
+      for (int k = 0; k < 24; k++) void'(queue_frame(p, awake, 72));
+      port_drain(p);
+      wait_cycles(20);
+
+      model.gap_watch[p] = 1'b1;
+      model.measure = 1'b1;
+      fr_stall_until[p] = 0;
+      wait_cycles(2);
+      for (int k = 0; k < 10; k++) begin
+        void'(queue_frame(p, other, 72));
+        void'(queue_frame(p, 20 + 10 * round + k, k % 2 == 0 ? 64 : 72));
+        wait_cycles(spacing[round]);
+      end
+      wait_frames_out(p, awake, 4000);
+      wait_frames_out(p, other, 4000);
+      model.gap_watch[p] = 1'b0;
+      model.measure = 1'b0;
+    end
+
+    tm_prefer = -1;
+    for (int k = 0; k < 30; k++) ploam_safe_send(p, 20 + k, 0);
+    for (int k = 0; k < 30; k++) wait_frames_out(p, 20 + k, 4000);
+    gaps = "";
+    foreach (model.gap_cycles[p][i]) gaps = {gaps, $sformatf(" %0d", model.gap_cycles[p][i])};
+    $display("backlog of 24 frames of 9 words on port %0d, chain_pairs: %0d idle cycles of the egress%s",
+             p, model.gap_cycles[p].size(), gaps);
+    rate_check("awake and held frames in pairs", p);
+  endtask
+
   // full rate on one port with frames that do not end on a cell boundary; cell reuse after
   // more than a hold buffer of traffic; two ONUs of one table row rewritten in turn
   task automatic test_rate();
@@ -3073,6 +3120,7 @@
     backlog_drain(2, 1'b1);
     if (kind == "held_alone") held_alone(2);
     else if (kind == "woken_chains") woken_chains(2);
+    else if (kind == "chain_pairs") chain_pairs(2);
     else if (kind != "") begin
       backlog_drain(2, 1'b0, kind);
       if (kind != "chains") backlog_drain(2, 1'b1, kind);
