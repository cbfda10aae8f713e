--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -2944,6 +2944,101 @@
     rate_check("backlog drain", p);
   endtask
 
+  function automatic int frame_bytes(int words);
+    return 8 * (words - 1) + rng.range(1, 8);
+  endfunction
+
+  // 24 frames of 72 bytes for one awake ONU stored behind a stalled framer, then, from the
+  // framer's first ready cycle, ten held 64-byte frames for a dozing ONU, one every 19 cycles
+  // with nothing else on tm_, in two rounds
+  task automatic held_alone(int p);
+    int awake = 60;
+    int dozing = 28;
+    string gaps;
+    doze_when_free(p, dozing);
+    wait_cycles(30);
+    tm_prefer = p;
+    model.gap_cycles[p].delete();
+    model.measure_reset();
+
+    for (int round = 0; round < 2; round++) begin
+      fr_stall_until[p] = cyc + 100000;
+      for (int k = 0; k < 24; k++) void'(queue_frame(p, awake, 72));
+      port_drain(p);
+      wait_cycles(20);
+
+      model.gap_watch[p] = 1'b1;
+      model.measure = 1'b1;
+      fr_stall_until[p] = 0;
+      for (int k = 0; k < 10; k++) begin
+        void'(queue_frame(p, dozing, 64));
+        wait_cycles(19);
+      end
+      wait_frames_out(p, awake, 4000);
+      model.gap_watch[p] = 1'b0;
+      model.measure = 1'b0;
+    end
+
+    tm_prefer = -1;
+    ploam_safe_send(p, dozing, 0);
+    wait_frames_out(p, dozing, 4000);
+    gaps = "";
+    foreach (model.gap_cycles[p][i]) gaps = {gaps, $sformatf(" %0d", model.gap_cycles[p][i])};
+    $display("backlog of 24 frames of 9 words on port %0d, held_alone: %0d idle cycles of the egress%s",
+             p, model.gap_cycles[p].size(), gaps);
+    rate_check("held frames alone", p);
+  endtask
+
+  // ten of fourteen dozing ONUs, each holding two frames of 9 or 13 words, woken back to back
+  // behind 12 stored awake frames, then the framer ready in every cycle while awake frames of 9
+  // to 25 words arrive, every third followed by a held frame of 5 or 9 words for one of the other
+  // four dozing ONUs
+  task automatic woken_chains(int p);
+    int onus_used[$] = '{60, 61, 62, 63, 64, 65, 66, 67};
+    int dozing[$] = '{28, 29, 30, 31};
+    int woken[$] = '{18, 19, 20, 21, 22, 23, 24, 25, 26, 27};
+    int ports[$];
+    string gaps;
+    foreach (woken[i]) doze_when_free(p, woken[i]);
+    foreach (dozing[i]) doze_when_free(p, dozing[i]);
+    wait_cycles(30);
+    tm_prefer = p;
+    for (int k = 0; k < 20; k++) void'(queue_frame(p, woken[k % 10], frame_bytes(rng.chance(50) ? 9 : 13)));
+    port_drain(p);
+
+    fr_stall_until[p] = cyc + 100000;
+    for (int k = 0; k < 12; k++) void'(queue_frame(p, onus_used[k % 8], frame_bytes(4 * rng.range(2, 5) + 1)));
+    port_drain(p);
+    wait_cycles(20);
+    ports = '{p};
+    ploam_burst(ports, woken, 0);
+    wait_cycles(20);
+
+    model.gap_cycles[p].delete();
+    model.gap_watch[p] = 1'b1;
+    model.measure_reset();
+    model.measure = 1'b1;
+    fr_stall_until[p] = 0;
+    for (int k = 0; k < 45; k++) begin
+      void'(queue_frame(p, onus_used[k % 8], frame_bytes(4 * rng.range(2, 6) + 1)));
+      if (k % 3 == 2) void'(queue_frame(p, dozing[k / 3 % 4], frame_bytes(rng.chance(50) ? 5 : 9)));
+    end
+    port_drain(p);
+    foreach (onus_used[i]) wait_frames_out(p, onus_used[i], 4000);
+    foreach (woken[i]) wait_frames_out(p, woken[i], 4000);
+    model.gap_watch[p] = 1'b0;
+    model.measure = 1'b0;
+    tm_prefer = -1;
+
+    foreach (dozing[i]) ploam_safe_send(p, dozing[i], 0);
+    foreach (dozing[i]) wait_frames_out(p, dozing[i], 4000);
+    gaps = "";
+    foreach (model.gap_cycles[p][i]) gaps = {gaps, $sformatf(" %0d", model.gap_cycles[p][i])};
+    $display("backlog of 12 frames of 9 to 21 words and 20 woken held frames on port %0d, woken_chains: %0d idle cycles of the egress%s",
+             p, model.gap_cycles[p].size(), gaps);
+    rate_check("woken chains", p);
+  endtask
+
   // full rate on one port with frames that do not end on a cell boundary; cell reuse after
   // more than a hold buffer of traffic; two ONUs of one table row rewritten in turn
   task automatic test_rate();
@@ -2976,8 +3071,12 @@
     rate_check("back-to-back 72, 80 and 88 bytes", 0);
     backlog_drain(2, 1'b0);
     backlog_drain(2, 1'b1);
-    if (kind != "") backlog_drain(2, 1'b0, kind);
-    if (kind != "" && kind != "chains") backlog_drain(2, 1'b1, kind);
+    if (kind == "held_alone") held_alone(2);
+    else if (kind == "woken_chains") woken_chains(2);
+    else if (kind != "") begin
+      backlog_drain(2, 1'b0, kind);
+      if (kind != "chains") backlog_drain(2, 1'b1, kind);
+    end
 
     // 12 KB a port of random data, so that every cell is written again
     model.measure_reset();
