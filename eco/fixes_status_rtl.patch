--- a/rtl/ric_cdc.sv
+++ b/rtl/ric_cdc.sv
@@ -119,11 +119,14 @@
 
   // status, clk side
   // A transfer starts whenever the handshake is idle. Until the core holds a configuration, each
-  // one asks for a copy, and its change flags stay low because the bus may still be unknown.
+  // one asks for a copy. The change flags stay low until then and in the first transfer after a core
+  // reset, because the bus may still be unknown or hold the counts from before the reset.
   logic        status_request;
   logic        status_acknowledge;
   logic        status_acknowledge_sync;
   logic        status_start;
+  logic [6:0]  status_hold;
+  logic        status_loaded;
   logic [31:0] bus_packets;
   logic [15:0] bus_framing;
   logic        bus_packets_changed;
@@ -137,14 +140,24 @@
     .data_out (status_acknowledge_sync)
   );
 
-  assign status_start = !status_request && !status_acknowledge_sync;
+  // After a core reset the bus is held for 96 cycles, three periods of the slowest pclk (400 ns). The
+  // pclk side can capture a request that the reset cut up to two pclk edges after rst_n falls, and the
+  // core must see the acknowledge of that capture before it starts a transfer, or it would take it as
+  // the acknowledge of the new one.
+  assign status_start = !status_request && !status_acknowledge_sync && status_hold == 7'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_request <= 1'b0;
+      status_hold <= 7'd96;
+      status_loaded <= 1'b0;
     end else begin
+      if (status_hold != 7'd0) begin
+        status_hold <= status_hold - 7'd1;
+      end
       if (status_start) begin
         status_request <= 1'b1;
+        status_loaded <= 1'b1;
       end else if (status_acknowledge_sync) begin
         status_request <= 1'b0;
       end
@@ -155,8 +168,8 @@
     if (status_start) begin
       bus_packets <= packets_sent;
       bus_framing <= framing_errors;
-      bus_packets_changed <= config_valid && packets_sent != bus_packets;
-      bus_framing_changed <= config_valid && framing_errors != bus_framing;
+      bus_packets_changed <= config_valid && status_loaded && packets_sent != bus_packets;
+      bus_framing_changed <= config_valid && status_loaded && framing_errors != bus_framing;
       bus_copy <= !config_valid;
     end
   end
