--- a/tb/ric_tb.sv
+++ b/tb/ric_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] INT_RATE = 12'h028;
   localparam logic [11:0] UNMAPPED[7] = '{12'h01c, 12'h02c, 12'h030, 12'h040, 12'h100, 12'h800, 12'hffc};
   localparam logic [11:0] READ_ONLY[4] = '{ID, STATUS, PACKETS, FRAMING};
-  localparam logic [31:0] ID_VALUE = 32'h52494303;
+  localparam logic [31:0] ID_VALUE = 32'h52494304;
 
   typedef enum int {PACE_FULL, PACE_NOMINAL, PACE_RANDOM} pace_t;
   typedef enum int {MAC_ALWAYS, MAC_RANDOM, MAC_TOGGLE, MAC_STALLS} mac_mode_t;
@@ -632,7 +632,7 @@
         add_event("INTERVAL write");
       end
       COMMAND: if (data[0] && strobe[0]) add_event("COMMAND.RESTART");
-      INT_ENABLE: shadow_int_enable = merge_strobe(shadow_int_enable, data, strobe) & 32'h3;
+      INT_ENABLE: shadow_int_enable = merge_strobe(shadow_int_enable, data, strobe) & 32'h7;
       default: ;
     endcase
     if (error && ((address & 12'hffc) inside {CTRL, INTERVAL, COMMAND, INT_STATUS, INT_ENABLE, INT_RATE}))
@@ -653,10 +653,17 @@
     if (data !== value) fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, value));
   endtask
 
+  // INT_STATUS.ERROR alone, since packets may set PACKET meanwhile
+  task automatic expect_error(input bit value, input string what);
+    logic [31:0] data;
+    apb_read(INT_STATUS, data);
+    if (data[2] !== value) fail($sformatf("INT_STATUS.ERROR reads %0b %s", data[2], what));
+  endtask
+
   // An access whose access phase ends at pclk edge 'at'. prdata is registered at the end of the setup
   // phase, so a read returns the value held after edge at - 2.
   task automatic apb_at(input longint at, input bit write, input logic [11:0] address, input logic [31:0] data,
-                        output logic [31:0] read_data, output logic error);
+                        output logic [31:0] read_data, output logic error, input bit failing = 0);
     do @(negedge pclk); while (pclk_edges < at - 2);
     if (pclk_edges != at - 2) fail($sformatf("bench late for an access at pclk edge %0d", at));
     psel = 1'b1;
@@ -672,7 +679,7 @@
     if (pready !== 1'b1) fail($sformatf("pready low in an access to 0x%03x", address));
     read_data = prdata;
     error = pslverr;
-    if (error) fail($sformatf("pslverr in an access to 0x%03x", address));
+    if (error !== failing) fail($sformatf("pslverr %0b in an access to 0x%03x", error, address));
     @(posedge pclk);
     #1;
     psel = 1'b0;
@@ -1274,6 +1281,31 @@
     if (irq !== 1'b0) fail("irq high after INT_STATUS was cleared");
   endtask
 
+  // A failing write to ID whose access phase ends at edge 'at' sets ERROR there, so a read of INT_STATUS
+  // set up in the next cycle returns it, and irq, with INT_ENABLE bit 2 set, rises at edge at + 1. A write
+  // of one that ends at edge at + 4 clears it, and irq falls at edge at + 5.
+  task automatic error_edges(input bit enabled, input string what);
+    logic [31:0] data;
+    logic error;
+    longint at;
+    int rises;
+    rises = irq_rises.size();
+    at = pclk_edges + 4;
+    apb_at(at, 1'b1, ID, 32'h0, data, error, 1'b1);
+    if (irq !== 1'b0) fail($sformatf("irq high in the cycle after a failing write %s", what));
+    apb_at(at + 2, 1'b0, INT_STATUS, 32'h0, data, error);
+    if (data[2] !== 1'b1) fail($sformatf("INT_STATUS.ERROR reads 0 in the transfer after a failing write %s", what));
+    if (enabled && (irq_rises.size() != rises + 1 || irq_rises[rises] != at + 1))
+      fail($sformatf("irq did not rise one edge after ERROR was set %s", what));
+    if (!enabled && irq_rises.size() != rises) fail($sformatf("irq rose after a failing write %s", what));
+    apb_at(at + 4, 1'b1, INT_STATUS, 32'h4, data, error);
+    if (irq !== enabled) fail($sformatf("irq %0b in the cycle after ERROR was cleared %s", irq, what));
+    wait_pclk_edge(at + 5);
+    if (irq !== 1'b0) fail($sformatf("irq high one edge after ERROR was cleared %s", what));
+    apb_at(at + 8, 1'b0, INT_STATUS, 32'h0, data, error);
+    if (data[2] !== 1'b0) fail($sformatf("INT_STATUS.ERROR reads 1 after a write of one %s", what));
+  endtask
+
   task automatic test_registers();
     int firing;
     logic [31:0] data;
@@ -1281,6 +1313,7 @@
     row_t row;
     longint taken_before;
     int packets_before;
+    longint at;
     pace = PACE_FULL;
     mac_mode = MAC_ALWAYS;
     scenes.setup();
@@ -1298,14 +1331,30 @@
     apb_expect(ID | 12'h3, ID_VALUE, "ID with paddr bits 1:0 set");
     if (irq !== 1'b0) fail("irq high after reset");
 
-    // unmapped addresses
+    // unmapped addresses, each access setting INT_STATUS.ERROR
     foreach (UNMAPPED[index]) begin
       apb_access(1'b1, UNMAPPED[index], 32'hffffffff, 4'hf, data, error);
       if (error !== 1'b1) fail($sformatf("no pslverr on a write to 0x%03x", UNMAPPED[index]));
+      apb_expect(INT_STATUS, 32'h4, $sformatf("INT_STATUS after a write to 0x%03x", UNMAPPED[index]));
+      apb_write(INT_STATUS, 32'h4);
+      apb_expect(INT_STATUS, 32'h0, "INT_STATUS after a write of one to ERROR");
       apb_access(1'b0, UNMAPPED[index], 32'h0, 4'h0, data, error);
       if (error !== 1'b1 || data !== 32'h0)
         fail($sformatf("read of 0x%03x gives 0x%08x, pslverr %0d", UNMAPPED[index], data, error));
-    end
+      apb_expect(INT_STATUS, 32'h4, $sformatf("INT_STATUS after a read of 0x%03x", UNMAPPED[index]));
+      apb_write(INT_STATUS, 32'h4, 4'h0);
+      apb_expect(INT_STATUS, 32'h4, "INT_STATUS after a write of one to ERROR with pstrb 0");
+      if (irq !== 1'b0) fail("irq high with INT_ENABLE at 0");
+      apb_write(INT_STATUS, 32'h4);
+    end
+    apb_expect(INT_STATUS, 32'h0, "INT_STATUS after a write of one to ERROR");
+
+    // ERROR and irq edges, with and without the enable
+    error_edges(1'b0, "with INT_ENABLE at 0");
+    apb_write(INT_ENABLE, 32'h4);
+    apb_expect(INT_ENABLE, 32'h4, "INT_ENABLE with bit 2 written");
+    error_edges(1'b1, "with INT_ENABLE bit 2 set");
+    apb_write(INT_ENABLE, 32'h0);
 
     // byte strobes on the RW fields
     apb_write(INTERVAL, 32'hffff_a5c3, 4'b0001);
@@ -1318,12 +1367,22 @@
     apb_write(INT_ENABLE, 32'hffff_fffd, 4'b1110);
     apb_expect(INT_ENABLE, 32'h0, "INT_ENABLE after a write without byte 0");
     apb_write(INT_ENABLE, 32'hffff_ffff, 4'b0001);
-    apb_expect(INT_ENABLE, 32'h3, "INT_ENABLE");
+    apb_expect(INT_ENABLE, 32'h7, "INT_ENABLE");
     apb_write(ID, 32'h0);
     apb_expect(ID, ID_VALUE, "ID after a write");
     apb_write(STATUS, 32'hffffffff);
     apb_write(PACKETS, 32'hffffffff);
     apb_expect(PACKETS, 32'h0, "PACKETS after a write");
+    apb_expect(INT_STATUS, 32'h4, "INT_STATUS after writes to read-only registers");
+    if (irq !== 1'b1) fail("irq low with INT_STATUS.ERROR set and enabled");
+    apb_write(INT_STATUS, 32'hffff_ffff, 4'b1110);
+    apb_expect(INT_STATUS, 32'h4, "INT_STATUS after a write without byte 0");
+    apb_write(INT_STATUS, 32'hffff_fffb);
+    apb_expect(INT_STATUS, 32'h4, "INT_STATUS after a write of zero to ERROR");
+    apb_write(INT_STATUS, 32'hffff_ffff);
+    apb_expect(INT_STATUS, 32'h0, "INT_STATUS after a write of ones");
+    repeat (2) @(negedge pclk);
+    if (irq !== 1'b0) fail("irq high after INT_STATUS.ERROR was cleared");
 
     // CONFIG_PENDING from the write until the acknowledge
     apb_write(CTRL, 32'h1);
@@ -1390,27 +1449,92 @@
     end
     wait_beats(BEATS + 8);
     packets_before = packets_total;
+    expect_error(1'b0, "while packets flow");
     foreach (READ_ONLY[index]) begin
       logic [31:0] value, read_back;
+      string what;
+      what = $sformatf("after a write to the read-only 0x%03x while packets flow", READ_ONLY[index]);
       apb_read(READ_ONLY[index], value);
       apb_write(READ_ONLY[index], ~value);
+      expect_error(1'b1, what);
+      apb_write(INT_STATUS, 32'hffff_ffff, 4'b1110);
+      expect_error(1'b1, {what, " and a write of ones without byte 0"});
+      apb_write(INT_STATUS, 32'h4);
+      expect_error(1'b0, {what, " and a write of one"});
       apb_write(READ_ONLY[index], ~value, 4'h0);
+      expect_error(1'b1, {what, " with pstrb 0"});
+      apb_write(INT_STATUS, 32'h4);
       apb_read(READ_ONLY[index], read_back);
       if (READ_ONLY[index] == PACKETS ? read_back < value || read_back > packets_total : read_back !== value)
         fail($sformatf("0x%03x reads 0x%08x after a write of 0x%08x, 0x%08x before", READ_ONLY[index], read_back,
                        ~value, value));
+      expect_error(1'b0, $sformatf("after reads of 0x%03x while packets flow", READ_ONLY[index]));
     end
     apb_writes('{CTRL, INTERVAL, COMMAND, INT_STATUS, INT_ENABLE, INT_RATE}, '{1, 0, 0, 0, 0, 0});
     apb_write(INT_ENABLE, 32'h3, 4'h0);
     apb_expect(INT_ENABLE, 32'h0, "INT_ENABLE after a write with pstrb 0");
+    expect_error(1'b0, "after writes to every writable register while packets flow");
     apb_access(1'b1, 12'h01c, 32'hffffffff, 4'hf, data, error);
     if (error !== 1'b1) fail("no pslverr on a write to 0x01c while packets flow");
+    expect_error(1'b1, "after a write to 0x01c while packets flow");
+    apb_write(INT_STATUS, 32'h4);
     apb_expect(ID, ID_VALUE, "ID while packets flow");
     apb_access(1'b0, 12'h040, 32'h0, 4'h0, data, error);
     if (error !== 1'b1 || data !== 32'h0)
       fail($sformatf("read of 0x040 gives 0x%08x, pslverr %0d, while packets flow", data, error));
+    expect_error(1'b1, "after a read of 0x040 while packets flow");
+    apb_write(INT_STATUS, 32'h4);
+
+    // ERROR and irq edges while packets flow
+    error_edges(1'b0, "while packets flow");
+    apb_write(INT_ENABLE, 32'h4);
+    error_edges(1'b1, "with INT_ENABLE bit 2 set while packets flow");
+    apb_write(INT_ENABLE, 32'h0);
+
+    // irq one edge after INT_ENABLE bit 2 is written with ERROR set
+    apb_write(FRAMING, 32'h0);
+    at = pclk_edges + 4;
+    apb_at(at, 1'b1, INT_ENABLE, 32'h4, data, error);
+    if (irq !== 1'b0) fail("irq high in the cycle after INT_ENABLE bit 2 was written");
+    wait_pclk_edge(at + 1);
+    if (irq !== 1'b1) fail("irq low one edge after INT_ENABLE bit 2 was written with ERROR set");
+    apb_at(at + 4, 1'b1, INT_ENABLE, 32'h0, data, error);
+    if (irq !== 1'b1) fail("irq low in the cycle after INT_ENABLE bit 2 was cleared");
+    wait_pclk_edge(at + 5);
+    if (irq !== 1'b0) fail("irq high one edge after INT_ENABLE bit 2 was cleared");
     if (packets_total == packets_before) fail("no packet arrived during the accesses");
 
+    // presetn while packets flow, with ERROR set and enabled and a failing write cut in its access phase
+    apb_write(INT_ENABLE, 32'h4);
+    repeat (2) @(negedge pclk);
+    if (irq !== 1'b1) fail("irq low with INT_STATUS.ERROR set and enabled while packets flow");
+    if (source.beats.size() == 0) fail("the firings ran out before presetn");
+    @(negedge pclk);
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = 1'b1;
+    paddr = PACKETS;
+    pwdata = 32'hffffffff;
+    pstrb = 4'hf;
+    @(negedge pclk);
+    penable = 1'b1;
+    #(pclk_half - 3.0);
+    fork
+      pulse_apb_reset(3);
+      begin
+        @(negedge presetn);
+        #0.5;
+        if (irq !== 1'b0 || pslverr !== 1'b0) fail("irq or pslverr high just after presetn fell with ERROR set");
+        psel = 1'b0;
+        penable = 1'b0;
+        pwrite = 1'b0;
+        pstrb = 4'h0;
+      end
+    join
+    expect_error(1'b0, "after presetn cut a failing write");
+    apb_expect(INT_ENABLE, 32'h0, "INT_ENABLE after presetn while packets flow");
+    if (irq !== 1'b0) fail("irq high after presetn while packets flow");
+
     // a read-only write in the first pclk cycle after presetn
     @(negedge pclk);
     pulse_apb_reset(3);
@@ -1418,7 +1542,9 @@
     if (pready !== 1'b0) fail("pready high in the first pclk cycle after presetn");
     apb_access(1'b1, STATUS, 32'hffffffff, 4'hf, data, error, 0);
     if (error !== 1'b1) fail("no pslverr on a write to STATUS in the first pclk cycle after presetn");
+    expect_error(1'b1, "after a write to STATUS in the first pclk cycle after presetn");
     apb_expect(STATUS, 32'h0, "STATUS after a write in the first pclk cycle after presetn");
+    apb_write(INT_STATUS, 32'h4);
     wait_idle();
     check_counters();
   endtask
