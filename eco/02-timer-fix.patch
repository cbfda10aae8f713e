diff --git a/rtl/port/timer_scan.v b/rtl/port/timer_scan.v
index 1aefbaf..82134f3 100644
--- a/rtl/port/timer_scan.v
+++ b/rtl/port/timer_scan.v
@@ -191,6 +191,20 @@ module timer_scan #(
         .value  ()
     );
 
+    // armings that a tick found pending go ahead of newer ones, so that each is written before
+    // the next tick and its deadline still counts from its own frame; an own-interval access
+    // still goes first, because its register access has a bounded number of wait states
+    wire [7:0] first_old;
+    wire       start_old;
+
+    first_one #(.WIDTH(ONUS)) u_first_old (
+        .bits   (arm_pending & arm_old),
+        .values ({ONUS{1'b0}}),
+        .any    (start_old),
+        .index  (first_old),
+        .value  ()
+    );
+
     wire [256:0] pending_padded = {{(257 - ONUS){1'b0}}, arm_pending};
     wire [256:0] old_padded     = {{(257 - ONUS){1'b0}}, arm_old};
     wire [256:0] due_padded     = {{(257 - ONUS){1'b0}}, arm_due};
@@ -232,7 +246,7 @@ module timer_scan #(
         end else if (choose) begin
             next_valid <= 1'b1;
             next_arm   <= start_own_arm || !start_own;
-            next_onu   <= (start_own_arm || start_own) ? own_onu : first_arm;
+            next_onu   <= (start_own_arm || start_own) ? own_onu : start_old ? first_old : first_arm;
         end else if (eng_select || own_raced) begin
             next_valid <= 1'b0;
         end
