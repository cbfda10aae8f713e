--- a/tb/psc_model.sv
+++ b/tb/psc_model.sv
@@ -367,7 +367,7 @@
 
     // ingress
     bit in_prog[PORTS];
-    longint last_close_t[PORTS];
+    bit in_full[PORTS];
     frame_c in_cur[PORTS];
     int serial_seen[PORTS];
 
@@ -530,8 +530,8 @@
         fc[p] = 0;
         calib_port_pending[p] = 0;
         in_prog[p] = 0;
+        in_full[p] = 0;
         in_cur[p] = null;
-        last_close_t[p] = -FAR;
         for (int k = 0; k < 16; k++) begin
           cnt_lo[p][k] = 0;
           cnt_hi[p][k] = 0;
@@ -1016,7 +1016,6 @@
     function void close_frame(int p, frame_c f, bit cut, int bytes);
       int lo;
       int hi;
-      last_close_t[p] = now;
       f.ended = 1;
       f.t_end = now;
       f.cut = cut;
@@ -1037,6 +1036,7 @@
           if (open_frame(in_cur[p])) close_frame(p, in_cur[p], 1, 7);
         end
         in_prog[p] = 1;
+        in_full[p] = 0;
         in_cur[p] = null;
         if (tag >= onus) begin
           cnt_add(p, C_DROP_TAG, 1, 1);
@@ -1069,10 +1069,11 @@
             f.released = 1;
             f.release_t = now;
           end
+          // every cell of the words taken before the first word counts, the last one of the
+          // frame just ended included
           if (lp != 0) begin
-            int certain = lp_cells_certain(p);
-            int lo = certain - (now - last_close_t[p] < 12 ? 1 : 0);
-            int hi = certain + lp_cells_extra(p);
+            int lo = lp_cells_certain(p);
+            int hi = lo + lp_cells_extra(p);
             if (lp == 1 && lo > LP_ADMIT_LIMIT) begin
               cnt_add(p, C_DROP_CAP, 1, 1);
               f = null;
@@ -1094,6 +1095,11 @@
       end else if (!in_prog[p]) begin
         cnt_add(p, C_FRAME_ERROR, 1, 1);
         return;
+      end else if (in_full[p]) begin
+        // a word after the 250th that continues the frame makes it oversize, once
+        in_full[p] = 0;
+        in_cur[p].oversize = 1;
+        cnt_add(p, C_OVERSIZE, 1, 1);
       end
       f = in_cur[p];
       if (open_frame(f)) begin
@@ -1101,10 +1107,10 @@
           f.words.push_back(d);
           f.t_word.push_back(now);
           if (f.words.size() >= 2) word_known(p, f, f.words.size() - 2);
-          // a 250th word without eof already tells that the frame is cut
+          // a 250th word without eof ends what is delivered, whether the next word goes on
+          // (oversize) or starts a frame (frame error)
           if (f.words.size() == MAX_FRAME_WORDS && !eof) begin
-            f.oversize = 1;
-            cnt_add(p, C_OVERSIZE, 1, 1);
+            in_full[p] = 1;
             close_frame(p, f, 1, 7);
           end
         end
@@ -1112,6 +1118,7 @@
       if (eof) begin
         if (open_frame(f)) close_frame(p, f, 0, bytes);
         in_prog[p] = 0;
+        in_full[p] = 0;
         in_cur[p] = null;
       end
     endfunction
--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -1122,6 +1122,10 @@
     end
   endtask
 
+  function automatic void count_rise(string where, string counter, longint first, longint last, longint expected);
+    if (last - first != expected) model.fail($sformatf("%s: %s rose by %0d, expected %0d", where, counter, last - first, expected));
+  endfunction
+
   // tests
 
 
@@ -1657,6 +1661,58 @@
     low_power = d;
   endtask
 
+  // cycles from the last end of frame of each port to its next start, at the pins
+  int tm_since_end[4];
+  int tm_start_gap[4];
+  always @(posedge clk) begin
+    for (int p = 0; p < 4; p++) tm_since_end[p]++;
+    if (tm_valid && tm_ready) begin
+      if (tm_sof) tm_start_gap[tm_port] = tm_since_end[tm_port];
+      if (tm_eof) tm_since_end[tm_port] = 0;
+    end
+  end
+
+  // 127 one-word frames for four dozing ONUs hold 127 cells, and a held 9-word frame takes the
+  // count to 130. A held frame that starts in the cycle after that frame's last word must be
+  // dropped, because 130 cells exceed LP_ADMIT_LIMIT at its first word.
+  task automatic admission_at_limit(int p, int last_words);
+    int dozing[$] = '{44, 45, 46, 47};
+    string where = $sformatf("admission at the limit, port %0d, %0d-word frame after the 9-word one", p, last_words);
+    longint drops_before;
+    longint drops_after;
+    int free_cells;
+    int low_power;
+    int most = 0;
+    logic [31:0] d;
+    foreach (dozing[i]) ploam_safe_send(p, dozing[i], 1);
+    wait_cycles(30);
+    stat_read(0, 64 * p + C_DROP_CAP, 1'b0, drops_before);
+    for (int k = 0; k < 127; k++) void'(queue_frame(p, dozing[k % 4], 8));
+    port_drain(p);
+    wait_cycles(40);
+    read_cells(p, free_cells, low_power);
+    if (low_power != 127) model.fail($sformatf("bench: %s: CELLS_LOW_POWER %0d before the 9-word frame, expected 127", where, low_power));
+
+    void'(queue_frame(p, dozing[0], 72));
+    void'(queue_frame(p, dozing[1], 8 * last_words));
+    do begin
+      reg_read(port_reg(p, 12'h2c), d);
+      model.check_read(port_reg(p, 12'h2c), d, apb_t_start, apb_t_end);
+      if (d > most) most = d;
+    end while (port_words[p].size() > 0 || tm_busy);
+    if (tm_start_gap[p] != 1) model.fail($sformatf("bench: %s: the frame started %0d cycles after the 9-word frame's last word, not in the next cycle", where, tm_start_gap[p]));
+    wait_cycles(300);
+    stat_read(0, 64 * p + C_DROP_CAP, 1'b0, drops_after);
+    read_cells(p, free_cells, low_power);
+    if (low_power > most) most = low_power;
+    count_rise(where, "DROP_CAP", drops_before, drops_after, 1);
+    if (most > LP_ADMIT_LIMIT + MAX_FRAME_CELLS) model.fail($sformatf("%s: CELLS_LOW_POWER reached %0d, above %0d", where, most, LP_ADMIT_LIMIT + MAX_FRAME_CELLS));
+    if (low_power != 130 || free_cells != CELLS - 130) model.fail($sformatf("%s: CELLS_LOW_POWER %0d CELLS_FREE %0d, expected 130 and %0d", where, low_power, free_cells, CELLS - 130));
+
+    foreach (dozing[i]) ploam_safe_send(p, dozing[i], 0);
+    foreach (dozing[i]) wait_frames_out(p, dozing[i], 4000);
+  endtask
+
   // cells for dozing ONUs up to the cap, with the other ports at full rate; a deferred sleep
   // behind a stalled framer; framer stalls under full-rate traffic
   task automatic test_fill();
@@ -1757,6 +1813,11 @@
     settle("operations backed up");
     read_cells(0, free_cells, low_power);
     if (free_cells != CELLS || low_power != 0) model.fail($sformatf("port 0 idle with CELLS_FREE %0d CELLS_LOW_POWER %0d", free_cells, low_power));
+    admission_at_limit(0, 1);
+    admission_at_limit(0, 250);
+    settle("admission at the limit");
+    read_cells(0, free_cells, low_power);
+    if (free_cells != CELLS || low_power != 0) model.fail($sformatf("port 0 idle with CELLS_FREE %0d CELLS_LOW_POWER %0d", free_cells, low_power));
   endtask
 
   // link writes queued behind the first-cell reads of woken ONUs: 72-byte frames for awake ONUs
@@ -2658,6 +2719,62 @@
     for (int k = 0; k < n; k++) queue_word(p, o, k == 0, with_eof && k == n - 1, last_bytes);
   endfunction
 
+  // a start right after a frame's 250th word ends that frame as a frame error, not an oversize
+  // one, a word after the 250th that goes on counts it as oversize once, and a frame cut by a
+  // one-word frame is counted with its bytes though both frames close in one cycle
+  task automatic ingress_counts();
+    string where = "ingress counts";
+    longint errors_full[3];
+    longint oversize[3];
+    longint errors_cut[2];
+    longint frames[2];
+    longint bytes[2];
+    tm_drain();
+    wait_cycles(300);
+    stat_read(0, 64 * 3 + C_FRAME_ERROR, 1'b0, errors_full[0]);
+    stat_read(0, 64 * 3 + C_OVERSIZE, 1'b0, oversize[0]);
+    stat_read(0, 64 * 1 + C_FRAME_ERROR, 1'b0, errors_cut[0]);
+    stat_read(0, 64 * 1 + C_FRAME_IN, 1'b0, frames[0]);
+    stat_read(1, 64 * 1 + C_FRAME_IN, 1'b0, bytes[0]);
+
+    // port 1: six words without eof, then a one-word frame of 8 bytes; then the same with a
+    // second one-word frame right behind, whose count meets the one held back
+    queue_words(1, 30, 6, 0, 1'b0);
+    queue_word(1, 31, 1'b1, 1'b1, 7);
+    port_drain(1);
+    wait_cycles(20);
+    queue_words(1, 30, 6, 0, 1'b0);
+    queue_word(1, 31, 1'b1, 1'b1, 7);
+    queue_word(1, 31, 1'b1, 1'b1, 7);
+    port_drain(1);
+
+    // port 3: 250 words without eof, then a two-word frame
+    queue_words(3, 32, 250, 0, 1'b0);
+    void'(queue_frame(3, 33, 16));
+    port_drain(3);
+    wait_cycles(300);
+    stat_read(0, 64 * 3 + C_FRAME_ERROR, 1'b0, errors_full[1]);
+    stat_read(0, 64 * 3 + C_OVERSIZE, 1'b0, oversize[1]);
+    stat_read(0, 64 * 1 + C_FRAME_ERROR, 1'b0, errors_cut[1]);
+    stat_read(0, 64 * 1 + C_FRAME_IN, 1'b0, frames[1]);
+    stat_read(1, 64 * 1 + C_FRAME_IN, 1'b0, bytes[1]);
+    count_rise({where, ": port 3, start after 250 words"}, "FRAME_ERROR", errors_full[0], errors_full[1], 1);
+    count_rise({where, ": port 3, start after 250 words"}, "OVERSIZE", oversize[0], oversize[1], 0);
+    count_rise({where, ": port 1, two frames of 6 words cut by one-word frames"}, "FRAME_ERROR", errors_cut[0], errors_cut[1], 2);
+    count_rise({where, ": port 1, two frames of 6 words cut by one-word frames"}, "FRAME_IN", frames[0], frames[1], 5);
+    count_rise({where, ": port 1, two frames of 6 words cut by one-word frames"}, "FRAME_IN bytes", bytes[0], bytes[1], 2 * (48 + 8) + 8);
+
+    // port 3: frames of 251 words, the last with eof, and of 260 words
+    queue_words(3, 34, 251, 4, 1'b1);
+    queue_words(3, 35, 260, 2, 1'b1);
+    port_drain(3);
+    wait_cycles(300);
+    stat_read(0, 64 * 3 + C_FRAME_ERROR, 1'b0, errors_full[2]);
+    stat_read(0, 64 * 3 + C_OVERSIZE, 1'b0, oversize[2]);
+    count_rise({where, ": port 3, frames of 251 and 260 words"}, "FRAME_ERROR", errors_full[1], errors_full[2], 0);
+    count_rise({where, ": port 3, frames of 251 and 260 words"}, "OVERSIZE", oversize[1], oversize[2], 2);
+  endtask
+
   // out-of-range ONU tags on frames, grants, PLOAM events and registers; frame errors,
   // oversize and short frames; every counter read back
   task automatic test_tags();
@@ -2719,6 +2836,7 @@
     // one-word frames back to back, which fill the queue-table operations of the port
     for (int k = 0; k < 120; k++) void'(queue_frame(0, 20 + k % 12, 8));
     tm_drain();
+    ingress_counts();
     settle("tags");
     check_counters("tags", 1'b1);
     for (int k = 16; k < 64; k += 23) begin
