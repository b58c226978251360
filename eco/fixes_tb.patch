--- a/tb/ric_tb.sv
+++ b/tb/ric_tb.sv
@@ -10,6 +10,11 @@
   localparam realtime CONFIG_LATENCY = 2000.0;
   localparam int WINDOW_FIRINGS = 3;
   localparam int ERROR_LIMIT = 20;
+  localparam int LANE_RATE_FILL = 4;
+  localparam int LANE_RATE_SLACK = 16;
+  localparam realtime SWEEP_FIRST = -59.9;
+  localparam realtime SWEEP_STEP = 4.0;
+  localparam int SWEEP_TRIALS = 66;
 
   localparam logic [11:0] ID = 12'h000;
   localparam logic [11:0] CTRL = 12'h004;
@@ -155,6 +160,8 @@
   int standalone_restarts;
   realtime last_packet_time;
   realtime packet_times[$];
+  realtime packet_starts[$];
+  realtime frame_start;
   packet_decoder decoder;
   packet_encoder encoder;
 
@@ -173,6 +180,10 @@
   logic [31:0] shadow_int_enable;
 
   bit copy_blocked;
+  bit restart_forbidden;
+  int forbidden_restarts;
+  bit restart_required;
+  realtime pclk_stretch;
   int rst_high_cycles;
   int presetn_high_cycles;
 
@@ -242,8 +253,16 @@
     if ($value$plusargs("pclk_ns=%f", period)) begin end
     pclk_half = period / 2.0;
     pclk = 1'b0;
+    pclk_stretch = 0.0;
     #3.1;
-    forever #(pclk_half) pclk = !pclk;
+    forever begin
+      #(pclk_half) pclk = !pclk;
+      // a stretched low phase moves pclk against clk
+      if (!pclk && pclk_stretch > 0.0) begin
+        #(pclk_stretch);
+        pclk_stretch = 0.0;
+      end
+    end
   end
 
   // firings as the core must frame them
@@ -354,6 +373,13 @@
       return;
     end
     record = expected.pop_front();
+    if (restart_forbidden && header.restart) begin
+      note($sformatf("packet %0d carries the restart flag after CTRL.ENABLE was written 0", packet_number));
+      forbidden_restarts++;
+    end
+    if (restart_required && !header.restart)
+      fail($sformatf("packet %0d, the first after CTRL.ENABLE was written back to 1, is not a restart", packet_number));
+    restart_required = 0;
     if (header.framing != record.framing)
       fail($sformatf("packet %0d: framing flag %0d, expected %0d", packet_number, header.framing, record.framing));
     check_restart(record, header.restart);
@@ -392,6 +418,7 @@
     if (header.restart) restart_total++;
     last_packet_time = at;
     packet_times.push_back(at);
+    packet_starts.push_back(frame_start);
   endfunction
 
   function automatic void take_word(logic [31:0] data, logic last, realtime at);
@@ -411,6 +438,7 @@
         end
       end
     end
+    if (frame.size() == 0) frame_start = at;
     frame.push_back(data);
     if (!last) begin
       if (frame.size() > 3 + BUFFER_WORDS + 1) begin
@@ -624,6 +652,8 @@
     apb_access(1'b1, address, data, strobe, ignored, error);
     case (address & 12'hffc)
       CTRL: begin
+        // beats that wait in the skid buffer while ENABLE is 0 start their firing once ENABLE is back
+        if (!shadow_ctrl[0] && data[0] && strobe[0] && build_index > 0) build_first = $realtime + 0.001;
         shadow_ctrl = merge_strobe(shadow_ctrl, data, strobe) & 32'h1;
         add_event("CTRL write");
       end
@@ -833,6 +863,7 @@
     int firings;
     realtime span;
     real rate;
+    real worst;
     firings = 12;
     pace = PACE_FULL;
     mac_mode = MAC_ALWAYS;
@@ -846,9 +877,9 @@
     wait_idle();
     span = last_packet_time - first_beat_time;
     rate = real'(firings * CHANNELS) / (span / 1000.0);
-    $display("FIGURE throughput_msps %0.2f", rate);
+    worst = rate;
+    note($sformatf("random scenes at %0.2f MS/s", rate));
     $display("FIGURE cycles %0d", longint'(span / (2.0 * clk_half)));
-    if (rate < 16.0) fail($sformatf("sustained rate %0.2f MS/s is below 16 MS/s", rate));
 
     // once the pipeline is full each firing of escapes takes 64 samples of 16 cycles in every lane
     span = packet_times[firings - 1] - packet_times[1];
@@ -858,6 +889,18 @@
     if (rate * 2.0 * clk_half < 0.95 * 4.0 / 16.0 * 1000.0)
       fail($sformatf("lanes code %0.2f MS/s, more than 5%% below four samples every 16 cycles", rate));
     check_counters();
+
+    // Power is judged up to here, on the random scenes alone. The escapes with long carried runs
+    // follow, and the sustained rate is the lower of the two parts.
+    $display("FIGURE workload_random_end_ns %0.1f", $realtime);
+    beats_taken = 0;
+    test_lane_rate();
+    span = last_packet_time - first_beat_time;
+    rate = real'(vector_rows.size() * CHANNELS) / (span / 1000.0);
+    note($sformatf("escapes with carried runs at %0.2f MS/s", rate));
+    worst = rate < worst ? rate : worst;
+    $display("FIGURE throughput_msps %0.2f", worst);
+    if (worst < 16.0) fail($sformatf("sustained rate %0.2f MS/s is below 16 MS/s", worst));
   endtask
 
   task automatic test_images(int variant);
@@ -997,6 +1040,55 @@
     check_counters();
   endtask
 
+  // Every sample of lane_rate.hex is an escape whose bypass groups keep its lane's coder in long runs of
+  // one bits that end in carries. With beats at full rate and the MAC always ready the lanes set the pace,
+  // and a lane may take at most 16 cycles a sample and the coder's two flush cycles a segment. A packet is
+  // sent once its last lane has closed, so the firings are timed by their header words: the period from
+  // CRC word to CRC word also moves with the packet length. A close trails its segment's last bin by a
+  // few cycles that depend on what the packer still holds, so single periods vary around the rate. Every
+  // span of firings is therefore held to the rate, with one sample time for that variation.
+  task automatic test_lane_rate();
+    longint limit, cycles, longest, crc_cycles, crc_longest, excess, drift;
+    int periods;
+    pace = PACE_FULL;
+    mac_mode = MAC_ALWAYS;
+    packet_times.delete();
+    packet_starts.delete();
+    run_vectors("lane_rate", 0);
+    limit = (CHANNELS + LANES - 1) / LANES * 16 + 2;
+    if (packet_times.size() != vector_rows.size())
+      fail($sformatf("%0d packets for the %0d firings of lane_rate.hex", packet_times.size(), vector_rows.size()));
+
+    // periods once the pipeline is full, and the most that a span of them exceeds the rate by
+    longest = 0;
+    crc_longest = 0;
+    drift = 0;
+    periods = 0;
+    for (int index = LANE_RATE_FILL; index < packet_starts.size(); index++) begin
+      cycles = longint'((packet_starts[index] - packet_starts[index - 1]) / (2.0 * clk_half));
+      crc_cycles = longint'((packet_times[index] - packet_times[index - 1]) / (2.0 * clk_half));
+      longest = cycles > longest ? cycles : longest;
+      crc_longest = crc_cycles > crc_longest ? crc_cycles : crc_longest;
+      for (int first = LANE_RATE_FILL - 1; first < index; first++) begin
+        excess = longint'((packet_starts[index] - packet_starts[first]) / (2.0 * clk_half)) - (index - first) * limit;
+        drift = excess > drift ? excess : drift;
+      end
+      periods++;
+    end
+    $display("FIGURE lane_rate_limit_cycles %0d", limit);
+    $display("FIGURE lane_rate_mean_cycles %0.1f", periods > 0 ? (packet_starts[packet_starts.size() - 1] -
+             packet_starts[LANE_RATE_FILL - 1]) / (2.0 * clk_half) / periods : 0.0);
+    $display("FIGURE lane_rate_longest_cycles %0d", longest);
+    $display("FIGURE lane_rate_longest_crc_cycles %0d", crc_longest);
+    $display("FIGURE lane_rate_excess_cycles %0d", drift);
+    note($sformatf("longest 0xff run %0d bytes, longest carry %0d bits", encoder.longest_run, encoder.longest_carry));
+    if (periods < 20) fail($sformatf("only %0d firing periods measured", periods));
+    if (drift > LANE_RATE_SLACK)
+      fail($sformatf("a span of firings takes %0d cycles over %0d a firing, the longest period %0d cycles", drift,
+                     limit, longest));
+    check_counters();
+  endtask
+
   // The MAC stalls once packet P-1's CRC has been issued and the output queue is full, so packet P
   // waits in buffer 1 with its header not yet read. Meanwhile the lanes code firing P+1 into buffer 0
   // and all of firing P+2, whose record carries a framing error and must wait for packet P's header.
@@ -1549,6 +1641,186 @@
     check_counters();
   endtask
 
+  // CTRL.ENABLE at a firing boundary
+
+  // Stretches one low phase of pclk so that a rising edge falls at 'at', at least 100 ns ahead.
+  task automatic align_pclk(realtime at);
+    realtime span;
+    int periods;
+    @(posedge pclk);
+    span = at - $realtime - 2.0 * pclk_half;
+    if (span < 4.0 * pclk_half) fail($sformatf("bench late to align pclk with %0.3f ns", at));
+    periods = int'($floor(span / (2.0 * pclk_half)));
+    #0.5 pclk_stretch = span - periods * 2.0 * pclk_half;
+  endtask
+
+  // a write of CTRL whose access phase ends at the pclk edge at 'at'
+  task automatic write_ctrl_at(realtime at, logic [31:0] value);
+    do @(negedge pclk); while ($realtime < at - 3.0 * pclk_half - 0.01);
+    if ($realtime > at - 3.0 * pclk_half + 0.01) fail($sformatf("bench late for a CTRL write at %0.3f ns", at));
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = 1'b1;
+    paddr = CTRL;
+    pwdata = value;
+    pstrb = 4'hf;
+    @(negedge pclk);
+    penable = 1'b1;
+    @(posedge pclk);
+    if ($realtime < at - 0.01 || $realtime > at + 0.01 || pready !== 1'b1)
+      fail($sformatf("CTRL write ended at %0.3f ns, not at %0.3f ns", $realtime, at));
+    shadow_ctrl = value & 32'h1;
+    add_event("CTRL write");
+    restart_forbidden = !value[0];
+    #1;
+    psel = 1'b0;
+    penable = 1'b0;
+    pwrite = 1'b0;
+    pstrb = 4'h0;
+  endtask
+
+  // Each trial starts from a stop with nothing queued, so that P's first beat is taken as soon as
+  // CTRL.ENABLE is written back to 1 and F's first beat 'lead' ns after it. CTRL.ENABLE is then written 0
+  // so that the write ends 'offset' ns before the edge that takes F's first beat. P takes the restart of
+  // the first write, so F-1 goes out as an ordinary packet. A calibration trial measures the lead and
+  // writes in mid-F. What the stop leaves queued goes out at the start of the next trial.
+  task automatic boundary_trial(row_t row, bit calibrate, realtime offset, inout realtime lead, output bit coded,
+                                output bit moved, output bit flagged);
+    pace_t trial_pace;
+    longint taken_start, taken_write, last, limit;
+    int position, allowed, quiet, restarts_before;
+    realtime anchor, boundary, at, first_beat;
+    coded = 0;
+    moved = 0;
+    flagged = 0;
+
+    // leftovers, then the stop at idle
+    trial_pace = pace;
+    pace = PACE_FULL;
+    restart_forbidden = 0;
+    restart_required = 1;
+    apb_write(CTRL, 32'h1);
+    wait_idle();
+    apb_write(CTRL, 32'h0);
+    wait_ns(2000.0);
+    pace = trial_pace;
+    repeat (4) source.add_firing(row);
+
+    // P's beats pace themselves from its first, which has waited for a slot
+    wait_clk(2 * BEAT_PERIOD);
+    taken_start = beats_taken;
+    restart_required = 1;
+    apb_write(CTRL, 32'h1);
+    limit = cycle + 4000;
+    while (beats_taken == taken_start && cycle < limit) @(negedge clk);
+    if (beats_taken == taken_start || beats_taken - taken_start != build_index) begin
+      fail("P did not start after CTRL.ENABLE was written back to 1");
+      return;
+    end
+    anchor = build_first;
+
+    // the write, a tenth of a nanosecond off the clk edges (see test_enable_boundary)
+    if (calibrate) begin
+      limit = cycle + 8 * BEATS * BEAT_PERIOD;
+      while (beats_taken <= taken_start + 2 * BEATS && cycle < limit) @(negedge clk);
+      lead = build_first - anchor;
+      at = build_first + 3000.1;
+    end else begin
+      at = anchor + lead - offset;
+    end
+    boundary = anchor + lead;
+    if (at - $realtime > 400.0) #(at - $realtime - 400.0);
+    align_pclk(at);
+    restarts_before = forbidden_restarts;
+    write_ctrl_at(at, 32'h0);
+    taken_write = beats_taken;
+    position = build_index;
+    first_beat = beats_taken - taken_start > 2 * BEATS ? build_first : -1.0;
+
+    // the stream stops within one firing, the skid buffer holding at most two beats of the next
+    allowed = (position == 0 ? 0 : BEATS - position) + BEATS + 2;
+    limit = cycle + 4 * BEATS * BEAT_PERIOD;
+    last = beats_taken;
+    quiet = 0;
+    while (quiet < 400 && cycle < limit) begin
+      @(negedge clk);
+      quiet = beats_taken == last ? quiet + 1 : 0;
+      last = beats_taken;
+      if (first_beat < 0.0 && beats_taken - taken_start > 2 * BEATS) first_beat = build_first;
+    end
+    if (beats_taken - taken_write > allowed)
+      fail($sformatf("%0d beats taken after CTRL.ENABLE was written 0 %0.1f ns before a firing boundary, %0d allowed",
+                     beats_taken - taken_write, boundary - at, allowed));
+    if (dsp_ready !== 1'b0 || !beat_offered)
+      fail($sformatf("the stream did not stop after CTRL.ENABLE was written 0 %0.1f ns before a firing boundary",
+                     boundary - at));
+    while ((expected.size() > 0 || frame.size() > 0) && cycle < limit) @(negedge clk);
+    if (expected.size() > 0 || frame.size() > 0) fail("packets did not drain after the stop");
+    coded = beats_taken - taken_start >= 3 * BEATS;
+    moved = coded && !calibrate && (first_beat < boundary - 0.01 || first_beat > boundary + 0.01);
+    flagged = forbidden_restarts != restarts_before;
+  endtask
+
+  // Each rate sweeps the write from 60 ns after to 200 ns before the boundary. Every offset keeps a tenth
+  // of a nanosecond so that no pclk edge, and no bench step a nanosecond after one, lands on a clk edge:
+  // the simulator can then miss that clk edge in the SRAM models and read a buffer word wrong.
+  task automatic test_enable_boundary();
+    row_t row;
+    realtime lead, offset;
+    realtime range_low[3];
+    realtime range_high[3];
+    int counts[3];
+    int moves;
+    bit coded, moved, flagged;
+    string rate_name;
+    mac_mode = MAC_ALWAYS;
+    apb_write(INTERVAL, 0);
+    wait_ns(3000.0);
+    scenes.setup();
+    row = scenes.scene(0, 3);
+
+    for (int rate = 0; rate < 2; rate++) begin
+      pace = rate == 0 ? PACE_NOMINAL : PACE_FULL;
+      rate_name = rate == 0 ? "beats every 20 cycles" : "beats at full rate";
+      boundary_trial(row, 1, 0.0, lead, coded, moved, flagged);
+      if (!coded || flagged) fail($sformatf("%s: a CTRL write in mid-firing stopped or flagged its firing", rate_name));
+
+      // outcomes: F waited, F coded without the flag, F coded with the flag
+      foreach (counts[outcome]) begin
+        counts[outcome] = 0;
+        range_low[outcome] = 1.0e9;
+        range_high[outcome] = -1.0e9;
+      end
+      moves = 0;
+      for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+        int outcome;
+        offset = SWEEP_FIRST + SWEEP_STEP * trial;
+        boundary_trial(row, 0, offset, lead, coded, moved, flagged);
+        outcome = !coded ? 0 : flagged ? 2 : 1;
+        counts[outcome]++;
+        range_low[outcome] = offset < range_low[outcome] ? offset : range_low[outcome];
+        range_high[outcome] = offset > range_high[outcome] ? offset : range_high[outcome];
+        moves += int'(moved);
+      end
+      note($sformatf("%s: F waited after writes %0.1f to %0.1f ns before its first beat (%0d trials)", rate_name,
+                     range_low[0], range_high[0], counts[0]));
+      note($sformatf("%s: F was coded after writes %0.1f to %0.1f ns (%0d trials, %0d with its first beat moved)",
+                     rate_name, range_low[1], range_high[1], counts[1], moves));
+      if (counts[2] > 0)
+        fail($sformatf("%s: F was flagged restart after writes %0.1f to %0.1f ns before its first beat (%0d trials)",
+                       rate_name, range_low[2], range_high[2], counts[2]));
+      if (counts[0] == 0 || counts[0] == SWEEP_TRIALS)
+        fail($sformatf("%s: the sweep did not cross the firing boundary", rate_name));
+    end
+
+    // the last firings go out after ENABLE is back
+    restart_forbidden = 0;
+    restart_required = 1;
+    apb_write(CTRL, 32'h1);
+    wait_idle();
+    check_counters();
+  endtask
+
 
   // INT_RATE
 
@@ -1920,6 +2192,8 @@
     #(clk_half * 0.4) rst_n = 1'b1;
     last_end = $realtime;
     wait_first_word();
+    // the first status transfer starts 96 cycles after the core reset synchronizer releases
+    wait_clk(98);
     wait_pclk_edge(pclk_edges + 4 * status_period);
     apb_reads('{PACKETS, INT_STATUS}, values);
     set = irq_rises.size() > rises;
@@ -1995,7 +2269,7 @@
     logic [31:0] writes[6];
     logic [3:0] strobes[6];
     int meets[14][5];
-    int transfers, sets, steps, inner, multiple, shift, reset_at, set_phase;
+    int transfers, sets, steps, inner, multiple, shift, reset_at;
     string what;
     logic [31:0] data;
     logic [31:0] values[$];
@@ -2101,18 +2375,13 @@
     foreach (meets[index]) if (!resets)
       meet_until_hit(meets[index][0], meets[index][1], meets[index][2], meets[index][3], meets[index][4] == 1);
 
-    // rst_n with a configuration transfer waiting, at each phase of the status handshake, then at the first
-    // phase that let the core take the transfer first with SHIFT 1 and PACKETS 1 and 3 before
-    set_phase = -1;
-    for (int trial = 0; resets && trial < status_period + 2 && (trial < status_period || set_phase >= 0); trial++) begin
-      count_packets(trial == status_period + 1 ? 3 : 1);
-      core_reset_in_flight(trial < status_period ? 0 : 1, trial < status_period ? trial : set_phase, set);
-      if (set && set_phase < 0) set_phase = trial;
-      if (trial == status_period + 1 && !set)
-        fail($sformatf("rst_n %0d edges after a capture did not let the core take the transfer first again",
-                       set_phase));
+    // rst_n with a configuration transfer waiting, at each phase of the status handshake. The first status
+    // transfer after rst_n carries no change flag, so PACKETS falls to 0 without setting PACKET.
+    for (int trial = 0; resets && trial < status_period; trial++) begin
+      count_packets(1);
+      core_reset_in_flight(0, trial, set);
+      if (set) fail($sformatf("rst_n %0d edges after a capture, with a configuration transfer waiting, set PACKET", trial));
     end
-    if (resets && set_phase < 0) fail("no rst_n with a configuration transfer waiting set PACKET at SHIFT 0");
 
     // presetn with a new count on its way
     for (int trial = 0; resets && trial < 5; trial++) apb_reset_after_count(trial, trial == 3 ? -1 : 15);
@@ -2214,6 +2483,9 @@
     packets_checked = 0;
     reference_active = 0;
     copy_blocked = 0;
+    restart_forbidden = 0;
+    forbidden_restarts = 0;
+    restart_required = 0;
     rst_high_cycles = 0;
     presetn_high_cycles = 0;
     pclk_edges = 0;
@@ -2232,7 +2504,10 @@
     case (test_name)
       "workload": test_workload();
       "images": test_images(seed % 2 == 1 ? 1 : 2);
-      "restart": test_restart();
+      "restart": begin
+        test_enable_boundary();
+        test_restart();
+      end
       "bound": test_bound();
       "backpressure": test_backpressure();
       "core_reset": test_core_reset();
