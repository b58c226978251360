diff -ruN a/rtl/ric.sv b/rtl/ric.sv
--- a/rtl/ric.sv
+++ b/rtl/ric.sv
@@ -73,7 +73,8 @@
   // lanes to packetizer
   logic [LANES-1:0]       write_valid;
   logic [LANES-1:0]       write_ready;
-  logic [LANES-1:0][6:0]  write_index;
+  logic [LANES-1:0][7:0]  write_index;
+  logic [LANES-1:0]       write_next;
   logic [LANES-1:0][31:0] write_data;
   logic [LANES-1:0]       close_valid;
   logic [LANES-1:0]       close_ready;
@@ -198,6 +199,7 @@
       .write_valid     (write_valid[lane]),
       .write_ready     (write_ready[lane]),
       .write_index     (write_index[lane]),
+      .write_next      (write_next[lane]),
       .write_data      (write_data[lane]),
       .close_valid     (close_valid[lane]),
       .close_ready     (close_ready[lane]),
@@ -216,6 +218,7 @@
     .write_valid      (write_valid),
     .write_ready      (write_ready),
     .write_index      (write_index),
+    .write_next       (write_next),
     .write_data       (write_data),
     .close_valid      (close_valid),
     .close_ready      (close_ready),
diff -ruN a/rtl/ric_lane.sv b/rtl/ric_lane.sv
--- a/rtl/ric_lane.sv
+++ b/rtl/ric_lane.sv
@@ -17,7 +17,8 @@
 
   output logic        write_valid,
   input  logic        write_ready,
-  output logic [6:0]  write_index,
+  output logic [7:0]  write_index,
+  output logic        write_next,
   output logic [31:0] write_data,
 
   output logic        close_valid,
@@ -74,8 +75,9 @@
   logic        pack_ready;
 
   // activity
-  // A segment is open from its first sample until its close. Segments of two firings can be open
-  // at once, because the next firing's samples enter before the packer has closed the last one.
+  // A segment is open from its first sample until its close. Segments of three firings can be open
+  // at once: the packer assembles the next segment while the last one's words are written, and the
+  // coder takes samples of the one after while the packer waits for that close.
   // The gate is also open during reset, so the lane's flops see a clock edge with the reset low. A
   // simulator that starts with the reset already low gives them no reset edge otherwise.
   logic [1:0]  open_segments;
@@ -211,6 +213,7 @@
     .write_valid     (write_valid),
     .write_ready     (write_ready),
     .write_index     (write_index),
+    .write_next      (write_next),
     .write_data      (write_data),
     .close_valid     (close_valid),
     .close_ready     (close_ready),
diff -ruN a/rtl/ric_packer.sv b/rtl/ric_packer.sv
--- a/rtl/ric_packer.sv
+++ b/rtl/ric_packer.sv
@@ -11,7 +11,8 @@
 
   output logic        write_valid,
   input  logic        write_ready,
-  output logic [6:0]  write_index,
+  output logic [7:0]  write_index,
+  output logic        write_next,
   output logic [31:0] write_data,
 
   output logic        close_valid,
@@ -20,7 +21,8 @@
 );
 
   localparam int ENTRIES = 3;
-  localparam int WORDS = 4;
+  localparam int WORDS = 2;
+  localparam int CLEARS = 4;
 
   typedef struct packed {
     logic       carry;
@@ -29,13 +31,21 @@
     logic       last;
   } entry_t;
 
-  typedef enum logic [2:0] {
-    PHASE_RUN,
-    PHASE_PENDING,
-    PHASE_PARTIAL,
-    PHASE_WORD,
-    PHASE_CLOSE
-  } phase_t;
+  typedef struct packed {
+    logic        segment;
+    logic [7:0]  index;
+    logic [31:0] data;
+  } word_t;
+
+  typedef struct packed {
+    logic       segment;
+    logic [7:0] next;
+    logic [7:0] last;
+  } clear_t;
+
+  function automatic logic [31:0] below(input logic [1:0] position);
+    return 32'((33'd1 << (6'd8 * 6'(position))) - 33'd1);
+  endfunction
 
   // input queue, room for the two transfers in flight after pack_ready falls
   entry_t      queue [ENTRIES];
@@ -44,33 +54,39 @@
   entry_t      head;
   logic        pop;
 
-  // bits, pending byte and run
+  // bits and pending byte
   logic [6:0]  partial;
   logic [2:0]  partial_count;
-  logic [7:0]  pending;
   logic        has_pending;
-  logic [9:0]  run;
-  logic        draining;
-  logic        drain_ones;
-  phase_t      phase;
+  logic        pending_in_held;
+  logic [1:0]  pending_position;
 
-  // word assembly and output queue
+  // word being assembled, and the held word with the pending byte or a segment's last word
   logic [23:0] word;
   logic [1:0]  byte_position;
-  logic [31:0] words [WORDS];
-  logic [1:0]  read_pointer;
-  logic [1:0]  write_pointer;
-  logic [2:0]  word_count;
-  logic [7:0]  written;
-
-  logic        byte_accept;
-  logic        byte_valid;
-  logic [7:0]  byte_data;
-  logic        word_push;
-  logic [31:0] word_data;
-  logic        word_pop;
+  logic [7:0]  word_index;
+  logic [31:0] held;
+  logic [7:0]  held_index;
+  logic        final_valid;
+
+  // segment end and close
+  logic        ending;
+  logic        segment_in;
+  logic        segment_out;
+  logic [7:0]  length;
+
+  // word queue and clears of carried runs
+  word_t       words [WORDS];
+  logic        read_pointer;
+  logic        write_pointer;
+  logic [1:0]  word_count;
+  clear_t      clears [CLEARS];
+  logic [2:0]  clear_count;
 
   // carry and new bits of the head entry
+  logic [6:0]  base_partial;
+  logic [2:0]  base_count;
+  logic        base_pending;
   logic        overflow;
   logic [6:0]  carried;
   logic [12:0] joined;
@@ -80,46 +96,144 @@
   logic [2:0]  remaining_count;
   logic [6:0]  remaining;
   logic        release_byte;
+  logic        run_byte;
+  logic        settle;
+  logic        word_complete;
+  logic        to_held;
+
+  // carried bytes and the last word
+  logic [7:0]  pending_byte;
+  logic [7:0]  pending_carried;
+  logic [31:0] carried_held;
+  logic [23:0] carried_word;
+  logic [23:0] inserted_word;
+  logic [31:0] last_word;
+  logic [7:0]  padded;
+  logic        last_needed;
+
+  // pushes
+  logic        held_push;
+  logic        run_push;
+  logic        clear_push;
+  logic        end_push;
+  logic        end_go;
+  logic        final_push;
+  logic        word_room;
+  logic        clear_room;
+  logic        word_push;
+  word_t       word_new;
+  clear_t      clear_new;
+
+  // output
+  logic        word_valid;
+  logic        word_pop;
+  logic        clear_serve;
+  logic        clear_done;
+  logic        old_words;
+  logic        old_clears;
+  logic        room_wait;
+  logic        held_back;
 
   always_comb begin
     head = queue[0];
-    byte_accept = !(byte_position == 2'd3 && word_count == 3'(WORDS));
-    pop = phase == PHASE_RUN && !draining && queue_count != 2'd0 && byte_accept;
+    word_room = word_count != 2'(WORDS);
+    clear_room = clear_count != 3'(CLEARS);
+
+    // the first entry of the next segment is popped in the cycle that ends the last one
+    base_partial = ending ? '0 : partial;
+    base_count = ending ? '0 : partial_count;
+    base_pending = !ending && has_pending;
 
-    overflow = head.carry && partial == 7'((8'd1 << partial_count) - 8'd1);
+    overflow = head.carry && base_partial == 7'((8'd1 << base_count) - 8'd1);
     if (!head.carry) begin
-      carried = partial;
+      carried = base_partial;
     end else if (overflow) begin
       carried = '0;
     end else begin
-      carried = partial + 7'd1;
+      carried = base_partial + 7'd1;
     end
     joined = (13'(carried) << head.count) | 13'(head.bits);
-    total = 4'(partial_count) + 4'(head.count);
+    total = 4'(base_count) + 4'(head.count);
     byte_complete = total >= 4'd8;
     new_byte = 8'(joined >> (total - 4'd8));
     remaining_count = byte_complete ? 3'(total - 4'd8) : 3'(total);
     remaining = 7'(joined & ((13'd1 << remaining_count) - 13'd1));
-    release_byte = byte_complete && has_pending && new_byte != 8'hff;
+    release_byte = byte_complete && base_pending && !overflow && new_byte != 8'hff;
+    run_byte = byte_complete && base_pending && !overflow && new_byte == 8'hff;
+    settle = overflow || release_byte;
+    word_complete = byte_complete && byte_position == 2'd3;
+    to_held = word_complete && (!run_byte || !pending_in_held);
+
+    // a carry adds one to the pending byte and clears every byte after it
+    pending_byte = 8'((pending_in_held ? held : {8'd0, word}) >> (6'd8 * 6'(pending_position)));
+    pending_carried = pending_byte + 8'd1;
+    carried_held = (held & below(pending_position)) | (32'(pending_carried) << (6'd8 * 6'(pending_position)));
+    if (!overflow) begin
+      carried_word = word;
+    end else if (pending_in_held) begin
+      carried_word = '0;
+    end else begin
+      carried_word = 24'(({8'd0, word} & below(pending_position))
+          | (32'(pending_carried) << (6'd8 * 6'(pending_position))));
+    end
+    inserted_word = 24'(({8'd0, carried_word} & below(byte_position)) | (32'(new_byte) << (6'd8 * 6'(byte_position))));
 
-    byte_valid = 1'b0;
-    byte_data = pending;
-    if (draining) begin
-      byte_valid = byte_accept;
-      byte_data = {8{drain_ones}};
-    end else if (pop) begin
-      byte_valid = overflow || release_byte;
-      byte_data = overflow ? pending + 8'd1 : pending;
-    end else if (phase == PHASE_PENDING) begin
-      byte_valid = byte_accept && has_pending;
-    end else if (phase == PHASE_PARTIAL) begin
-      byte_valid = byte_accept && partial_count != 3'd0;
-      byte_data = {partial, 1'b0} << (3'd7 - partial_count);
-    end
-
-    word_push = (byte_valid && byte_position == 2'd3) || (phase == PHASE_WORD && byte_position != 2'd0 && word_count != 3'(WORDS));
-    word_data = {byte_valid ? byte_data : 8'd0, word};
-    word_pop = write_valid && write_ready;
+    // Words of a run are written as 0xff words at once. A settled pending byte frees its word, and a
+    // carry clears the run words between that word and the current one.
+    run_push = word_complete && run_byte && pending_in_held;
+    held_push = settle && pending_in_held;
+    clear_push = overflow && pending_in_held && 9'(word_index) > 9'(held_index) + 9'd1;
+
+    // segment end: the pending byte settles as it is and the last bits are padded
+    end_push = has_pending && pending_in_held;
+    end_go = ending && segment_in == segment_out && (!end_push || word_room);
+    padded = 8'({partial, 1'b0} << (3'd7 - partial_count));
+    last_needed = byte_position != 2'd0 || partial_count != 3'd0;
+    last_word = ({8'd0, word} & below(byte_position))
+        | (partial_count != 3'd0 ? 32'(padded) << (6'd8 * 6'(byte_position)) : 32'd0);
+    final_push = final_valid && word_room;
+
+    pop = queue_count != 2'd0
+        && (!ending || (end_go && !head.last))
+        && !(final_valid && (head.last || word_complete))
+        && !((held_push || run_push) && !word_room)
+        && !(clear_push && !clear_room);
+
+    room_wait = (final_valid && !word_room)
+        || (ending && segment_in == segment_out && !end_go)
+        || (queue_count != 2'd0 && !ending && !final_valid
+            && (((held_push || run_push) && !word_room) || (clear_push && !clear_room)));
+
+    word_push = (pop && (held_push || run_push)) || (end_go && end_push) || final_push;
+    word_new.segment = final_push ? segment_out : segment_in;
+    word_new.index = held_index;
+    word_new.data = held;
+    // The head can be a stale entry when a segment end pushes, so those pushes ignore it.
+    if (!end_go && !final_push) begin
+      if (run_push) begin
+        word_new.index = word_index;
+        word_new.data = '1;
+      end else if (overflow) begin
+        word_new.data = carried_held;
+      end
+    end
+    clear_new.segment = segment_in;
+    clear_new.next = held_index + 8'd1;
+    clear_new.last = word_index - 8'd1;
+
+    old_words = 1'b0;
+    for (int i = 0; i < WORDS; i++) begin
+      if ((word_count == 2'd2 || (word_count == 2'd1 && read_pointer == 1'(i)))
+          && words[i].segment == segment_out) begin
+        old_words = 1'b1;
+      end
+    end
+    old_clears = 1'b0;
+    for (int i = 0; i < CLEARS; i++) begin
+      if (3'(i) < clear_count && clears[i].segment == segment_out) begin
+        old_clears = 1'b1;
+      end
+    end
 
     queue_count_next = queue_count + 2'(pack_valid) - 2'(pop);
   end
@@ -131,7 +245,7 @@
       pack_ready <= 1'b0;
     end else begin
       // carries never reach past the pending byte, and the queue never overflows
-      assert (!(pop && overflow && !has_pending));
+      assert (!(pop && overflow && !base_pending));
       assert (!(pack_valid && queue_count == 2'(ENTRIES) && !pop));
       queue_count <= queue_count_next;
       pack_ready <= queue_count_next <= 2'd1;
@@ -149,135 +263,169 @@
     end
   end
 
-  // bytes, carry resolution and segment end
+  // bytes, carries and segment end
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       partial <= '0;
       partial_count <= '0;
       has_pending <= 1'b0;
-      pending <= '0;
-      drain_ones <= 1'b0;
-      run <= '0;
-      draining <= 1'b0;
-      phase <= PHASE_RUN;
+      pending_in_held <= 1'b0;
+      pending_position <= '0;
+      byte_position <= '0;
+      word_index <= '0;
+      final_valid <= 1'b0;
+      ending <= 1'b0;
+      segment_in <= 1'b0;
+      segment_out <= 1'b0;
+      length <= '0;
     end else begin
-      if (draining && byte_accept) begin
-        run <= run - 10'd1;
-        if (run == 10'd1) begin
-          draining <= 1'b0;
-        end
-      end
-
       if (pop) begin
         partial <= remaining;
         partial_count <= remaining_count;
-        if (head.last) begin
-          phase <= PHASE_PENDING;
+        if (byte_complete) begin
+          byte_position <= byte_position + 2'd1;
         end
-
-        // a carry out of the partial bits settles the pending byte and its run for good
-        if (overflow) begin
-          has_pending <= byte_complete;
-          drain_ones <= 1'b0;
-          draining <= run != 10'd0;
-          if (byte_complete) begin
-            pending <= new_byte;
-          end
-        end else if (release_byte) begin
-          pending <= new_byte;
-          drain_ones <= 1'b1;
-          draining <= run != 10'd0;
-        end else if (byte_complete && has_pending) begin
-          run <= run + 10'd1;
-        end else if (byte_complete) begin
-          pending <= new_byte;
-          has_pending <= 1'b1;
+        if (word_complete) begin
+          word_index <= word_index + 8'd1;
         end
-      end
-
-      case (phase)
-        PHASE_PENDING: begin
-          if (!draining && byte_accept) begin
-            has_pending <= 1'b0;
-            drain_ones <= 1'b1;
-            draining <= has_pending && run != 10'd0;
-            phase <= PHASE_PARTIAL;
-          end
-        end
-        PHASE_PARTIAL: begin
-          if (!draining && byte_accept) begin
-            partial <= '0;
-            partial_count <= '0;
-            phase <= PHASE_WORD;
-          end
+        if (byte_complete && !run_byte) begin
+          has_pending <= 1'b1;
+          pending_position <= byte_position;
+        end else if (overflow) begin
+          has_pending <= 1'b0;
         end
-        PHASE_WORD: begin
-          if (byte_position == 2'd0 || word_count != 3'(WORDS)) begin
-            phase <= PHASE_CLOSE;
-          end
+        if (to_held) begin
+          pending_in_held <= 1'b1;
+        end else if (settle) begin
+          pending_in_held <= 1'b0;
         end
-        PHASE_CLOSE: begin
-          if (close_valid && close_ready) begin
-            phase <= PHASE_RUN;
-          end
+        if (head.last) begin
+          ending <= 1'b1;
         end
-        default: ;
-      endcase
+      end else if (end_go) begin
+        partial <= '0;
+        partial_count <= '0;
+      end
+
+      // the next segment starts at once, and the old one closes when its last words and clears are out
+      if (end_go) begin
+        has_pending <= 1'b0;
+        pending_in_held <= 1'b0;
+        byte_position <= '0;
+        word_index <= '0;
+        final_valid <= last_needed;
+        ending <= 1'b0;
+        segment_in <= !segment_in;
+        length <= word_index + 8'(last_needed);
+      end else if (final_push) begin
+        final_valid <= 1'b0;
+      end
+      if (close_valid && close_ready) begin
+        segment_out <= !segment_out;
+      end
     end
   end
 
-  // words
+  always_ff @(posedge clk) begin
+    if (pop && byte_complete && !word_complete) begin
+      word <= inserted_word;
+    end else if (pop && overflow) begin
+      word <= carried_word;
+    end
+    if (pop && to_held) begin
+      held <= {new_byte, carried_word};
+      held_index <= word_index;
+    end else if (end_go && last_needed) begin
+      held <= last_word;
+      held_index <= word_index;
+    end
+  end
+
+  // word queue
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      byte_position <= '0;
-      read_pointer <= '0;
-      write_pointer <= '0;
+      read_pointer <= 1'b0;
+      write_pointer <= 1'b0;
       word_count <= '0;
-      written <= '0;
     end else begin
-      if (byte_valid) begin
-        byte_position <= byte_position + 2'd1;
-      end else if (word_push) begin
-        byte_position <= '0;
-      end
       if (word_push) begin
-        write_pointer <= write_pointer + 2'd1;
+        write_pointer <= !write_pointer;
       end
       if (word_pop) begin
-        read_pointer <= read_pointer + 2'd1;
-      end
-      if (word_push && !word_pop) begin
-        word_count <= word_count + 3'd1;
-      end else if (word_pop && !word_push) begin
-        word_count <= word_count - 3'd1;
-      end
-      if (word_pop) begin
-        written <= written + 8'd1;
-      end else if (close_valid && close_ready) begin
-        written <= '0;
+        read_pointer <= !read_pointer;
       end
+      word_count <= word_count + 2'(word_push) - 2'(word_pop);
     end
   end
 
   always_ff @(posedge clk) begin
-    for (int part = 0; part < 3; part++) begin
-      if (byte_valid && byte_position == 2'(part)) begin
-        word[8 * part +: 8] <= byte_data;
-      end
-    end
     if (word_push) begin
-      word <= '0;
+      words[write_pointer] <= word_new;
     end
-    // the free slot is written whenever a word may complete, which keeps the late push off its enable
-    if ((byte_position == 2'd3 || phase == PHASE_WORD) && word_count != 3'(WORDS)) begin
-      words[write_pointer] <= word_data;
+  end
+
+  // clears, newest first
+  // A clear of K words follows at least 32K - 6 bits, which take D >= (32K - 6)/6 cycles, and the
+  // word queue and the clears need at most 12/32 of them. With every write granted, a clear waits
+  // under another only if that one holds more than K + (20D - 62)/32 words, two fewer across the one
+  // segment end that such a chain can hold. Four waiting clears need at least 46, 11, 3 and 1 words,
+  // and a fifth would need one of 197 words, more than a segment holds.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_count <= '0;
+    end else begin
+      clear_count <= clear_count + 3'(pop && clear_push) - 3'(clear_done);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (pop && clear_push) begin
+      if (!clear_done) begin
+        for (int i = 1; i < CLEARS; i++) begin
+          clears[i] <= clears[i - 1];
+        end
+        if (clear_serve) begin
+          clears[1].next <= clears[0].next + 8'd1;
+        end
+      end
+      clears[0] <= clear_new;
+    end else if (clear_done) begin
+      for (int i = 0; i < CLEARS - 1; i++) begin
+        clears[i] <= clears[i + 1];
+      end
+    end else if (clear_serve) begin
+      clears[0].next <= clears[0].next + 8'd1;
+    end
+  end
+
+  // Room for words and clears runs out only when the packetizer holds writes back. held_back marks a
+  // write refused since the lane last had nothing to write.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_back <= 1'b0;
+    end else begin
+      assert (int'(pop && (held_push || run_push)) + int'(end_go && end_push) + int'(final_push) <= 1);
+      assert (!room_wait || held_back || (write_valid && !write_ready));
+      if (!write_valid) begin
+        held_back <= 1'b0;
+      end else if (!write_ready) begin
+        held_back <= 1'b1;
+      end
     end
   end
 
-  assign write_valid = word_count != 3'd0;
-  assign write_data = words[read_pointer];
-  assign write_index = written[6:0];
-  assign close_valid = phase == PHASE_CLOSE && word_count == 3'd0;
-  assign close_words = written;
+  // output
+  // The word queue goes first, so a run word written as 0xff is out before its clear.
+  assign word_valid = word_count != 2'd0;
+  assign word_pop = word_valid && write_ready;
+  assign clear_serve = !word_valid && clear_count != 3'd0 && write_ready;
+  assign clear_done = clear_serve && clears[0].next == clears[0].last;
+
+  assign write_valid = word_valid || clear_count != 3'd0;
+  assign write_data = word_valid ? words[read_pointer].data : 32'd0;
+  assign write_index = word_valid ? words[read_pointer].index : clears[0].next;
+  assign write_next = (word_valid ? words[read_pointer].segment : clears[0].segment) != segment_out;
+  assign close_valid = segment_in != segment_out && !final_valid && !old_words && !old_clears;
+  assign close_words = length;
 
 endmodule
diff -ruN a/rtl/ric_packetizer.sv b/rtl/ric_packetizer.sv
--- a/rtl/ric_packetizer.sv
+++ b/rtl/ric_packetizer.sv
@@ -10,7 +10,8 @@
 
   input  logic [LANES-1:0]       write_valid,
   output logic [LANES-1:0]       write_ready,
-  input  logic [LANES-1:0][6:0]  write_index,
+  input  logic [LANES-1:0][7:0]  write_index,
+  input  logic [LANES-1:0]       write_next,
   input  logic [LANES-1:0][31:0] write_data,
   input  logic [LANES-1:0]       close_valid,
   output logic [LANES-1:0]       close_ready,
@@ -86,9 +87,11 @@
   logic                        write_buffer;
   logic [31:0]                 write_word;
 
+  // A lane writes words of its next segment before it closes the current one. They go to its other
+  // buffer, which the lane may fill again once that buffer has been sent.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      write_request[lane] = write_valid[lane] && !closed[lane_buffer[lane]][lane];
+      write_request[lane] = write_valid[lane] && !closed[lane_buffer[lane] ^ write_next[lane]][lane];
     end
   end
 
@@ -111,7 +114,7 @@
   end
 
   assign write_address = 9'(REGION * int'(write_lane)) + 9'(write_index[write_lane]);
-  assign write_buffer = lane_buffer[write_lane];
+  assign write_buffer = lane_buffer[write_lane] ^ write_next[write_lane];
   assign write_word = write_data[write_lane];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -509,11 +512,10 @@
 
   // invariants
   assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && !queue_pop && queue_count == 3'd4));
-  // Each word is checked against the lane's count of words taken since its close, which close_words
-  // carries between closes. The count has one bit more than write_index, so a word past the region
-  // fails here instead of wrapping onto the first word of the region.
+  // write_index has one bit more than the address needs, so a word past the region fails here
+  // instead of landing in the next lane's region.
   write_in_region: assert property (@(posedge clk) disable iff (!rst_n)
-      write_found |-> 32'(close_words[write_lane]) < REGION);
+      write_found |-> 32'(write_index[write_lane]) < REGION);
   assert property (@(posedge clk) disable iff (!rst_n)
       close_found |-> close_words[close_lane] != 8'd0 && 32'(close_words[close_lane]) <= REGION);
 
