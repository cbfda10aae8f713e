diff --git a/tb/psc_tb.sv b/tb/psc_tb.sv
index b6d955c..ddeafb7 100644
--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -2109,6 +2109,7 @@ module psc_tb;
     for (int p = 0; p < 4; p++) check_counter_rows("timers", p, rows);
     own_interval_queued(0);
     interval_after_tick(0);
+    arming_across_ticks(0);
     settle("queued armings");
   endtask
 
@@ -2170,6 +2171,96 @@ module psc_tb;
   endtask
 
 
+  // Sleep_Request(Sleep) to ONUs 0 to 4, already in LowPowerSleep, one a cycle over two ticks,
+  // so that a lower-index arming is pending whenever the timer engine chooses, and the doze
+  // arming of the last ONU, made early in the first of the two frames, waits behind them.
+  // INTERVAL_DOZE is lowered from 4 to 1 between the ticks, which must not apply to that
+  // arming: the ONU expires at the tick at which the frame count reaches its arming frame plus 4
+  task automatic arming_across_ticks(int p);
+    int last = onus - 1;
+    int stream[$] = '{0, 1, 2, 3, 4};
+    int sleep_before = model.interval_sleep[p];
+    int armed_frame = -1;
+    int dl_lo = -1;
+    int dl_hi = -1;
+    int expiry_frame = -1;
+    longint expiry_t = -1;
+    longint expiry_tick = -1;
+    longint write_t = -1;
+    longint grant_before;
+    longint t;
+    int ports[$];
+
+    reg_write(port_reg(p, 12'h04), 4);
+    reg_write(port_reg(p, 12'h08), 2);
+    foreach (stream[i]) if (model.u[p][stream[i]].own_interval != 0) set_own_interval(p, stream[i], 0);
+    if (model.u[p][last].own_interval != 0) set_own_interval(p, last, 0);
+    wait_messages_settled();
+    ports = '{p};
+    wait_phase(p, 40, 100);
+    ploam_burst(ports, stream, 2);
+    wait_messages_settled();
+    grant_before = model.u[p][last].wg_first_valid_t;
+
+    // stream from 20 cycles after the tick that starts the arming frame to 10 cycles after the
+    // tick that ends the frame after it
+    t = model.next_tick[p];
+    while (cyc < t + 20) @(posedge clk);
+    fork
+      begin
+        for (int k = 0; cyc < t + 2 * model.period_now + 10; k++) begin
+          ploam_send(p, k % 5, 2);
+          if (k == 5) begin
+            if (!model.ploam_safe(p, last, 1)) model.fail($sformatf("bench: Sleep_Request for port %0d ONU %0d not decidable", p, last));
+            ploam_send(p, last, 1);
+          end
+          if (k == 40) begin
+            armed_frame = model.frame_at(p, ploam_taken_t[p][last]);
+            dl_lo = model.u[p][last].dl_lo;
+            dl_hi = model.u[p][last].dl_hi;
+          end
+          @(posedge clk);
+        end
+      end
+      begin
+        while (cyc < t + model.period_now + 40) @(posedge clk);
+        write_t = cyc;
+        reg_write(port_reg(p, 12'h04), 1);
+      end
+    join
+    ploam_drain();
+
+    // the model follows one ONU's requests in order, however close; none may be left unchecked
+    foreach (stream[i]) if (model.u[p][stream[i]].lost) model.fail($sformatf("bench: port %0d ONU %0d no longer checked after the re-arming stream", p, stream[i]));
+    $display("cycle %0d: port %0d ONU %0d taken at cycle %0d in frame %0d with INTERVAL_DOZE 4, deadline frame %0d..%0d; INTERVAL_DOZE written to 1 at cycle %0d in frame %0d",
+             cyc, p, last, ploam_taken_t[p][last], armed_frame, dl_lo, dl_hi, write_t, model.frame_at(p, write_t));
+
+    // first wake-up grant of the last ONU, with the frame count of its tick
+    while (cyc < t + 5 * model.period_now + 100) begin
+      @(posedge clk);
+      if (expiry_t < 0 && model.u[p][last].wg_first_valid_t != grant_before) begin
+        expiry_t = model.u[p][last].wg_first_valid_t;
+        expiry_frame = model.fc[p];
+        expiry_tick = model.last_tick[p];
+      end
+    end
+    if (expiry_t < 0)
+      model.fail($sformatf("port %0d ONU %0d: no expiry by frame %0d, deadline frame %0d..%0d", p, last, model.fc[p], dl_lo, dl_hi));
+    else begin
+      $display("cycle %0d: port %0d ONU %0d wake-up grant at cycle %0d, %0d cycles after the tick at cycle %0d, frame count %0d, deadline frame %0d..%0d",
+               cyc, p, last, expiry_t, expiry_t - expiry_tick, expiry_tick, expiry_frame, dl_lo, dl_hi);
+      if (dl_lo != armed_frame + 4 || dl_hi != dl_lo)
+        model.fail($sformatf("bench: port %0d ONU %0d armed in frame %0d, model deadline frame %0d..%0d, expected %0d", p, last, armed_frame, dl_lo, dl_hi, armed_frame + 4));
+      if (expiry_frame != dl_lo)
+        model.fail($sformatf("port %0d ONU %0d: arming of frame %0d left waiting across two ticks expired at frame count %0d, deadline frame %0d", p, last, armed_frame, expiry_frame, dl_lo));
+    end
+    wait_quiet(100, 3000);
+    wait_messages_settled();
+    reg_write(port_reg(p, 12'h04), 16);
+    reg_write(port_reg(p, 12'h08), sleep_before);
+  endtask
+
+
   int xoff_msgs[4][256];
   always @(posedge clk) if (core_live && tm_xoff_valid && tm_xoff_ready) xoff_msgs[tm_xoff_port][tm_xoff_onu]++;
 
