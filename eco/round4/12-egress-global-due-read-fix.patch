--- a/rtl/port/egress_path.v
+++ b/rtl/port/egress_path.v
@@ -36,6 +36,7 @@
     input  wire            lr_grant,
     input  wire            link_ahead,
     input  wire            link_near,
+    input  wire            link_idle,
     input  wire            link_quiet,
     output wire            lr_valid,
     output wire            lr_urgent,
@@ -150,8 +151,9 @@
 
     reg  f_loading;
 
-    // the global reader on the last word of a frame, still without the next cell's entry
-    wire global_last_pre;
+    // the global reader on its cell's last word without the next cell's entry, and that next cell
+    wire       global_last_pre;
+    wire [7:0] global_ahead;
 
     // a chain read from the queue table goes to the lowest free drain reader, and a hand-over
     // to the lowest free one that no chain read is waiting for
@@ -460,7 +462,8 @@
             assign link_target[c] = need_info ? at_cell : ahead;
 
             if (c == GLOBAL) begin : last_pre
-                assign global_last_pre = need_pre && eof_c && last_w;
+                assign global_last_pre = need_pre && last_w;
+                assign global_ahead    = ahead;
             end
 
             // loads
@@ -749,17 +752,22 @@
     wire link_open      = lr_grant && link_quiet;
 
     // the first-cell reader's reads go ahead of queued link writes, which keeps the wake latency;
-    // while it is idle, the queue compare serves the global reader's cell
-    assign lr_first_cell     = wake_req ? wake_read_head : first_idle ? link_target[GLOBAL] : link_target[FIRST];
+    // while it is idle, the queue compare serves the global reader's next cell
+    assign lr_first_cell     = wake_req ? wake_read_head : first_idle ? global_ahead : link_target[FIRST];
     assign link_take[FIRST]  = (link_open || link_ahead) && (wake_req || (!wake_read_valid && link_req[FIRST]));
 
-    // a frame's last cell can leave a single cycle for the next cell's entry, and the writes of
-    // a frame end with two entries and the next frame's start hold the port for three cycles, so
-    // on the last word the global reader's read goes ahead of them while the first-cell reader
-    // is idle. It waits while a held frame that starts a chain is stored, because a wake-up read
-    // of that chain's head must not find the head's entry held back behind it.
+    // a cell of one word leaves the global reader a single cycle for the next cell's entry, and
+    // the ingress's link writes of a frame end, a chain append or a deferred write can hold the
+    // port in that cycle, so on its cell's last word the global reader's read goes ahead of
+    // queued, same-cycle and deferred writes while the first-cell reader is idle and no queued
+    // write is for the next cell. Deferred writes are always for cells of held frames, which the
+    // global list never holds. The read waits while the head cell of a new chain is stored or its
+    // entry may still be queued, because a wake-up read of that head must find the entry in the
+    // memory.
     wire chain_head_stored = ing_active && ing_held && ing_chain_first;
-    wire global_urgent     = global_last_pre && first_idle && !wake_read_valid && !chain_head_stored && link_near && link_quiet;
+    wire head_pending      = chain_head_stored && ((ing_cell == ing_first) || !link_idle);
+    wire global_open       = first_idle && !wake_read_valid && !head_pending && link_near;
+    wire global_urgent     = global_last_pre && global_open;
 
     // then the global stream, then the drain readers, lowest first
     wire shared_open = link_open && !wake_req && !(link_req[FIRST] && !wake_read_valid);
--- a/rtl/port/hold_queue.v
+++ b/rtl/port/hold_queue.v
@@ -47,6 +47,7 @@
     output wire            lr_grant,
     output wire            link_ahead,
     output wire            link_near,
+    output wire            link_idle,
     output wire            link_room,
     input  wire            lr_valid,
     input  wire            lr_urgent,
@@ -385,10 +386,9 @@
     // link memory: writes queue and go first, so a granted read sees every earlier write. A read
     // is granted beside a single write of its own cycle while nothing is queued, and that write
     // waits a cycle in the queue. A read of the first-cell reader goes ahead of the writes while
-    // at most LINK_LIMIT are queued and none is for its cell. The global reader's read on the
-    // last word of a frame goes beside two writes while nothing is queued, or beside one write
-    // ahead of a single queued write for another cell. Readers take the writes of a cycle from
-    // the write ports as they are issued.
+    // at most LINK_LIMIT are queued and none is for its cell, and the global reader's read on its
+    // cell's last word while at most four are queued and none is for its next cell. Readers take
+    // the writes of a cycle from the write ports as they are issued.
     localparam [3:0] LINK_LIMIT = 4'd6;
 
     reg [3:0]  link_depth;
@@ -448,7 +448,8 @@
 
     assign lr_grant   = !link_busy && !(lw_valid && lw2_valid);
     assign link_ahead = !link_busy || ((link_depth <= LINK_LIMIT) && (link_match == 6'd0));
-    assign link_near  = !link_busy || ((link_depth == 4'd1) && !link_match[0] && !(lw_valid && lw2_valid));
+    assign link_near  = (link_depth <= 4'd4) && (link_match == 6'd0);
+    assign link_idle  = !link_busy;
 
     // frames of 64 bytes and more never queue more than six writes, so the room only fails for
     // shorter ones. Past the limit no read is granted and the queue drains a write a cycle: the
--- a/rtl/port/psc_port.v
+++ b/rtl/port/psc_port.v
@@ -413,6 +413,7 @@
     wire        lr_grant;
     wire        link_ahead;
     wire        link_near;
+    wire        link_idle;
     wire        lr_urgent;
     wire [7:0]  lr_first_cell;
     wire        link_room;
@@ -505,6 +506,7 @@
         .lr_grant         (lr_grant),
         .link_ahead       (link_ahead),
         .link_near        (link_near),
+        .link_idle        (link_idle),
         .link_room        (link_room),
         .lr_valid         (lr_valid),
         .lr_urgent        (lr_urgent),
@@ -742,6 +744,7 @@
         .lr_grant         (lr_grant),
         .link_ahead       (link_ahead),
         .link_near        (link_near),
+        .link_idle        (link_idle),
         .link_quiet       (link_quiet),
         .lr_valid         (lr_valid),
         .lr_urgent        (lr_urgent),
