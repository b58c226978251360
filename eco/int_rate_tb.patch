--- a/tb/ric_tb.sv
+++ b/tb/ric_tb.sv
@@ -20,7 +20,9 @@
   localparam logic [11:0] FRAMING = 12'h018;
   localparam logic [11:0] INT_STATUS = 12'h020;
   localparam logic [11:0] INT_ENABLE = 12'h024;
-  localparam logic [11:0] UNMAPPED[7] = '{12'h01c, 12'h028, 12'h02c, 12'h040, 12'h100, 12'h800, 12'hffc};
+  localparam logic [11:0] INT_RATE = 12'h028;
+  localparam logic [11:0] UNMAPPED[7] = '{12'h01c, 12'h02c, 12'h030, 12'h040, 12'h100, 12'h800, 12'hffc};
+  localparam logic [31:0] ID_VALUE = 32'h52494302;
 
   typedef enum int {PACE_FULL, PACE_NOMINAL, PACE_RANDOM} pace_t;
   typedef enum int {MAC_ALWAYS, MAC_RANDOM, MAC_TOGGLE, MAC_STALLS} mac_mode_t;
@@ -173,6 +175,39 @@
   int rst_high_cycles;
   int presetn_high_cycles;
 
+  // status transfers against pclk edges
+  class status_change;
+    logic [31:0] old_count;
+    logic [31:0] new_count;
+    longint low;
+    longint high;
+    bit flag;
+    int sets;
+  endclass
+
+  longint pclk_edges;
+  longint irq_rises[$];
+  logic irq_before;
+  int core_resets;
+  longint status_period;
+  longint status_capture;
+  longint rise_delay;
+  int tail_hold;
+  bit tail_held;
+  longint tail_release;
+  int release_lead;
+
+  status_change changes[$];
+  longint rate_edges[$];
+  int rate_values[$];
+  bit watch_stop;
+  int rate_plan[$];
+  logic [31:0] rate_plan_at[$];
+  logic [31:0] rate_counts[$];
+  int watch_core_resets;
+  longint watch_from;
+  int hold_words;
+
   // reporting
 
   function automatic void fail(string text);
@@ -398,6 +433,7 @@
   // core reset bookkeeping
 
   function automatic void core_reset_model();
+    core_resets++;
     build_index = 0;
     discarding = 0;
     expected.delete();
@@ -426,6 +462,13 @@
   endfunction
 
   function automatic void drive_mac_ready();
+    // packet held before its CRC word is issued
+    if (tail_hold > 0 && frame.size() >= 3 && frame.size() == packet_words(frame) - tail_hold) begin
+      tail_held = 1;
+      mac_ready = pclk_edges >= tail_release;
+      if (mac_ready) tail_hold = 0;
+      return;
+    end
     // a stall that starts with the last five words of packet tail_stall_packet issued and not taken
     if (tail_stall_count > 0) begin
       mac_ready = 1'b0;
@@ -511,6 +554,14 @@
     if (rst_n === 1'b1 && mac_valid === 1'b1 && mac_ready === 1'b1) take_word(mac_data, mac_last, $realtime + clk_half);
   end
 
+  always @(posedge pclk) if ($realtime > 0) pclk_edges++;
+
+  // irq rises, one edge after each INT_STATUS set
+  always @(negedge pclk) if ($realtime > 0) begin
+    if (irq === 1'b1 && irq_before !== 1'b1) irq_rises.push_back(pclk_edges);
+    irq_before = irq;
+  end
+
   always @(negedge pclk) if ($realtime > 0) begin
     if (presetn !== 1'b1) begin
       presetn_high_cycles = 0;
@@ -583,7 +634,7 @@
       INT_ENABLE: shadow_int_enable = merge_strobe(shadow_int_enable, data, strobe) & 32'h3;
       default: ;
     endcase
-    if (error && ((address & 12'hffc) inside {CTRL, INTERVAL, COMMAND, INT_STATUS, INT_ENABLE}))
+    if (error && ((address & 12'hffc) inside {CTRL, INTERVAL, COMMAND, INT_STATUS, INT_ENABLE, INT_RATE}))
       fail($sformatf("pslverr on a write to 0x%03x", address));
   endtask
 
@@ -599,6 +650,39 @@
     if (data !== value) fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, value));
   endtask
 
+  // An access whose access phase ends at pclk edge 'at'. prdata is registered at the end of the setup
+  // phase, so a read returns the value held after edge at - 2.
+  task automatic apb_at(input longint at, input bit write, input logic [11:0] address, input logic [31:0] data,
+                        output logic [31:0] read_data, output logic error);
+    do @(negedge pclk); while (pclk_edges < at - 2);
+    if (pclk_edges != at - 2) fail($sformatf("bench late for an access at pclk edge %0d", at));
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = write;
+    paddr = address;
+    pwdata = data;
+    pstrb = write ? 4'hf : 4'h0;
+    pprot = 3'($urandom);
+    @(negedge pclk);
+    penable = 1'b1;
+    #1;
+    if (pready !== 1'b1) fail($sformatf("pready low in an access to 0x%03x", address));
+    read_data = prdata;
+    error = pslverr;
+    if (error) fail($sformatf("pslverr in an access to 0x%03x", address));
+    @(posedge pclk);
+    #1;
+    psel = 1'b0;
+    penable = 1'b0;
+    pwrite = 1'b0;
+    pstrb = 4'h0;
+  endtask
+
+  // to the negedge after an edge, where pclk_edges has settled
+  task automatic wait_pclk_edge(longint at);
+    do @(negedge pclk); while (pclk_edges < at);
+  endtask
+
   // resets
 
   task automatic wait_clk(int count);
@@ -1095,7 +1179,7 @@
       #(pclk_half - 3.0);
       if (pready !== 1'b0) fail("pready high in the first pclk cycle after presetn");
       apb_access(1'b0, ID, 32'h0, 4'h0, data, error, 0);
-      if (data !== 32'h52494301 || error) fail($sformatf("ID reads 0x%08x just after presetn", data));
+      if (data !== ID_VALUE || error) fail($sformatf("ID reads 0x%08x just after presetn", data));
       apb_expect(INTERVAL, 0, "INTERVAL after presetn");
       apb_expect(CTRL, 1, "CTRL after presetn");
       apb_expect(INT_ENABLE, 0, "INT_ENABLE after presetn");
@@ -1118,7 +1202,7 @@
     // the first pclk edge after release
     @(negedge pclk);
     test_mode = 1'b1;
-    apb_expect(ID, 32'h52494301, "ID in test mode");
+    apb_expect(ID, ID_VALUE, "ID in test mode");
     pulse_apb_reset(2);
     @(posedge pclk);
     @(negedge pclk);
@@ -1198,7 +1282,7 @@
     scenes.setup();
 
     // reset values
-    apb_expect(ID, 32'h52494301, "ID");
+    apb_expect(ID, ID_VALUE, "ID");
     apb_expect(CTRL, 32'h1, "CTRL reset value");
     apb_expect(INTERVAL, 32'h0, "INTERVAL reset value");
     apb_expect(COMMAND, 32'h0, "COMMAND reset value");
@@ -1207,7 +1291,7 @@
     apb_expect(FRAMING, 32'h0, "FRAMING reset value");
     apb_expect(INT_STATUS, 32'h0, "INT_STATUS reset value");
     apb_expect(INT_ENABLE, 32'h0, "INT_ENABLE reset value");
-    apb_expect(ID | 12'h3, 32'h52494301, "ID with paddr bits 1:0 set");
+    apb_expect(ID | 12'h3, ID_VALUE, "ID with paddr bits 1:0 set");
     if (irq !== 1'b0) fail("irq high after reset");
 
     // unmapped addresses
@@ -1232,7 +1316,7 @@
     apb_write(INT_ENABLE, 32'hffff_ffff, 4'b0001);
     apb_expect(INT_ENABLE, 32'h3, "INT_ENABLE");
     apb_write(ID, 32'h0);
-    apb_expect(ID, 32'h52494301, "ID after a write");
+    apb_expect(ID, ID_VALUE, "ID after a write");
     apb_write(STATUS, 32'hffffffff);
     apb_write(PACKETS, 32'hffffffff);
     apb_expect(PACKETS, 32'h0, "PACKETS after a write");
@@ -1297,6 +1381,607 @@
   endtask
 
 
+  // INT_RATE
+
+  task automatic apb_writes(logic [11:0] addresses[$], logic [31:0] values[$]);
+    foreach (addresses[index]) apb_write(addresses[index], values[index]);
+  endtask
+
+  task automatic apb_reads(logic [11:0] addresses[$], output logic [31:0] values[$]);
+    values.delete();
+    foreach (addresses[index]) begin
+      logic [31:0] value;
+      apb_read(addresses[index], value);
+      values.push_back(value);
+    end
+  endtask
+
+  // PACKET rule
+  function automatic bit crosses(logic [31:0] old_count, logic [31:0] new_count, int shift);
+    return (old_count >> shift) != (new_count >> shift);
+  endfunction
+
+  // first capture at or after an edge
+  function automatic longint capture_from(longint at);
+    longint phase;
+    phase = (at - status_capture) % status_period;
+    if (phase < 0) phase += status_period;
+    return phase == 0 ? at : at + status_period - phase;
+  endfunction
+
+  // packet held before its CRC word
+  task automatic hold_packet(row_t row);
+    longint limit;
+    tail_hold = hold_words;
+    tail_held = 0;
+    tail_release = 64'h7fff_ffff_ffff_ffff;
+    source.add_firing(row);
+    limit = cycle + 20000;
+    while (!tail_held && cycle < limit) @(negedge clk);
+    if (!tail_held) fail("the packet to hold never came");
+    wait_clk(20);
+  endtask
+
+  // Captures repeat with a fixed period until a reset. Each held packet is let go one edge later than the
+  // last against that period, so the edges from release to irq rise shrink by one until a release misses a
+  // transfer and then grow by the period less one.
+  task automatic learn_status_schedule();
+    longint low_delay, high_delay, whole, rise, let_go, lag, last_lag, jump_go, jump_rise;
+    apb_writes('{INT_RATE, INT_STATUS, INT_ENABLE}, '{0, 1, 1});
+    low_delay = 0;
+    high_delay = 1000;
+    status_period = 0;
+    last_lag = -1;
+    for (int trial = 0; trial < 24 && (status_period == 0 || low_delay != high_delay); trial++) begin
+      logic [31:0] old_count, value;
+      logic error;
+      longint at, old_sample, new_sample;
+      int rises;
+      hold_packet(scenes.scene(trial, 3));
+      rises = irq_rises.size();
+      let_go = pclk_edges + 6;
+      if (trial >= 2) let_go = rise + (let_go - rise + whole - 1) / whole * whole + trial;
+      tail_release = let_go;
+
+      // back-to-back reads place the capture
+      at = let_go - 1;
+      new_sample = -1;
+      for (int read = 0; read < 40 && new_sample < 0; read++) begin
+        apb_at(at, 1'b0, PACKETS, 32'h0, value, error);
+        if (read == 0) old_count = value;
+        if (value == old_count) old_sample = at - 2;
+        else new_sample = at - 2;
+        at += 2;
+      end
+      while (irq_rises.size() == rises && pclk_edges < at + 40) @(posedge pclk);
+      if (new_sample < 0 || irq_rises.size() != rises + 1) begin
+        fail("a packet let go at SHIFT 0 did not make one transfer that set PACKET");
+        return;
+      end
+      if (trial == 1) whole = irq_rises[rises] - rise;
+      rise = irq_rises[rises];
+      lag = rise - let_go;
+      if (trial >= 3 && lag > last_lag) begin
+        status_period = lag - last_lag + 1;
+        jump_go = let_go;
+        jump_rise = rise;
+      end
+      last_lag = lag;
+      if (rise - new_sample > low_delay) low_delay = rise - new_sample;
+      if (rise - old_sample - 1 < high_delay) high_delay = rise - old_sample - 1;
+      apb_write(INT_STATUS, 1);
+      wait_idle();
+    end
+    if (low_delay != high_delay || status_period < 4) begin
+      fail($sformatf("status transfers: period %0d pclk cycles, irq %0d to %0d edges after a capture", status_period,
+                     low_delay, high_delay));
+      status_period = 8;
+      return;
+    end
+    rise_delay = low_delay;
+    status_capture = rise - rise_delay;
+
+    // release lead from the middle of the span that reaches the next capture
+    release_lead = jump_go - (jump_rise - rise_delay - status_period) + (status_period - 1) / 2;
+    note($sformatf("status transfers every %0d pclk cycles, irq rises %0d edges after the capture that sets PACKET",
+                   status_period, rise_delay));
+  endtask
+
+  // A held packet let go so that its count comes in the transfer captured at 'target', with a write of 'value'
+  // to INT_RATE (kind 0) or of one to INT_STATUS (kind 1) at target + offset. Reads of PACKETS before and after
+  // place the capture that took it.
+  task automatic meet_trial(int kind, int offset, int value, output bit hit);
+    logic [31:0] old_count, new_count, data;
+    logic error;
+    logic [31:0] values[$];
+    longint at, target, write_edge, capture, old_sample, new_sample;
+    int shift, rises;
+    bit expect_set, expect_bit;
+    hold_packet(scenes.scene(packet_number % 16, 3));
+    rises = irq_rises.size();
+    at = pclk_edges + 3;
+    new_sample = -1;
+
+    // INT_RATE, PACKETS, PACKETS after target - 6, the write, then PACKETS until the new count
+    for (int access = 0; access < 30 && (access < 5 || new_sample < 0); access++) begin
+      if (access == 2) begin
+        target = capture_from(at + 2 * status_period);
+        tail_release = target - status_period + release_lead;
+        write_edge = target + offset;
+        at = target - 4;
+      end
+      if (access == 3) at = write_edge;
+      if (access == 4) at = target + 5;
+      apb_at(at, access == 3, access == 0 || (access == 3 && kind == 0) ? INT_RATE : access == 3 ? INT_STATUS : PACKETS,
+             kind == 0 ? value : 1, data, error);
+      if (access == 0) shift = int'(data[3:0]);
+      if (access == 1) old_count = data;
+      if (access != 0 && access != 3) begin
+        if (data == old_count) old_sample = at - 2;
+        else if (new_sample < 0) begin
+          new_sample = at - 2;
+          new_count = data;
+        end
+      end
+      at += 2;
+    end
+    capture = capture_from(old_sample + 1);
+    hit = capture == target;
+    if (capture < target) hold_words++;
+    if (capture > target) release_lead--;
+    wait_pclk_edge(new_sample + 3 * status_period);
+    apb_reads('{INT_STATUS, INT_RATE}, values);
+
+    // judged with the SHIFT held before a write in the capture cycle
+    shift = kind == 0 && write_edge < capture ? value : shift;
+    expect_set = crosses(old_count, new_count, shift);
+    if (kind == 0) expect_bit = expect_set;
+    else expect_bit = expect_set && irq_rises.size() > rises && write_edge <= irq_rises[rises] - 1;
+    if (irq_rises.size() - rises != int'(expect_set))
+      fail($sformatf("PACKETS %0d to %0d at SHIFT %0d: %0d PACKET sets, expected %0d", old_count, new_count, shift,
+                     irq_rises.size() - rises, expect_set));
+    if (values[0][0] !== expect_bit)
+      fail($sformatf("INT_STATUS.PACKET %0d after PACKETS %0d to %0d at edge %0d with a write to 0x%03x at edge %0d",
+                     values[0][0], old_count, new_count, capture, kind == 0 ? INT_RATE : INT_STATUS, write_edge));
+    if (kind == 0 && values[1] != value) fail($sformatf("INT_RATE reads %0d after a write of %0d", values[1], value));
+    wait_idle();
+  endtask
+
+  // SHIFT written only where it differs, so that a trial starts from the last one's write
+  task automatic meet_state(int shift, bit packet_bit);
+    logic [11:0] addresses[$];
+    logic [31:0] values[$];
+    if (packet_bit) begin
+      apb_write(INT_RATE, 0);
+      source.add_firing(scenes.scene(packet_number % 16, 3));
+      wait_idle();
+      wait_pclk_edge(pclk_edges + 3 * status_period);
+    end
+    apb_reads('{INT_STATUS, INT_RATE}, values);
+    if (packet_bit && values[0][0] !== 1'b1) fail("INT_STATUS.PACKET not set by a packet at SHIFT 0");
+    if (!packet_bit) addresses.push_back(INT_STATUS);
+    if (values[1] != shift) addresses.push_back(INT_RATE);
+    values.delete();
+    foreach (addresses[index]) values.push_back(addresses[index] == INT_RATE ? shift : 1);
+    apb_writes(addresses, values);
+  endtask
+
+  task automatic meet_until_hit(int kind, int offset, int shift, int value, bit packet_bit);
+    bit hit;
+    for (int trial = 0; trial < 4; trial++) begin
+      meet_state(shift, packet_bit);
+      meet_trial(kind, offset, value, hit);
+      if (hit) return;
+    end
+    fail($sformatf("no trial met a capture with an access %0d cycles after it", offset));
+  endtask
+
+  // Each change of PACKETS is a transfer with a new count, captured after the last read of the old count
+  // sampled and no later than the first read of the new one.
+  task automatic watch_status();
+    logic [31:0] value, seen;
+    logic error;
+    longint at, sample;
+    int op;
+    at = pclk_edges + 3;
+    op = -1;
+    while (!watch_stop) begin
+      // clear, planned write, read, first read
+      op = op < 0 ? 3 : irq === 1'b1 && op != 0 ? 0 : rate_plan.size() > 0 && seen >= rate_plan_at[0] ? 1 : 2;
+      apb_at(at, op < 2, op == 0 ? INT_STATUS : op == 1 ? INT_RATE : PACKETS, op == 1 ? rate_plan[0] : 32'h1, value,
+             error);
+      if (op == 3) begin
+        seen = value;
+        watch_from = at - 2;
+      end
+      if (op == 1) begin
+        rate_edges.push_back(at);
+        rate_values.push_back(rate_plan.pop_front());
+        rate_counts.push_back(seen);
+        void'(rate_plan_at.pop_front());
+      end
+      if (op == 2 && value !== seen) begin
+        status_change change;
+        change = new();
+        change.old_count = seen;
+        change.new_count = value;
+        change.low = sample + 1;
+        change.high = at - 2;
+        change.flag = !(core_resets != watch_core_resets && value == 0);
+        change.sets = 0;
+        changes.push_back(change);
+        watch_core_resets = core_resets;
+      end
+      if (op >= 2) begin
+        seen = value;
+        sample = at - 2;
+      end
+      at += 2;
+    end
+    watch_stop = 0;
+  endtask
+
+  // SHIFT held in the cycle up to an edge
+  function automatic int shift_held(longint at, int first);
+    int shift;
+    shift = first;
+    foreach (rate_edges[index]) if (rate_edges[index] < at) shift = rate_values[index];
+    return shift;
+  endfunction
+
+  // An irq rise belongs to the last change captured rise_delay or more edges before it. A change to 0 after
+  // rst_n has its flag low.
+  task automatic judge_changes(int first_shift, string what, output int sets, output int steps, output int inner);
+    sets = 0;
+    steps = 0;
+    inner = 0;
+    foreach (irq_rises[index]) if (irq_rises[index] - rise_delay > watch_from) begin
+      int owner;
+      owner = -1;
+      foreach (changes[number]) if (changes[number].low <= irq_rises[index] - rise_delay) owner = number;
+      if (owner < 0) fail($sformatf("%s: irq rose at edge %0d with no transfer before it", what, irq_rises[index]));
+      else changes[owner].sets++;
+    end
+    foreach (changes[number]) begin
+      status_change change;
+      bit may_set, may_clear;
+      int shift;
+      change = changes[number];
+      may_set = 0;
+      may_clear = !change.flag;
+      for (longint at = change.low; at <= change.high; at++) begin
+        bit rule;
+        rule = crosses(change.old_count, change.new_count, shift_held(at, first_shift));
+        may_set = may_set || (change.flag && rule);
+        may_clear = may_clear || !rule;
+      end
+      shift = shift_held(change.high, first_shift);
+      if (change.sets > 1 || (change.sets == 1 && !may_set) || (change.sets == 0 && !may_clear))
+        fail($sformatf("%s: PACKETS %0d to %0d at SHIFT %0d, flag %0d, set PACKET %0d times", what, change.old_count,
+                       change.new_count, shift, change.flag, change.sets));
+      sets += change.sets;
+      if (change.flag && change.new_count - change.old_count >= 2) begin
+        steps++;
+        if (change.sets == 1 && (change.new_count & ((32'h1 << shift) - 1)) != 0) inner++;
+      end
+    end
+  endtask
+
+  // At an index in 'bunch' the packet waits for the next one to be coded, and both go just after a capture.
+  task automatic feed_rows(const ref row_t rows[$], input int bunch[$]);
+    for (int index = 0; index < rows.size(); index++) begin
+      if (index + 1 < rows.size() && index inside {bunch}) begin
+        wait_idle();
+        hold_packet(rows[index]);
+        source.add_firing(rows[index + 1]);
+        wait_beats(BEATS);
+        wait_clk(1000);
+        tail_release = capture_from(pclk_edges + 2) + 1;
+        index++;
+      end else begin
+        source.add_firing(rows[index]);
+      end
+    end
+  endtask
+
+  // firings with PACKETS watched
+  task automatic watch_rows(const ref row_t rows[$], input int bunch[$], input int first_shift, input int core_reset_at,
+                            input string what, output int transfers, output int sets, output int steps,
+                            output int inner);
+    changes.delete();
+    rate_edges.delete();
+    rate_values.delete();
+    rate_counts.delete();
+    watch_core_resets = core_resets;
+    fork
+      watch_status();
+    join_none
+    fork
+      feed_rows(rows, bunch);
+      if (core_reset_at >= 0) begin
+        longint limit;
+        limit = cycle + 100000;
+        while (packets_total < core_reset_at && cycle < limit) @(negedge clk);
+        pulse_core_reset();
+      end
+    join
+    wait_idle();
+    if (rate_plan.size() > 0) fail("PACKETS never reached the count of a planned INT_RATE write");
+    wait_pclk_edge(pclk_edges + 24);
+    watch_stop = 1;
+    while (watch_stop) @(posedge pclk);
+    transfers = changes.size();
+    judge_changes(first_shift, what, sets, steps, inner);
+    note($sformatf("%s: %0d transfers, %0d with two or more packets, %0d PACKET sets, %0d by a multiple inside a step",
+                   what, transfers, steps, sets, inner));
+  endtask
+
+  // packets at SHIFT 0, which place the captures again after a reset
+  task automatic count_packets(int count);
+    apb_writes('{INT_RATE, INT_STATUS, INT_ENABLE}, '{0, 1, 1});
+    for (int packet = 0; packet < count; packet++) begin
+      int rises;
+      rises = irq_rises.size();
+      source.add_firing(scenes.scene(packet_number % 16, 3));
+      wait_idle();
+      wait_pclk_edge(pclk_edges + 3 * status_period);
+      if (irq_rises.size() != rises + 1) fail("a packet at SHIFT 0 did not set PACKET once");
+      else status_capture = irq_rises[rises] - rise_delay;
+      apb_write(INT_STATUS, 1);
+    end
+  endtask
+
+  // rst_n for two clk cycles, 'phase' edges after a capture, with a CTRL write's transfer waiting
+  task automatic core_reset_in_flight(int shift, int phase, output bit set);
+    logic [31:0] count, data;
+    logic [31:0] values[$];
+    logic error;
+    longint target;
+    int rises;
+    count = packets_total;
+    apb_writes('{INT_RATE, INT_STATUS}, '{shift, 1});
+    rises = irq_rises.size();
+    target = capture_from(pclk_edges + 8);
+    apb_at(target - 1, 1'b1, CTRL, 32'h1, data, error);
+    add_event("CTRL write");
+    wait_pclk_edge(target + phase);
+    rst_n = 1'b0;
+    core_reset_model();
+    repeat (2) @(posedge clk);
+    #(clk_half * 0.4) rst_n = 1'b1;
+    last_end = $realtime;
+    wait_first_word();
+    wait_pclk_edge(pclk_edges + 4 * status_period);
+    apb_reads('{PACKETS, INT_STATUS}, values);
+    set = irq_rises.size() > rises;
+    if (values[0] != 0) fail($sformatf("PACKETS reads %0d after rst_n", values[0]));
+    if (irq_rises.size() > rises + 1 || (set && !crosses(count, 32'h0, shift)) || values[1][0] !== set)
+      fail($sformatf("rst_n with a transfer waiting, PACKETS %0d before, SHIFT %0d: %0d PACKET sets, INT_STATUS 0x%08x",
+                     count, shift, irq_rises.size() - rises, values[1]));
+    if (set) status_capture = irq_rises[rises] - rise_delay;
+    apb_write(INT_STATUS, 1);
+  endtask
+
+  // presetn just before the capture that brings a new count. The first access after release reads PACKETS,
+  // INT_STATUS or INT_RATE, or writes 'shift', or where that is negative a SHIFT at which the step from 0 to
+  // the new count sets PACKET and the step from the count before does not.
+  task automatic apb_reset_after_count(int first_access, int shift);
+    logic [31:0] count, data;
+    logic [31:0] values[$];
+    logic error;
+    longint at, target;
+    int rises, expect_shift;
+    bit from_old;
+    apb_writes('{INT_RATE, INT_STATUS, INT_ENABLE}, '{0, 1, 1});
+    rises = irq_rises.size();
+    source.add_firing(scenes.flat(1000 + 10 * first_access));
+    wait_idle();
+    wait_pclk_edge(pclk_edges + 3 * status_period);
+    if (irq_rises.size() != rises + 1) fail("a packet at SHIFT 0 did not set PACKET once");
+    else status_capture = irq_rises[rises] - rise_delay;
+    apb_write(INT_RATE, 15);
+    count = packets_total;
+    for (int candidate = 14; candidate > 0 && shift < 0; candidate--)
+      if ((count + 1) >> candidate != 0 && (count + 1) >> candidate == count >> candidate) shift = candidate;
+    if (shift < 0) shift = 15;
+    hold_packet(scenes.flat(1000 + 10 * first_access));
+    target = capture_from(pclk_edges + 2 * status_period);
+    tail_release = target - status_period + release_lead;
+    wait_pclk_edge(target - 1);
+    pulse_apb_reset(3);
+    #(pclk_half - 3.0);
+    if (pready !== 1'b0) fail("pready high in the first pclk cycle after presetn");
+    apb_access(first_access >= 3, first_access == 0 ? PACKETS : first_access == 1 ? INT_STATUS : INT_RATE, shift,
+               first_access >= 3 ? 4'h1 : 4'h0, data, error, 0);
+    if (error || (first_access < 3 && data !== 32'h0))
+      fail($sformatf("access %0d in the first cycle after presetn reads 0x%08x, pslverr %0d", first_access, data,
+                     error));
+
+    // the old count shows if the transfer after presetn had its flag low
+    at = pclk_edges + 3;
+    data = 32'h0;
+    from_old = 0;
+    for (int read = 0; read < 40 && data != count + 1; read++) begin
+      apb_at(at, 1'b0, PACKETS, 32'h0, data, error);
+      if (data == count) from_old = 1;
+      at += 2;
+    end
+    if (from_old) fail("the transfer that presetn met did not bring the new count");
+    expect_shift = first_access >= 3 ? shift : 0;
+    wait_idle();
+    wait_pclk_edge(pclk_edges + 3 * status_period);
+    apb_reads('{PACKETS, INT_STATUS, INT_RATE, INT_ENABLE}, values);
+    if (values[0] != count + 1 || values[1][0] !== crosses(from_old ? count : 32'h0, count + 1, expect_shift) ||
+        values[2] != expect_shift || values[3] != 0)
+      fail($sformatf("presetn, then %0d at SHIFT %0d: PACKETS %0d, INT_STATUS 0x%08x, INT_RATE %0d, INT_ENABLE %0d",
+                     count + 1, expect_shift, values[0], values[1], values[2], values[3]));
+  endtask
+
+  task automatic test_int_rate(bit resets);
+    row_t rows[$];
+    row_t feed[$];
+    int bunch[$];
+    int no_bunch[$];
+    logic [11:0] addresses[6];
+    logic [31:0] writes[6];
+    logic [3:0] strobes[6];
+    int meets[14][5];
+    int transfers, sets, steps, inner, multiple, shift, reset_at, set_phase;
+    string what;
+    logic [31:0] data;
+    logic [31:0] values[$];
+    logic error;
+    longint at;
+    bit set;
+    pace = PACE_FULL;
+    mac_mode = MAC_ALWAYS;
+    scenes.setup();
+    for (int firing = 0; firing < 16; firing++) begin
+      row_t row;
+      row = firing % 4 == 0 ? scenes.scene(firing, 3) : scenes.flat(2000 + 300 * firing);
+      rows.push_back(row);
+    end
+    bunch = '{2, 5, 9, 13};
+
+    // SHIFT in bits 3:0, written through byte 0
+    addresses = '{INT_RATE, INT_RATE, INT_RATE, INT_RATE | 12'h3, INT_RATE | 12'h2, INT_RATE};
+    writes = '{32'h0, 32'hffff_ffff, 32'hffff_fff6, 32'h0000_00f9, 32'hffff_ffff, 32'h0};
+    strobes = '{4'h0, 4'b1110, 4'b0001, 4'hf, 4'hf, 4'hf};
+    foreach (addresses[index]) if (!resets) begin
+      logic [31:0] value, expected;
+      if (index > 0) apb_write(addresses[index], writes[index], strobes[index]);
+      expected = index == 0 || index == 1 || index == 5 ? 32'h0 : index == 2 ? 32'h6 : index == 3 ? 32'h9 : 32'hf;
+      apb_read(addresses[index], value);
+      if (value !== expected)
+        fail($sformatf("INT_RATE reads 0x%08x after a write of 0x%08x with pstrb %b", value, writes[index],
+                       strobes[index]));
+    end
+
+    learn_status_schedule();
+
+    // Passes 0 to 2 run the same firings at SHIFT 0, 1 and 15, four pairs of packets each in one transfer.
+    // Pass 3 writes INT_RATE while packets flow, the highest SHIFT up to 6 whose next multiple is at most
+    // eight packets away and then 2. Passes 4 and 5 pulse presetn, and pass 6 pulses rst_n.
+    for (int pass = resets ? 4 : 0; pass < (resets ? 7 : 4); pass++) begin
+      shift = pass < 3 ? (pass == 2 ? 15 : pass) : pass == 5 ? 2 : pass == 6 ? 3 : 0;
+      what = pass < 3 ? $sformatf("SHIFT %0d", shift) : pass == 3 ? "INT_RATE written" :
+             pass == 6 ? "rst_n while packets flow" : $sformatf("presetn with SHIFT %0d", shift);
+      feed = pass == 4 || pass == 5 ? '{} : rows;
+      reset_at = pass == 6 ? packets_total + 10 : -1;
+      if (pass == 3) begin
+        multiple = 6;
+        while ((((packets_total >> multiple) + 1) << multiple) > packets_total + 8) multiple--;
+        rate_plan = '{multiple, 2};
+        rate_plan_at = '{packets_total, (((packets_total >> multiple) + 1) << multiple) + 1};
+      end
+      apb_write(INT_RATE, pass == 4 || pass == 5 ? 3 : shift);
+      if (pass == 4 || pass == 5) begin
+        foreach (rows[index]) if (index < 6) source.add_firing(rows[index]);
+        wait_beats(2 * BEATS + 20);
+        @(negedge pclk);
+        pulse_apb_reset(3);
+        #(pclk_half - 3.0);
+        if (pass == 5) apb_access(1'b1, INT_RATE, shift, 4'h1, data, error, 0);
+      end
+      apb_writes('{INT_STATUS, INT_ENABLE}, '{1, 1});
+      watch_rows(feed, pass < 3 ? bunch : no_bunch, shift, reset_at, what, transfers, sets, steps, inner);
+      if (pass == 0 && sets != transfers) fail($sformatf("%s: %0d sets for %0d transfers", what, sets, transfers));
+      if (pass < 3 && steps < 4) fail($sformatf("%s: %0d transfers brought two packets, not 4", what, steps));
+      if (pass == 1 && inner == 0) fail($sformatf("%s: no PACKET set by a multiple inside a step", what));
+      if ((pass == 4 || pass == 5) && transfers < 3) fail($sformatf("%s: %0d transfers", what, transfers));
+
+      // first interval after a write 1 to 2^SHIFT packets, later ones 2^SHIFT
+      foreach (rate_values[index]) begin
+        int previous;
+        previous = -1;
+        foreach (changes[number])
+          if (changes[number].low > rate_edges[index] && changes[number].sets > 0 &&
+              (index + 1 == rate_values.size() || changes[number].high < rate_edges[index + 1])) begin
+            multiple = ((changes[number].old_count >> rate_values[index]) + 1) << rate_values[index];
+            if (previous < 0) begin
+              note($sformatf("SHIFT %0d written at PACKETS %0d, first PACKET set at %0d", rate_values[index],
+                             rate_counts[index], multiple));
+              if (multiple - rate_counts[index] < 1 || multiple - rate_counts[index] > (1 << rate_values[index]))
+                fail($sformatf("first interval after SHIFT %0d was written is %0d packets", rate_values[index],
+                               multiple - rate_counts[index]));
+            end else if (multiple - previous != 1 << rate_values[index]) begin
+              fail($sformatf("PACKET set at %0d and then at %0d with SHIFT %0d", previous, multiple,
+                             rate_values[index]));
+            end
+            previous = multiple;
+          end
+        if (previous < 0) fail($sformatf("no PACKET set after SHIFT %0d was written", rate_values[index]));
+      end
+    end
+
+    // SHIFT and INT_ENABLE through rst_n
+    if (resets) begin
+      apb_reads('{INT_RATE, INT_ENABLE}, values);
+      if (values[0] != 3 || values[1] != 1)
+        fail($sformatf("INT_RATE %0d and INT_ENABLE %0d after rst_n, written 3 and 1", values[0], values[1]));
+    end
+
+    // writes around a capture as kind (0 INT_RATE, 1 INT_STATUS), edge against the capture, SHIFT before,
+    // value written and PACKET before
+    meets = '{'{0, 0, 0, 15, 0}, '{0, 0, 15, 0, 0}, '{0, -1, 0, 15, 0}, '{0, -1, 15, 0, 0}, '{0, 1, 0, 15, 0},
+              '{0, 1, 15, 0, 0}, '{1, 0, 0, 0, 0}, '{1, 0, 15, 0, 1}, '{1, 1, 0, 0, 0}, '{1, 1, 15, 0, 1},
+              '{1, 2, 0, 0, 0}, '{1, 2, 15, 0, 1}, '{1, -1, 0, 0, 0}, '{1, -1, 15, 0, 1}};
+    if (!resets && status_period < 6)
+      fail($sformatf("status transfers every %0d pclk cycles leave no room for the accesses around a capture",
+                     status_period));
+    foreach (meets[index]) if (!resets)
+      meet_until_hit(meets[index][0], meets[index][1], meets[index][2], meets[index][3], meets[index][4] == 1);
+
+    // rst_n with a configuration transfer waiting, at each phase of the status handshake, then at the first
+    // phase that let the core take the transfer first with SHIFT 1 and PACKETS 1 and 3 before
+    set_phase = -1;
+    for (int trial = 0; resets && trial < status_period + 2 && (trial < status_period || set_phase >= 0); trial++) begin
+      count_packets(trial == status_period + 1 ? 3 : 1);
+      core_reset_in_flight(trial < status_period ? 0 : 1, trial < status_period ? trial : set_phase, set);
+      if (set && set_phase < 0) set_phase = trial;
+      if (trial == status_period + 1 && !set)
+        fail($sformatf("rst_n %0d edges after a capture did not let the core take the transfer first again",
+                       set_phase));
+    end
+    if (resets && set_phase < 0) fail("no rst_n with a configuration transfer waiting set PACKET at SHIFT 0");
+
+    // presetn with a new count on its way
+    for (int trial = 0; resets && trial < 5; trial++) apb_reset_after_count(trial, trial == 3 ? -1 : 15);
+
+    // INT_STATUS.PACKET through rst_n
+    if (resets) begin
+      apb_write(INT_RATE, 0);
+      source.add_firing(rows[0]);
+    end
+    for (int reset = 0; resets && reset < 2; reset++) begin
+      if (reset == 1) pulse_core_reset();
+      wait_idle();
+      wait_pclk_edge(pclk_edges + 24);
+      apb_read(INT_STATUS, data);
+      if (data[0] !== 1'b1)
+        fail($sformatf("INT_STATUS.PACKET is 0 after a packet at SHIFT 0%s", reset ? " and rst_n" : ""));
+    end
+
+    // INT_RATE written and read in the first clk cycle after rst_n
+    for (int access = 0; resets && access < 2; access++) begin
+      @(posedge clk);
+      #2 rst_n = 1'b0;
+      core_reset_model();
+      at = pclk_edges + 4;
+      fork
+        begin
+          wait_pclk_edge(at - 1);
+          #(pclk_half - 3.0) rst_n = 1'b1;
+          last_end = $realtime;
+        end
+      join_none
+      apb_at(at, access == 0, INT_RATE, 32'h5, data, error);
+      if (access == 1 && data !== 32'h5) fail($sformatf("INT_RATE reads 0x%08x just after rst_n", data));
+      wait_first_word();
+    end
+    check_counters();
+  endtask
+
   // watchdog
 
   initial begin
@@ -1362,6 +2047,13 @@
     copy_blocked = 0;
     rst_high_cycles = 0;
     presetn_high_cycles = 0;
+    pclk_edges = 0;
+    core_resets = 0;
+    tail_hold = 0;
+    hold_words = 10;
+    status_period = 1;
+    status_capture = 0;
+    watch_stop = 0;
     foreach (build_samples[channel]) build_samples[channel] = 0;
     source = new();
     scenes = new();
@@ -1378,6 +2070,7 @@
       "apb_reset": test_apb_reset();
       "framing": test_framing();
       "registers": test_registers();
+      "int_rate", "int_rate_resets": test_int_rate(test_name == "int_rate_resets");
       default: fail({"unknown test ", test_name});
     endcase
     wait_idle();
