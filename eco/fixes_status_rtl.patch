--- a/rtl/ric_cdc.sv
+++ b/rtl/ric_cdc.sv
@@ -124,6 +124,7 @@
   logic        status_acknowledge;
   logic        status_acknowledge_sync;
   logic        status_start;
+  logic [6:0]  status_hold;
   logic [31:0] bus_packets;
   logic [15:0] bus_framing;
   logic        bus_packets_changed;
@@ -137,12 +138,20 @@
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
     end else begin
+      if (status_hold != 7'd0) begin
+        status_hold <= status_hold - 7'd1;
+      end
       if (status_start) begin
         status_request <= 1'b1;
       end else if (status_acknowledge_sync) begin
