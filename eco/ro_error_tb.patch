--- a/tb/ric_tb.sv
+++ b/tb/ric_tb.sv
@@ -22,7 +22,8 @@
   localparam logic [11:0] INT_ENABLE = 12'h024;
   localparam logic [11:0] INT_RATE = 12'h028;
   localparam logic [11:0] UNMAPPED[7] = '{12'h01c, 12'h02c, 12'h030, 12'h040, 12'h100, 12'h800, 12'hffc};
-  localparam logic [31:0] ID_VALUE = 32'h52494302;
+  localparam logic [11:0] READ_ONLY[4] = '{ID, STATUS, PACKETS, FRAMING};
+  localparam logic [31:0] ID_VALUE = 32'h52494303;
 
   typedef enum int {PACE_FULL, PACE_NOMINAL, PACE_RANDOM} pace_t;
   typedef enum int {MAC_ALWAYS, MAC_RANDOM, MAC_TOGGLE, MAC_STALLS} mac_mode_t;
@@ -636,6 +637,8 @@
     endcase
     if (error && ((address & 12'hffc) inside {CTRL, INTERVAL, COMMAND, INT_STATUS, INT_ENABLE, INT_RATE}))
       fail($sformatf("pslverr on a write to 0x%03x", address));
+    if (!error && ((address & 12'hffc) inside {ID, STATUS, PACKETS, FRAMING}))
+      fail($sformatf("no pslverr on a write to the read-only 0x%03x", address));
   endtask
 
   task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
@@ -1277,6 +1280,7 @@
     logic error;
     row_t row;
     longint taken_before;
+    int packets_before;
     pace = PACE_FULL;
     mac_mode = MAC_ALWAYS;
     scenes.setup();
@@ -1378,6 +1382,45 @@
     apb_expect(INT_STATUS, 32'h0, "INT_STATUS after rst_n cleared the counters");
     if (irq !== 1'b0) fail("irq high after rst_n cleared the counters");
     apb_write(INT_ENABLE, 32'h0);
+
+    // every register while packets flow
+    for (firing = 0; firing < 8; firing++) begin
+      row = scenes.scene(firing + 5, 3);
+      source.add_firing(row);
+    end
+    wait_beats(BEATS + 8);
+    packets_before = packets_total;
+    foreach (READ_ONLY[index]) begin
+      logic [31:0] value, read_back;
+      apb_read(READ_ONLY[index], value);
+      apb_write(READ_ONLY[index], ~value);
+      apb_write(READ_ONLY[index], ~value, 4'h0);
+      apb_read(READ_ONLY[index], read_back);
+      if (READ_ONLY[index] == PACKETS ? read_back < value || read_back > packets_total : read_back !== value)
+        fail($sformatf("0x%03x reads 0x%08x after a write of 0x%08x, 0x%08x before", READ_ONLY[index], read_back,
+                       ~value, value));
+    end
+    apb_writes('{CTRL, INTERVAL, COMMAND, INT_STATUS, INT_ENABLE, INT_RATE}, '{1, 0, 0, 0, 0, 0});
+    apb_write(INT_ENABLE, 32'h3, 4'h0);
+    apb_expect(INT_ENABLE, 32'h0, "INT_ENABLE after a write with pstrb 0");
+    apb_access(1'b1, 12'h01c, 32'hffffffff, 4'hf, data, error);
+    if (error !== 1'b1) fail("no pslverr on a write to 0x01c while packets flow");
+    apb_expect(ID, ID_VALUE, "ID while packets flow");
+    apb_access(1'b0, 12'h040, 32'h0, 4'h0, data, error);
+    if (error !== 1'b1 || data !== 32'h0)
+      fail($sformatf("read of 0x040 gives 0x%08x, pslverr %0d, while packets flow", data, error));
+    if (packets_total == packets_before) fail("no packet arrived during the accesses");
+
+    // a read-only write in the first pclk cycle after presetn
+    @(negedge pclk);
+    pulse_apb_reset(3);
+    #(pclk_half - 3.0);
+    if (pready !== 1'b0) fail("pready high in the first pclk cycle after presetn");
+    apb_access(1'b1, STATUS, 32'hffffffff, 4'hf, data, error, 0);
+    if (error !== 1'b1) fail("no pslverr on a write to STATUS in the first pclk cycle after presetn");
+    apb_expect(STATUS, 32'h0, "STATUS after a write in the first pclk cycle after presetn");
+    wait_idle();
+    check_counters();
   endtask
 
 
