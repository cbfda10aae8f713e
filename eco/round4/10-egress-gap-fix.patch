diff --git a/rtl/port/egress_path.v b/rtl/port/egress_path.v
--- a/rtl/port/egress_path.v
+++ b/rtl/port/egress_path.v
@@ -35,6 +35,7 @@
 
     input  wire            lr_grant,
     input  wire            link_ahead,
+    input  wire            link_near,
     input  wire            link_quiet,
     output wire            lr_valid,
     output wire            lr_urgent,
@@ -149,6 +150,9 @@
 
     reg  f_loading;
 
+    // the global reader on the last word of a frame, still without the next cell's entry
+    wire global_last_pre;
+
     // a chain read from the queue table goes to the lowest free drain reader, and a hand-over
     // to the lowest free one that no chain read is waiting for
     reg [DRAINS-1:0] read_pick;
@@ -455,6 +459,10 @@
             assign link_req[c]    = need_info || need_pre;
             assign link_target[c] = need_info ? at_cell : ahead;
 
+            if (c == GLOBAL) begin : last_pre
+                assign global_last_pre = need_pre && eof_c && last_w;
+            end
+
             // loads
             wire load_global = (c == GLOBAL) && gstart_valid;
 
@@ -740,10 +748,19 @@
     wire   wake_req       = wake_read_valid;
     wire link_open      = lr_grant && link_quiet;
 
-    // the first-cell reader's reads go ahead of queued link writes, which keeps the wake latency
-    assign lr_first_cell     = wake_req ? wake_read_head : link_target[FIRST];
+    // the first-cell reader's reads go ahead of queued link writes, which keeps the wake latency;
+    // while it is idle, the queue compare serves the global reader's cell
+    assign lr_first_cell     = wake_req ? wake_read_head : first_idle ? link_target[GLOBAL] : link_target[FIRST];
     assign link_take[FIRST]  = (link_open || link_ahead) && (wake_req || (!wake_read_valid && link_req[FIRST]));
 
+    // a frame's last cell can leave a single cycle for the next cell's entry, and the writes of
+    // a frame end with two entries and the next frame's start hold the port for three cycles, so
+    // on the last word the global reader's read goes ahead of them while the first-cell reader
+    // is idle. It waits while a held frame that starts a chain is stored, because a wake-up read
+    // of that chain's head must not find the head's entry held back behind it.
+    wire chain_head_stored = ing_active && ing_held && ing_chain_first;
+    wire global_urgent     = global_last_pre && first_idle && !wake_read_valid && !chain_head_stored && link_near && link_quiet;
+
     // then the global stream, then the drain readers, lowest first
     wire shared_open = link_open && !wake_req && !(link_req[FIRST] && !wake_read_valid);
 
@@ -762,7 +779,7 @@
     wire [DRAINS-1:0] drain_link_lowest = drain_link & (~drain_link + 1'b1);
     wire [7:0]        drain_link_target = link_chain[0];
 
-    assign link_take[GLOBAL] = shared_open && link_req[GLOBAL];
+    assign link_take[GLOBAL] = (shared_open && link_req[GLOBAL]) || global_urgent;
 
     generate
         for (e = 0; e < DRAINS; e = e + 1) begin : drain_link_take
@@ -770,8 +787,8 @@
         end
     endgenerate
 
-    assign lr_valid  = link_take[FIRST] || (shared_open && (link_req[GLOBAL] || (|drain_link)));
-    assign lr_urgent = link_take[FIRST];
+    assign lr_valid  = link_take[FIRST] || global_urgent || (shared_open && (link_req[GLOBAL] || (|drain_link)));
+    assign lr_urgent = link_take[FIRST] || global_urgent;
     assign lr_cell  = wake_req ? wake_read_head :
                       link_take[FIRST] ? link_target[FIRST] :
                       link_req[GLOBAL] ? link_target[GLOBAL] :
diff --git a/rtl/port/hold_queue.v b/rtl/port/hold_queue.v
--- a/rtl/port/hold_queue.v
+++ b/rtl/port/hold_queue.v
@@ -46,6 +46,7 @@
 
     output wire            lr_grant,
     output wire            link_ahead,
+    output wire            link_near,
     output wire            link_room,
     input  wire            lr_valid,
     input  wire            lr_urgent,
@@ -384,8 +385,10 @@
     // link memory: writes queue and go first, so a granted read sees every earlier write. A read
     // is granted beside a single write of its own cycle while nothing is queued, and that write
     // waits a cycle in the queue. A read of the first-cell reader goes ahead of the writes while
-    // at most LINK_LIMIT are queued and none is for its cell. Readers take the writes of a cycle
-    // from the write ports as they are issued.
+    // at most LINK_LIMIT are queued and none is for its cell. The global reader's read on the
+    // last word of a frame goes beside two writes while nothing is queued, or beside one write
+    // ahead of a single queued write for another cell. Readers take the writes of a cycle from
+    // the write ports as they are issued.
     localparam [3:0] LINK_LIMIT = 4'd6;
 
     reg [3:0]  link_depth;
@@ -445,6 +448,7 @@
 
     assign lr_grant   = !link_busy && !(lw_valid && lw2_valid);
     assign link_ahead = !link_busy || ((link_depth <= LINK_LIMIT) && (link_match == 6'd0));
+    assign link_near  = !link_busy || ((link_depth == 4'd1) && !link_match[0] && !(lw_valid && lw2_valid));
 
     // frames of 64 bytes and more never queue more than six writes, so the room only fails for
     // shorter ones. Past the limit no read is granted and the queue drains a write a cycle: the
diff --git a/rtl/port/psc_port.v b/rtl/port/psc_port.v
--- a/rtl/port/psc_port.v
+++ b/rtl/port/psc_port.v
@@ -412,6 +412,7 @@
     wire        link_quiet;
     wire        lr_grant;
     wire        link_ahead;
+    wire        link_near;
     wire        lr_urgent;
     wire [7:0]  lr_first_cell;
     wire        link_room;
@@ -503,6 +504,7 @@
         .lw2_entry        (lw2_entry),
         .lr_grant         (lr_grant),
         .link_ahead       (link_ahead),
+        .link_near        (link_near),
         .link_room        (link_room),
         .lr_valid         (lr_valid),
         .lr_urgent        (lr_urgent),
@@ -739,6 +741,7 @@
         .lw2_entry        (lw2_entry),
         .lr_grant         (lr_grant),
         .link_ahead       (link_ahead),
+        .link_near        (link_near),
         .link_quiet       (link_quiet),
         .lr_valid         (lr_valid),
         .lr_urgent        (lr_urgent),
