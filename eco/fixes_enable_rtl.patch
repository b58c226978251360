--- a/rtl/ric_input.sv
+++ b/rtl/ric_input.sv
@@ -42,6 +42,7 @@
   logic [1:0]  skid_count_next;
   logic        stream_boundary;
   logic        stream_boundary_next;
+  logic        waiting;
   logic        push;
   logic        pop;
 
@@ -72,7 +73,8 @@
       skid_tail <= skid_tail ^ push;
       skid_count <= skid_count_next;
       stream_boundary <= stream_boundary_next;
-      dsp_ready <= config_valid && skid_count_next != 2'd2 && (config_enable || !stream_boundary_next);
+      dsp_ready <= config_valid && skid_count_next != 2'd2
+          && (config_enable || (!stream_boundary_next && !waiting));
     end
   end
 
@@ -144,7 +146,10 @@
     discard = discarding && skid_count != 2'd0;
     pop = (advance && !padding) || discard;
 
-    start = !active && !discarding && skid_count != 2'd0;
+    // A firing starts only while CTRL.ENABLE is 1, so that it takes the enable, interval and restart
+    // of one transfer. Beats taken before a transfer that clears ENABLE wait in the skid buffer.
+    waiting = !active && !discarding && skid_count != 2'd0;
+    start = waiting && config_enable;
     restart_now = restart_pending || config_apply
         || (config_interval != 16'd0 && since_restart >= config_interval);
   end
