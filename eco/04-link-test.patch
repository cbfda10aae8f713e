diff --git a/tb/psc_tb.sv b/tb/psc_tb.sv
index b6d955c..4f03a4a 100644
--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -1750,6 +1750,7 @@ module psc_tb;
     fr_stall_until[2] = cyc + 1300;
     port_drain(2);
     fr_stall_until[2] = 0;
+    link_writes_behind_wakes(3);
     ingress_watch = 1'b0;
     settle("fill");
     rows = '{C_FRAME_IN, C_FRAME_OUT, C_DROP_CAP};
@@ -1762,6 +1763,31 @@ module psc_tb;
     if (free_cells != CELLS || low_power != 0) model.fail($sformatf("port 0 idle with CELLS_FREE %0d CELLS_LOW_POWER %0d", free_cells, low_power));
   endtask
 
+  // link writes queued behind the first-cell reads of woken ONUs: 72-byte frames for awake ONUs
+  // at one word a cycle, each ending with two link writes in one cycle, a backlog that keeps the
+  // global reader from parking, and eight dozing ONUs with held frames woken 5 cycles apart
+  task automatic link_writes_behind_wakes(int p);
+    int woken[$] = '{20, 21, 22, 23, 24, 25, 26, 27};
+    foreach (woken[i]) ploam_safe_send(p, woken[i], 1);
+    wait_cycles(30);
+    foreach (woken[i]) void'(queue_frame(p, woken[i], 64));
+    port_drain(p);
+    wait_cycles(30);
+    foreach (woken[i]) while (!model.ploam_safe(p, woken[i], 0)) @(posedge clk);
+
+    ingress_stalls = 0;
+    fr_stall_until[p] = cyc + 40;
+    for (int k = 0; k < 16; k++) void'(queue_frame(p, 60 + k % 8, 72));
+    wait_cycles(40);
+    foreach (woken[i]) begin
+      ploam_safe_send(p, woken[i], 0);
+      wait_cycles(5);
+    end
+    port_drain(p);
+    if (ingress_stalls > 0) model.fail($sformatf("tm_ready low in %0d cycles while woken ONUs read ahead of link writes", ingress_stalls));
+    foreach (woken[i]) wait_frames_out(p, woken[i], 4000);
+  endtask
+
   // one-word frames of a dozing ONU back to back, each with two queue-table operations, which
   // fill the port's queue of ingress operations to its depth before the ready falls
   task automatic held_burst(int p);
