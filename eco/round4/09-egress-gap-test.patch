diff --git a/tb/psc_model.sv b/tb/psc_model.sv
--- a/tb/psc_model.sv
+++ b/tb/psc_model.sv
@@ -400,6 +400,8 @@
     longint gr_offered[PORTS];
     longint gr_taken[PORTS];
     bit measure;
+    bit gap_watch[PORTS];
+    longint gap_cycles[PORTS][$];
     wake_t wq[PORTS][$];
     int wake_latency_max;
     int wake_latency_samples;
@@ -1278,6 +1280,10 @@
         foreach (wq[p][i]) wq[p][i].ready_ok = 0;
       end
       if (!bwm_ready) bwm_low_t[p] = now;
+      if (gap_watch[p] && fr_ready && mat_unsent[p] > 0 && !fr_transfer) begin
+        gap_cycles[p].push_back(now);
+        fail($sformatf("port %0d: egress idle with the framer ready and %0d sendable words", p, mat_unsent[p]));
+      end
       if (measure) begin
         if (fr_ready && mat_unsent[p] > 0) begin
           eg_offered[p]++;
diff --git a/tb/psc_tb.sv b/tb/psc_tb.sv
--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -2738,6 +2738,94 @@
     $display("%s: port %0d ingress %0d/%0d egress %0d/%0d", where, p, model.in_taken[p], model.in_offered[p], model.eg_taken[p], model.eg_offered[p]);
   endtask
 
+  // a frame of lo to hi words, mostly of 4k + 1 words and short, so that one-word last cells
+  // meet frame ends that write two link entries; 8 words are 64 bytes, as the egress rate asks
+  function automatic int backlog_bytes(int lo, int hi);
+    int n = rng.range(lo, hi);
+    if (rng.chance(80)) n = 4 * rng.range((lo + 2) / 4, (lo + 2) / 4 + 3) + 1;
+    return n == 8 ? 64 : 8 * (n - 1) + rng.range(1, 8);
+  endfunction
+
+  // a wake just before leaves the ONU in AwakeForced until its Sleep_Allow ON is sent
+  task automatic doze_when_free(int p, int o);
+    int guard = 0;
+    while (model.u[p][o].st != ST_AWAKE_FREE || model.u[p][o].sa_sent != 1) begin
+      @(posedge clk);
+      guard++;
+      if (guard > 4000) begin
+        model.fail($sformatf("bench: port %0d ONU %0d not back in AwakeFree", p, o));
+        return;
+      end
+    end
+    ploam_safe_send(p, o, 1);
+  endtask
+
+  // a backlog stored behind a stalled framer, 40 frames of 8 words or 20 of 9 to 40, then drained
+  // with the framer ready in every cycle while 60 more frames arrive at one word a cycle; the
+  // model fails every cycle in which the egress sends nothing while it holds a sendable word.
+  // The other kinds put held frames between the arriving ones, so that chain appends wait in the
+  // ingress, wake dozing ONUs with held frames during the drain, or drain woken chains of 4k + 1
+  // words while only held frames arrive.
+  task automatic backlog_drain(int p, bit long_backlog, string kind = "awake");
+    int onus_used[$] = '{60, 61, 62, 63, 64, 65, 66, 67};
+    int dozing[$] = '{28, 29, 30, 31};
+    int woken[$] = '{20, 21, 22, 23, 24, 25, 26, 27};
+    string gaps;
+    if (kind == "held" || kind == "chains") foreach (dozing[i]) doze_when_free(p, dozing[i]);
+    if (kind == "wakes" || kind == "chains") foreach (woken[i]) doze_when_free(p, woken[i]);
+    if (kind != "awake") wait_cycles(30);
+    tm_prefer = p;
+    fr_stall_until[p] = cyc + 100000;
+    if (kind == "chains") begin
+      for (int k = 0; k < 16; k++) void'(queue_frame(p, woken[k % 8], backlog_bytes(9, 24)));
+    end else begin
+      if (long_backlog) for (int k = 0; k < 20; k++) void'(queue_frame(p, onus_used[k % 8], backlog_bytes(9, 40)));
+      else for (int k = 0; k < 40; k++) void'(queue_frame(p, onus_used[k % 8], 64));
+      if (kind == "wakes") foreach (woken[i]) void'(queue_frame(p, woken[i], backlog_bytes(9, 40)));
+    end
+    port_drain(p);
+    wait_cycles(20);
+
+    model.gap_cycles[p].delete();
+    model.gap_watch[p] = 1'b1;
+    model.measure_reset();
+    model.measure = 1'b1;
+    fr_stall_until[p] = 0;
+    for (int k = 0; k < (kind == "chains" ? 24 : 60); k++) begin
+      if (kind == "chains") void'(queue_frame(p, dozing[k % 4], backlog_bytes(8, 24)));
+      else if (kind == "held" && k % 3 == 1) void'(queue_frame(p, dozing[k % 4], backlog_bytes(8, 40)));
+      else void'(queue_frame(p, onus_used[k % 8], backlog_bytes(8, 40)));
+    end
+    if (kind == "wakes") begin
+      foreach (woken[i]) begin
+        wait_cycles(80);
+        ploam_safe_send(p, woken[i], 0);
+      end
+    end
+    if (kind == "chains") begin
+      foreach (woken[i]) begin
+        ploam_safe_send(p, woken[i], 0);
+        wait_cycles(5);
+      end
+    end
+    port_drain(p);
+    foreach (onus_used[i]) wait_frames_out(p, onus_used[i], 4000);
+    if (kind == "wakes" || kind == "chains") foreach (woken[i]) wait_frames_out(p, woken[i], 4000);
+    model.gap_watch[p] = 1'b0;
+    model.measure = 1'b0;
+    tm_prefer = -1;
+    if (kind == "held" || kind == "chains") begin
+      foreach (dozing[i]) ploam_safe_send(p, dozing[i], 0);
+      foreach (dozing[i]) wait_frames_out(p, dozing[i], 4000);
+    end
+    gaps = "";
+    foreach (model.gap_cycles[p][i]) gaps = {gaps, $sformatf(" %0d", model.gap_cycles[p][i])};
+    $display("backlog of %s on port %0d, %s: %0d idle cycles of the egress%s",
+             kind == "chains" ? "16 held frames of 9 to 24 words" : long_backlog ? "20 frames of 9 to 40 words" : "40 frames of 8 words",
+             p, kind, model.gap_cycles[p].size(), gaps);
+    rate_check("backlog drain", p);
+  endtask
+
   // full rate on one port with frames that do not end on a cell boundary; cell reuse after
   // more than a hold buffer of traffic; two ONUs of one table row rewritten in turn
   task automatic test_rate();
@@ -2745,7 +2833,14 @@
     int k;
     int rows[$];
     logic [31:0] d;
-    start_run(600, 1'b0);
+    string kind;
+    kind = "";
+    void'($value$plusargs("backlog=%s", kind));
+    start_run(600, kind != "");
+    if (kind != "") begin
+      calibrate(0);
+      set_port_intervals(2, 60, 60, 60, 8);
+    end
     $display("cycle %0d: start of the test proper", cyc);
 
     model.measure_reset();
@@ -2761,6 +2856,10 @@
     model.measure = 1'b0;
     port_drain(0);
     rate_check("back-to-back 72, 80 and 88 bytes", 0);
+    backlog_drain(2, 1'b0);
+    backlog_drain(2, 1'b1);
+    if (kind != "") backlog_drain(2, 1'b0, kind);
+    if (kind != "" && kind != "chains") backlog_drain(2, 1'b1, kind);
 
     // 12 KB a port of random data, so that every cell is written again
     model.measure_reset();
