diff -ruN a/rtl/ric_regs.sv b/rtl/ric_regs.sv
--- a/rtl/ric_regs.sv
+++ b/rtl/ric_regs.sv
@@ -27,7 +27,7 @@
   input  logic        status_framing_changed
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h52494302;
+  localparam logic [31:0] IDENTIFICATION = 32'h52494303;
 
   typedef enum logic [3:0] {
     REG_ID         = 4'd0,
@@ -45,6 +45,7 @@
   logic [1:0]  interrupt_status;
   logic [1:0]  interrupt_enable;
   logic        mapped;
+  logic        read_only;
   logic        capture;
   logic        write;
   logic [3:0]  offset;
@@ -56,6 +57,7 @@
   assign offset = paddr[5:2];
   assign capture = psel && !(penable && pready);
   assign write = psel && penable && pwrite && pready && mapped;
+  assign read_only = offset == REG_ID || offset == REG_STATUS || offset == REG_PACKETS || offset == REG_FRAMING;
 
   always_comb begin
     read_value = '0;
@@ -81,7 +83,8 @@
 
   // The response is registered in the setup phase and in any access cycle that waits, so the
   // completing cycle drives prdata and pslverr straight from flops. An access begun while the
-  // registers are still in reset is answered from the first cycle after it.
+  // registers are still in reset is answered from the first cycle after it. A write to a read-only
+  // register writes nothing and ends with an error.
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
       pready <= 1'b0;
@@ -91,7 +94,7 @@
       pready <= 1'b1;
       if (capture) begin
         prdata <= read_value;
-        pslverr <= !mapped;
+        pslverr <= !mapped || (pwrite && read_only);
       end
     end
   end
