diff -ruN a/rtl/ric.sv b/rtl/ric.sv
--- a/rtl/ric.sv
+++ b/rtl/ric.sv
@@ -41,6 +41,7 @@
   logic                   config_launch;
   logic                   ctrl_enable;
   logic [15:0]            ctrl_interval;
+  logic [3:0]             rate_shift;
   logic                   config_pending;
   logic [31:0]            status_packets;
   logic [15:0]            status_framing;
@@ -117,6 +118,7 @@
     .config_launch          (config_launch),
     .ctrl_enable            (ctrl_enable),
     .ctrl_interval          (ctrl_interval),
+    .rate_shift             (rate_shift),
     .config_pending         (config_pending),
     .status_packets         (status_packets),
     .status_framing         (status_framing),
@@ -132,6 +134,7 @@
     .config_launch          (config_launch),
     .ctrl_enable            (ctrl_enable),
     .ctrl_interval          (ctrl_interval),
+    .rate_shift             (rate_shift),
     .config_pending         (config_pending),
     .status_packets         (status_packets),
     .status_framing         (status_framing),
diff -ruN a/rtl/ric_cdc.sv b/rtl/ric_cdc.sv
--- a/rtl/ric_cdc.sv
+++ b/rtl/ric_cdc.sv
@@ -7,6 +7,7 @@
   input  logic        config_launch,
   input  logic        ctrl_enable,
   input  logic [15:0] ctrl_interval,
+  input  logic [3:0]  rate_shift,
   output logic        config_pending,
   output logic [31:0] status_packets,
   output logic [15:0] status_framing,
@@ -167,6 +168,13 @@
   logic        captured_packets_changed;
   logic        captured_framing_changed;
   logic        captured_copy;
+  logic [31:0] rate_mask;
+  logic        rate_step;
+
+  // PACKET is raised only when a bit of PACKETS at or above SHIFT changes. Both the held bus and
+  // the last captured count are stable here, so the test needs no flops of its own.
+  assign rate_mask = '1 << rate_shift;
+  assign rate_step = |((status_packets ^ bus_packets) & rate_mask);
 
   ric_sync u_status_request_sync (
     .clk      (pclk),
@@ -192,7 +200,7 @@
         status_acknowledge <= 1'b1;
         status_packets <= bus_packets;
         status_framing <= bus_framing;
-        captured_packets_changed <= bus_packets_changed;
+        captured_packets_changed <= bus_packets_changed && rate_step;
         captured_framing_changed <= bus_framing_changed;
         captured_copy <= bus_copy;
       end else if (!status_request_sync) begin
diff -ruN a/rtl/ric_regs.sv b/rtl/ric_regs.sv
--- a/rtl/ric_regs.sv
+++ b/rtl/ric_regs.sv
@@ -19,6 +19,7 @@
   output logic        config_launch,
   output logic        ctrl_enable,
   output logic [15:0] ctrl_interval,
+  output logic [3:0]  rate_shift,
   input  logic        config_pending,
   input  logic [31:0] status_packets,
   input  logic [15:0] status_framing,
@@ -26,7 +27,7 @@
   input  logic        status_framing_changed
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h52494301;
+  localparam logic [31:0] IDENTIFICATION = 32'h52494302;
 
   typedef enum logic [3:0] {
     REG_ID         = 4'd0,
@@ -37,7 +38,8 @@
     REG_PACKETS    = 4'd5,
     REG_FRAMING    = 4'd6,
     REG_INT_STATUS = 4'd8,
-    REG_INT_ENABLE = 4'd9
+    REG_INT_ENABLE = 4'd9,
+    REG_INT_RATE   = 4'd10
   } register_t;
 
   logic [1:0]  interrupt_status;
@@ -68,6 +70,7 @@
       REG_FRAMING: read_value[15:0] = status_framing;
       REG_INT_STATUS: read_value[1:0] = interrupt_status;
       REG_INT_ENABLE: read_value[1:0] = interrupt_enable;
+      REG_INT_RATE: read_value[3:0] = rate_shift;
       default: mapped = 1'b0;
     endcase
     if (paddr[11:6] != '0) begin
@@ -99,6 +102,7 @@
       ctrl_enable <= 1'b1;
       ctrl_interval <= '0;
       interrupt_enable <= '0;
+      rate_shift <= '0;
       config_launch <= 1'b0;
     end else begin
       config_launch <= 1'b0;
@@ -123,6 +127,9 @@
       if (write && offset == REG_INT_ENABLE && pstrb[0]) begin
         interrupt_enable <= pwdata[1:0];
       end
+      if (write && offset == REG_INT_RATE && pstrb[0]) begin
+        rate_shift <= pwdata[3:0];
+      end
     end
   end
 
