--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -1764,16 +1764,23 @@
   // global reader from parking, and eight dozing ONUs with held frames woken 5 cycles apart
   task automatic link_writes_behind_wakes(int p);
     int woken[$] = '{20, 21, 22, 23, 24, 25, 26, 27};
+    int dozing[$] = '{28, 29, 30, 31};
     foreach (woken[i]) ploam_safe_send(p, woken[i], 1);
+    foreach (dozing[i]) ploam_safe_send(p, dozing[i], 1);
     wait_cycles(30);
     foreach (woken[i]) void'(queue_frame(p, woken[i], 64));
+    foreach (dozing[i]) void'(queue_frame(p, dozing[i], 64));
     port_drain(p);
     wait_cycles(30);
     foreach (woken[i]) while (!model.ploam_safe(p, woken[i], 0)) @(posedge clk);
 
+    // held 72-byte frames between the awake ones append to chains in the cycles of the wakes' reads
     ingress_stalls = 0;
     fr_stall_until[p] = cyc + 40;
-    for (int k = 0; k < 16; k++) void'(queue_frame(p, 60 + k % 8, 72));
+    for (int k = 0; k < 16; k++) begin
+      void'(queue_frame(p, 60 + k % 8, 72));
+      void'(queue_frame(p, dozing[k % 4], 72));
+    end
     wait_cycles(40);
     foreach (woken[i]) begin
       ploam_safe_send(p, woken[i], 0);
@@ -1782,6 +1789,8 @@
     port_drain(p);
     if (ingress_stalls > 0) model.fail($sformatf("tm_ready low in %0d cycles while woken ONUs read ahead of link writes", ingress_stalls));
     foreach (woken[i]) wait_frames_out(p, woken[i], 4000);
+    foreach (dozing[i]) ploam_safe_send(p, dozing[i], 0);
+    foreach (dozing[i]) wait_frames_out(p, dozing[i], 4000);
   endtask
 
   // one-word frames of a dozing ONU back to back, each with two queue-table operations, which
@@ -1797,18 +1806,30 @@
   endtask
 
   // the same burst while frames of awake ONUs end at the egress and woken ONUs' held frames are
-  // released, so that decrements, release requests and wake-up reads take the queue-table port
-  task automatic held_burst_contended(int p, int release_at);
+  // released, so that decrements, release requests and wake-up reads take the queue-table port.
+  // The malformed burst starts each group of one-word frames with a word that starts and ends a
+  // frame while the ONU's held frame is still open, the three operations of a word at most.
+  task automatic held_burst_contended(int p, int release_at, bit malformed = 1'b0);
     int woken[$] = '{21, 22, 23};
     ploam_safe_send(p, 20, 1);
     foreach (woken[i]) ploam_safe_send(p, woken[i], 1 + i);
     wait_cycles(30);
     fr_stall_until[p] = cyc + 100000;
-    for (int k = 0; k < 24; k++) void'(queue_frame(p, 60 + k % 8, 64));
+    // two-word frames for the malformed burst, whose decrements come every other cycle
+    for (int k = 0; k < 24; k++) void'(queue_frame(p, 60 + k % 8, malformed ? 16 : 64));
     foreach (woken[i]) for (int k = 0; k < 3; k++) void'(queue_frame(p, woken[i], 72 + 64 * k));
     port_drain(p);
     wait_cycles(20);
-    for (int k = 0; k < 96; k++) void'(queue_frame(p, 20, 8));
+    if (malformed) begin
+      for (int k = 0; k < 24; k++) begin
+        queue_words(p, 20, 2, 7, 1'b0);
+        queue_word(p, 20, 1'b1, 1'b1, 7);
+        void'(queue_frame(p, 20, 8));
+        void'(queue_frame(p, 20, 8));
+      end
+    end else begin
+      for (int k = 0; k < 96; k++) void'(queue_frame(p, 20, 8));
+    end
     while (port_words[p].size() > release_at) @(posedge clk);
     fr_stall_until[p] = 0;
     foreach (woken[i]) begin
@@ -3293,16 +3314,49 @@
     log_check("stress", 24);
   endtask
 
-  // the contended held burst
+  // pairs of 72-byte frames at one word a cycle, one for an awake ONU and one held for a dozing
+  // ONU, with a framer stall that keeps the egress busy; the held frame's tail update and the
+  // next frame's count meet in the operation queue
+  task automatic held_pairs(int p);
+    int dozing[$] = '{28, 29, 30, 31};
+    for (int q = 0; q < 4; q++) set_port_intervals(q, 60, 60, 60, 8);
+    ingress_watch = 1'b1;
+    foreach (dozing[i]) ploam_safe_send(p, dozing[i], 1);
+    wait_cycles(30);
+    foreach (dozing[i]) void'(queue_frame(p, dozing[i], 64));
+    port_drain(p);
+    wait_cycles(30);
+
+    ingress_stalls = 0;
+    tm_prefer = p;
+    fr_stall_until[p] = cyc + 40;
+    for (int k = 0; k < 16; k++) begin
+      void'(queue_frame(p, 60 + k % 8, 72));
+      void'(queue_frame(p, dozing[k % 4], 72));
+    end
+    wait_cycles(40);
+    port_drain(p);
+    tm_prefer = -1;
+    if (ingress_stalls > 0) model.fail($sformatf("tm_ready low in %0d cycles under 72-byte frames on port %0d", ingress_stalls, p));
+    ingress_watch = 1'b0;
+
+    foreach (dozing[i]) ploam_safe_send(p, dozing[i], 0);
+    foreach (dozing[i]) wait_frames_out(p, dozing[i], 4000);
+  endtask
+
+  // the contended held burst, its malformed form, and held 72-byte frames at one word a cycle
   task automatic test_op_race();
     int free_cells;
     int low_power;
     start_run(600, 1'b1);
     calibrate(0);
     for (int k = 0; k < 8; k++) held_burst_contended(0, 90 - 5 * k);
+    for (int k = 0; k < 2; k++) held_burst_contended(0, 80 - 7 * k, 1'b1);
     settle("operations with decrements");
     read_cells(0, free_cells, low_power);
     if (free_cells != CELLS || low_power != 0) model.fail($sformatf("port 0 idle with CELLS_FREE %0d CELLS_LOW_POWER %0d", free_cells, low_power));
+    held_pairs(3);
+    settle("held 72-byte frames");
   endtask
 
   task automatic run_test(string name);
