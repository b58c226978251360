diff -ruN a/rtl/ric_regs.sv b/rtl/ric_regs.sv
--- a/rtl/ric_regs.sv
+++ b/rtl/ric_regs.sv
@@ -27,7 +27,7 @@
   input  logic        status_framing_changed
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h52494303;
+  localparam logic [31:0] IDENTIFICATION = 32'h52494304;
 
   typedef enum logic [3:0] {
     REG_ID         = 4'd0,
@@ -42,16 +42,16 @@
     REG_INT_RATE   = 4'd10
   } register_t;
 
-  logic [1:0]  interrupt_status;
-  logic [1:0]  interrupt_enable;
+  logic [2:0]  interrupt_status;
+  logic [2:0]  interrupt_enable;
   logic        mapped;
   logic        read_only;
   logic        capture;
   logic        write;
   logic [3:0]  offset;
   logic [31:0] read_value;
-  logic [1:0]  interrupt_set;
-  logic [1:0]  interrupt_clear;
+  logic [2:0]  interrupt_set;
+  logic [2:0]  interrupt_clear;
 
   // decode
   assign offset = paddr[5:2];
@@ -70,8 +70,8 @@
       REG_STATUS: read_value[0] = config_pending;
       REG_PACKETS: read_value = status_packets;
       REG_FRAMING: read_value[15:0] = status_framing;
-      REG_INT_STATUS: read_value[1:0] = interrupt_status;
-      REG_INT_ENABLE: read_value[1:0] = interrupt_enable;
+      REG_INT_STATUS: read_value[2:0] = interrupt_status;
+      REG_INT_ENABLE: read_value[2:0] = interrupt_enable;
       REG_INT_RATE: read_value[3:0] = rate_shift;
       default: mapped = 1'b0;
     endcase
@@ -128,7 +128,7 @@
         config_launch <= 1'b1;
       end
       if (write && offset == REG_INT_ENABLE && pstrb[0]) begin
-        interrupt_enable <= pwdata[1:0];
+        interrupt_enable <= pwdata[2:0];
       end
       if (write && offset == REG_INT_RATE && pstrb[0]) begin
         rate_shift <= pwdata[3:0];
@@ -137,8 +137,11 @@
   end
 
   // interrupt, a set wins over a clear in the same cycle
-  assign interrupt_set = {status_framing_changed, status_packets_changed};
-  assign interrupt_clear = (write && offset == REG_INT_STATUS && pstrb[0]) ? pwdata[1:0] : 2'b00;
+  // ERROR is set in every cycle in which pslverr is high. pslverr stays high from the access phase
+  // of a failing transfer to the setup phase of the next, and a clear needs a transfer that
+  // completes without error, so the two never meet.
+  assign interrupt_set = {pslverr, status_framing_changed, status_packets_changed};
+  assign interrupt_clear = (write && offset == REG_INT_STATUS && pstrb[0]) ? pwdata[2:0] : 3'b000;
 
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
