--- a/rtl/port/hold_queue.v
+++ b/rtl/port/hold_queue.v
@@ -74,7 +74,8 @@
     input  wire [7:0]      ic_onu,
     input  wire [7:0]      ic_cell,
     input  wire [5:0]      ic_info,
-    output wire            ops_room,
+    output wire [3:0]      ops_depth,
+    output wire            ops_take,
     output wire            dec_room,
     output reg             tread_valid,
     output reg  [7:0]      tread_tail,
@@ -614,10 +615,10 @@
 
     wire [3:0]  in_depth_next = ic_slot + {3'd0, ic_valid} - {3'd0, take_in};
 
-    // three ingress words can be on their way behind the next depth when the ready falls. Each
-    // starts at most one frame, and together they end at most four, so they carry at most seven
-    // operations, which fit behind a depth of one
-    assign ops_room = (in_depth_next <= 4'd1);
+    // the ingress judges its room from the depth with this cycle's operations and the take
+    // apart, because the take arrives late
+    assign ops_depth = ic_slot + {3'd0, ic_valid};
+    assign ops_take  = take_in;
 
     reg [24:0] in_landed [0:8];
     reg [7:0]  dec_landed [0:8];
--- a/rtl/port/ingress_path.v
+++ b/rtl/port/ingress_path.v
@@ -18,7 +18,8 @@
     input  wire [ONUS-1:0] chain_busy,
     input  wire            low_power_over,
     input  wire            cells_room,
-    input  wire            ops_room,
+    input  wire [3:0]      ops_depth,
+    input  wire            ops_take,
     input  wire            link_room,
 
     input  wire [7:0]      alloc_cell,
@@ -143,6 +144,7 @@
     end
 
     reg [2:0] defer_depth;
+    wire      ops_room;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -210,6 +212,26 @@
         end
     end
 
+    // room in the operation queue for the words still on their way: the word in the input
+    // register, the word taken at the pins in this cycle and one more that a high ready lets
+    // in. That last one can carry three operations, because a start while a held frame is open
+    // closes it, and a start with end of frame also ends its own frame.
+    wire open_after_q = q_valid ? (!q_eof && (q_sof || frame_open)) : frame_open;
+    wire long_frame   = (frame_words >= 8'd248);
+
+    wire [1:0] q_ops   = {1'b0, start && frame_open} + {1'b0, start} + {1'b0, q_valid && (q_eof || cut)};
+    wire [1:0] pin_ops = !take_word ? 2'd0 :
+                         in_sof     ? 2'd1 + {1'b0, open_after_q} + {1'b0, in_eof} :
+                                      {1'b0, in_eof || long_frame};
+
+    // eight entries less three for the last word, one more when the queue is taken from; the
+    // late take and pin flags only select among compares of the settled depth
+    wire [4:0] settled    = {1'b0, ops_depth} + {3'd0, q_ops};
+    wire [3:0] fits       = {settled <= 5'd2, settled <= 5'd3, settled <= 5'd4, settled <= 5'd5};
+    wire [3:0] fits_taken = {settled <= 5'd3, settled <= 5'd4, settled <= 5'd5, settled <= 5'd6};
+
+    assign ops_room = ops_take ? fits_taken[pin_ops] : fits[pin_ops];
+
     // store stage command
     reg        s_valid;
     reg        s_sof;
--- a/rtl/port/psc_port.v
+++ b/rtl/port/psc_port.v
@@ -379,7 +379,8 @@
     // hold buffer
     wire        low_power_over;
     wire        cells_room;
-    wire        ops_room;
+    wire [3:0]  ops_depth;
+    wire        ops_take;
     wire        dec_room;
     wire [7:0]  alloc_cell;
     wire        alloc_take;
@@ -528,7 +529,8 @@
         .ic_onu           (ic_onu),
         .ic_cell          (ic_cell),
         .ic_info          (ic_info),
-        .ops_room         (ops_room),
+        .ops_depth        (ops_depth),
+        .ops_take         (ops_take),
         .dec_room         (dec_room),
         .tread_valid      (tread_valid),
         .tread_tail       (tread_tail),
@@ -596,7 +598,8 @@
         .chain_busy        (chain_busy),
         .low_power_over    (low_power_over),
         .cells_room        (cells_room),
-        .ops_room          (ops_room),
+        .ops_depth         (ops_depth),
+        .ops_take          (ops_take),
         .link_room         (link_room),
         .alloc_cell        (alloc_cell),
         .alloc_take        (alloc_take),
