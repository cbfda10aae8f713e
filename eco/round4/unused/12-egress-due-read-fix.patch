diff --git a/rtl/port/egress_path.v b/rtl/port/egress_path.v
--- a/rtl/port/egress_path.v
+++ b/rtl/port/egress_path.v
@@ -36,7 +36,10 @@ module egress_path #(
     input  wire            lr_grant,
     input  wire            link_ahead,
     input  wire            link_near,
+    input  wire            link_idle,
     input  wire            link_quiet,
+    output wire [7:0]      due_cell,
+    input  wire            due_clear,
     output wire            lr_valid,
     output wire            lr_urgent,
     output wire [7:0]      lr_first_cell,
@@ -150,8 +153,7 @@ module egress_path #(
 
     reg  f_loading;
 
-    // the global reader on the last word of a frame, still without the next cell's entry
-    wire global_last_pre;
+    wire link_due [0:READERS-1];
 
     // a chain read from the queue table goes to the lowest free drain reader, and a hand-over
     // to the lowest free one that no chain read is waiting for
@@ -459,9 +461,9 @@ module egress_path #(
             assign link_req[c]    = need_info || need_pre;
             assign link_target[c] = need_info ? at_cell : ahead;
 
-            if (c == GLOBAL) begin : last_pre
-                assign global_last_pre = need_pre && eof_c && last_w;
-            end
+            // a reader that sends on its cell's last word, or has reached a cell without its
+            // entry, needs its read in this cycle
+            assign link_due[c] = need_info || (need_pre && last_w);
 
             // loads
             wire load_global = (c == GLOBAL) && gstart_valid;
@@ -749,20 +751,39 @@ module egress_path #(
     wire link_open      = lr_grant && link_quiet;
 
     // the first-cell reader's reads go ahead of queued link writes, which keeps the wake latency;
-    // while it is idle, the queue compare serves the global reader's cell
-    assign lr_first_cell     = wake_req ? wake_read_head : first_idle ? link_target[GLOBAL] : link_target[FIRST];
+    // while it is idle, the queue compare serves the cell of a due read
+    assign lr_first_cell     = wake_req ? wake_read_head : first_idle ? due_target : link_target[FIRST];
     assign link_take[FIRST]  = (link_open || link_ahead) && (wake_req || (!wake_read_valid && link_req[FIRST]));
 
-    // a frame's last cell can leave a single cycle for the next cell's entry, and the writes of
-    // a frame end with two entries and the next frame's start hold the port for three cycles, so
-    // on the last word the global reader's read goes ahead of them while the first-cell reader
-    // is idle. It waits while a held frame that starts a chain is stored, because a wake-up read
-    // of that chain's head must not find the head's entry held back behind it.
+    // a due read goes ahead of the ingress's link writes, queued and deferred ones included
+    // unless they are for its cell, so that a reader never leaves a cell without the next one's
+    // entry. It waits while the head cell of a new chain is stored or its entry may still be
+    // queued, because a wake-up read of that head must find the entry in the memory.
+    wire [DRAINS-1:0] drain_due;
+    wire [7:0]        due_chain [0:DRAINS];
+
+    assign due_chain[DRAINS] = link_target[READERS - 1];
+
+    generate
+        for (e = 0; e < DRAINS; e = e + 1) begin : drain_due_request
+            assign drain_due[e] = link_due[DRAIN + e];
+            assign due_chain[e] = drain_due[e] ? link_target[DRAIN + e] : due_chain[e + 1];
+        end
+    endgenerate
+
+    wire [DRAINS-1:0] drain_due_lowest = drain_due & (~drain_due + 1'b1);
+    wire              global_due       = link_due[GLOBAL];
+    wire [7:0]        due_target       = global_due ? link_target[GLOBAL] : due_chain[0];
+
     wire chain_head_stored = ing_active && ing_held && ing_chain_first;
-    wire global_urgent     = global_last_pre && first_idle && !wake_read_valid && !chain_head_stored && link_near && link_quiet;
+    wire head_pending      = chain_head_stored && ((ing_cell == ing_first) || !link_idle);
+    wire urgent_open       = first_idle && !wake_read_valid && !head_pending && link_near;
+    wire due_take          = urgent_open && due_clear && (global_due || (|drain_due));
+
+    assign due_cell = due_target;
 
-    // then the global stream, then the drain readers, lowest first
-    wire shared_open = link_open && !wake_req && !(link_req[FIRST] && !wake_read_valid);
+    // otherwise the global stream, then the drain readers, lowest first
+    wire shared_open = link_open && !wake_req && !(link_req[FIRST] && !wake_read_valid) && !due_take;
 
     wire [DRAINS-1:0] drain_link;
     wire [7:0]        link_chain [0:DRAINS];
@@ -779,18 +800,20 @@ module egress_path #(
     wire [DRAINS-1:0] drain_link_lowest = drain_link & (~drain_link + 1'b1);
     wire [7:0]        drain_link_target = link_chain[0];
 
-    assign link_take[GLOBAL] = (shared_open && link_req[GLOBAL]) || global_urgent;
+    assign link_take[GLOBAL] = (shared_open && link_req[GLOBAL]) || (due_take && global_due);
 
     generate
         for (e = 0; e < DRAINS; e = e + 1) begin : drain_link_take
-            assign link_take[DRAIN + e] = shared_open && !link_req[GLOBAL] && drain_link_lowest[e];
+            assign link_take[DRAIN + e] = (shared_open && !link_req[GLOBAL] && drain_link_lowest[e])
+                                       || (due_take && !global_due && drain_due_lowest[e]);
         end
     endgenerate
 
-    assign lr_valid  = link_take[FIRST] || global_urgent || (shared_open && (link_req[GLOBAL] || (|drain_link)));
-    assign lr_urgent = link_take[FIRST] || global_urgent;
+    assign lr_valid  = link_take[FIRST] || due_take || (shared_open && (link_req[GLOBAL] || (|drain_link)));
+    assign lr_urgent = link_take[FIRST] || due_take;
     assign lr_cell  = wake_req ? wake_read_head :
                       link_take[FIRST] ? link_target[FIRST] :
+                      due_take ? due_target :
                       link_req[GLOBAL] ? link_target[GLOBAL] :
                                          drain_link_target;
 
diff --git a/rtl/port/hold_queue.v b/rtl/port/hold_queue.v
--- a/rtl/port/hold_queue.v
+++ b/rtl/port/hold_queue.v
@@ -47,6 +47,7 @@ module hold_queue #(
     output wire            lr_grant,
     output wire            link_ahead,
     output wire            link_near,
+    output wire            link_idle,
     output wire            link_room,
     input  wire            lr_valid,
     input  wire            lr_urgent,
@@ -385,10 +386,9 @@ module hold_queue #(
     // link memory: writes queue and go first, so a granted read sees every earlier write. A read
     // is granted beside a single write of its own cycle while nothing is queued, and that write
     // waits a cycle in the queue. A read of the first-cell reader goes ahead of the writes while
-    // at most LINK_LIMIT are queued and none is for its cell. The global reader's read on the
-    // last word of a frame goes beside two writes while nothing is queued, or beside one write
-    // ahead of a single queued write for another cell. Readers take the writes of a cycle from
-    // the write ports as they are issued.
+    // at most LINK_LIMIT are queued and none is for its cell, and a due read of the global or a
+    // drain reader while at most four are queued and none is for its cell. Readers take the
+    // writes of a cycle from the write ports as they are issued.
     localparam [3:0] LINK_LIMIT = 4'd6;
 
     reg [3:0]  link_depth;
@@ -448,7 +448,8 @@ module hold_queue #(
 
     assign lr_grant   = !link_busy && !(lw_valid && lw2_valid);
     assign link_ahead = !link_busy || ((link_depth <= LINK_LIMIT) && (link_match == 6'd0));
-    assign link_near  = !link_busy || ((link_depth == 4'd1) && !link_match[0] && !(lw_valid && lw2_valid));
+    assign link_near  = (link_depth <= 4'd4) && (link_match == 6'd0);
+    assign link_idle  = !link_busy;
 
     // frames of 64 bytes and more never queue more than six writes, so the room only fails for
     // shorter ones. Past the limit no read is granted and the queue drains a write a cycle: the
diff --git a/rtl/port/ingress_path.v b/rtl/port/ingress_path.v
--- a/rtl/port/ingress_path.v
+++ b/rtl/port/ingress_path.v
@@ -38,6 +38,8 @@ module ingress_path #(
     output wire [7:0]      lw2_cell,
     output wire [23:0]     lw2_entry,
     output wire            link_quiet,
+    input  wire [7:0]      due_cell,
+    output wire            due_clear,
 
     output wire            ia_valid,
     output wire [2:0]      ia_kind,
@@ -393,6 +395,19 @@ module ingress_path #(
 
     assign link_quiet = (defer_depth == 3'd0) && !defer_push_a && !defer_push_b;
 
+    // deferred writes for the cell of a due egress read, which must not go ahead of them
+    wire [3:0] defer_hit;
+
+    genvar h;
+
+    generate
+        for (h = 0; h < 4; h = h + 1) begin : defer_compare
+            assign defer_hit[h] = (defer_depth > h) && (defer_queue[h][31:24] == due_cell);
+        end
+    endgenerate
+
+    assign due_clear = (defer_hit == 4'd0) && !(defer_push_a && c_cell == due_cell) && !(defer_push_b && tread_tail == due_cell);
+
     assign gstart_valid = new_global && !merge_link && g_parked;
 
     // the frame being stored ends in this cycle
diff --git a/rtl/port/psc_port.v b/rtl/port/psc_port.v
--- a/rtl/port/psc_port.v
+++ b/rtl/port/psc_port.v
@@ -410,9 +410,12 @@ module psc_port #(
     wire [7:0]  lw2_cell;
     wire [23:0] lw2_entry;
     wire        link_quiet;
+    wire [7:0]  due_cell;
+    wire        due_clear;
     wire        lr_grant;
     wire        link_ahead;
     wire        link_near;
+    wire        link_idle;
     wire        lr_urgent;
     wire [7:0]  lr_first_cell;
     wire        link_room;
@@ -505,6 +508,7 @@ module psc_port #(
         .lr_grant         (lr_grant),
         .link_ahead       (link_ahead),
         .link_near        (link_near),
+        .link_idle        (link_idle),
         .link_room        (link_room),
         .lr_valid         (lr_valid),
         .lr_urgent        (lr_urgent),
@@ -617,6 +621,8 @@ module psc_port #(
         .lw2_cell          (lw2_cell),
         .lw2_entry         (lw2_entry),
         .link_quiet        (link_quiet),
+        .due_cell          (due_cell),
+        .due_clear         (due_clear),
         .ia_valid          (ia_valid),
         .ia_kind           (ia_kind),
         .ia_onu            (ia_onu),
@@ -742,7 +748,10 @@ module psc_port #(
         .lr_grant         (lr_grant),
         .link_ahead       (link_ahead),
         .link_near        (link_near),
+        .link_idle        (link_idle),
         .link_quiet       (link_quiet),
+        .due_cell         (due_cell),
+        .due_clear        (due_clear),
         .lr_valid         (lr_valid),
         .lr_urgent        (lr_urgent),
         .lr_first_cell    (lr_first_cell),
