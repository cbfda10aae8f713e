--- a/rtl/port/hold_queue.v
+++ b/rtl/port/hold_queue.v
@@ -9,7 +9,7 @@
 
     output wire [7:0]      alloc_cell,
     input  wire            alloc_take,
-    input  wire            alloc_held,
+    input  wire            held_next,
 
     input  wire            free_a_valid,
     input  wire [7:0]      free_a_cell,
@@ -187,7 +187,7 @@
                 fetch_valid <= 1'b0;
             end
             cells_free      <= free_next;
-            cells_low_power <= cells_low_power + {8'd0, alloc_take && alloc_held} - {7'd0, held_frees};
+            cells_low_power <= cells_low_power + {8'd0, held_next} - {7'd0, held_frees};
         end
     end
 
--- a/rtl/port/ingress_path.v
+++ b/rtl/port/ingress_path.v
@@ -24,7 +24,7 @@
 
     input  wire [7:0]      alloc_cell,
     output wire            alloc_take,
-    output wire            alloc_held,
+    output wire            held_next,
 
     output wire            wr_valid,
     output wire [1:0]      wr_bank,
@@ -176,6 +176,10 @@
 
     wire [7:0] word_index = q_sof ? 8'd0 : frame_words;
 
+    // held cells are counted as the word that takes one is classified, a cycle before the store
+    // stage takes it, so that the next frame's first word is judged with every cell before it
+    assign held_next = (admit && held_lookup) || (continues && frame_held && (frame_words[1:0] == 2'd0));
+
     always @(posedge clk) begin
         if (!rst_n) begin
             frame_open        <= 1'b0;
@@ -190,7 +194,7 @@
         end else begin
             count_drop_tag    <= start && !tag_ok;
             count_drop_cap    <= start && tag_ok && cap_drop;
-            count_oversize    <= cut;
+            count_oversize    <= q_valid && !q_sof && frame_drop && (frame_words == 8'd250);
             count_frame_error <= (start && (frame_open || frame_drop)) || (q_valid && !q_sof && !frame_open && !frame_drop);
             if (start) begin
                 frame_open  <= admit && !q_eof;
@@ -206,8 +210,15 @@
                 if (cut) begin
                     frame_drop <= 1'b1;
                 end
-            end else if (q_valid && frame_drop && q_eof) begin
-                frame_drop <= 1'b0;
+            end else if (q_valid && frame_drop) begin
+                // a cut frame keeps its count of 250 words, so the first word that continues it
+                // counts OVERSIZE, and once only
+                if (frame_words == 8'd250) begin
+                    frame_words <= 8'd251;
+                end
+                if (q_eof) begin
+                    frame_drop <= 1'b0;
+                end
             end
         end
     end
@@ -292,7 +303,6 @@
     reg       c_first;
     reg [7:0] c_onu;
     reg       c_held;
-    reg [7:0] c_words;
 
     reg        gtail_valid;
     reg [7:0]  gtail_cell;
@@ -302,7 +312,6 @@
     wire new_cell   = s_valid && (s_sof || s_k == 2'd0);
 
     assign alloc_take = new_cell;
-    assign alloc_held = s_held;
 
     wire [7:0] cell_now  = new_cell ? alloc_cell : c_cell;
     wire       first_now = s_sof ? 1'b1 : (new_cell ? 1'b0 : c_first);
@@ -426,8 +435,11 @@
     assign hs_start        = start && tag_ok;
     assign hs_onu          = q_onu;
 
-    // frame byte count: full words, then the last word's bytes
-    wire [11:0] prev_bytes = {1'b0, c_words, 3'b000};
+    // frame byte count: full words, then the last word's bytes. A frame cut by a start is counted
+    // when the start is classified, a cycle ahead of its close, because a one-word frame can close
+    // together with it
+    wire        count_cut  = start && frame_open;
+    wire [11:0] cut_bytes  = {1'b0, frame_words, 3'b000};
     wire [11:0] last_bytes = {s_words - 8'd1, 3'b000} + {9'd0, s_bytes} + 12'd1;
 
     always @(posedge clk) begin
@@ -438,7 +450,6 @@
             c_first         <= 1'b0;
             c_onu           <= 8'd0;
             c_held          <= 1'b0;
-            c_words         <= 8'd0;
             gtail_valid     <= 1'b0;
             gtail_cell      <= 8'd0;
             gtail_entry     <= 24'd0;
@@ -452,11 +463,11 @@
             count_frame     <= 1'b0;
             count_bytes     <= 12'd0;
         end else begin
-            count_frame <= close_prev || close_last;
+            count_frame <= count_cut || close_last;
             if (close_last) begin
                 count_bytes <= last_bytes;
-            end else if (close_prev) begin
-                count_bytes <= prev_bytes;
+            end else if (count_cut) begin
+                count_bytes <= cut_bytes;
             end
 
             if (close_prev && !c_held) begin
@@ -475,7 +486,6 @@
                 c_first  <= first_now;
                 c_onu    <= s_onu;
                 c_held   <= s_held;
-                c_words  <= s_words;
                 if (close_last && !s_held) begin
                     gtail_valid <= 1'b1;
                     gtail_cell  <= cell_now;
--- a/rtl/port/psc_port.v
+++ b/rtl/port/psc_port.v
@@ -384,7 +384,7 @@
     wire        dec_room;
     wire [7:0]  alloc_cell;
     wire        alloc_take;
-    wire        alloc_held;
+    wire        held_next;
     wire        free_a_valid;
     wire [7:0]  free_a_cell;
     wire        free_a_held;
@@ -472,7 +472,7 @@
         .init_row         (init_row),
         .alloc_cell       (alloc_cell),
         .alloc_take       (alloc_take),
-        .alloc_held       (alloc_held),
+        .held_next        (held_next),
         .free_a_valid     (free_a_valid),
         .free_a_cell      (free_a_cell),
         .free_a_held      (free_a_held),
@@ -603,7 +603,7 @@
         .link_room         (link_room),
         .alloc_cell        (alloc_cell),
         .alloc_take        (alloc_take),
-        .alloc_held        (alloc_held),
+        .held_next         (held_next),
         .wr_valid          (wr_valid),
         .wr_bank           (wr_bank),
         .wr_row            (wr_row),
