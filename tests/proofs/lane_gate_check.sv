module lane_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        sample_valid,
  input logic [15:0] sample_data,
  input logic [13:0] sample_a,
  input logic [13:0] sample_b,
  input logic [13:0] sample_c,
  input logic [13:0] sample_d,
  input logic        sample_first,
  input logic        sample_last,
  input logic        sample_restart,
  input logic        write_ready,
  input logic        close_ready
);

  logic        sample_ready;
  logic        write_valid;
  logic [6:0]  write_index;
  logic [31:0] write_data;
  logic        close_valid;
  logic [7:0]  close_words;

  ric_lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_data    (sample_data),
    .sample_a       (sample_a),
    .sample_b       (sample_b),
    .sample_c       (sample_c),
    .sample_d       (sample_d),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .sample_restart (sample_restart),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_index    (write_index),
    .write_data     (write_data),
    .close_valid    (close_valid),
    .close_ready    (close_ready),
    .close_words    (close_words)
  );

  // lane signals that are not ports, joined by the proof script after flattening
  logic        pack_valid;
  logic [1:0]  open_segments;
  logic        predict_valid;
  logic        bins_valid;

  // the proof starts in reset
  logic        started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
  end

  // Segments of at least MINIMUM samples, the first and the last flagged. The input stage deals 64.
  localparam int MINIMUM = 16;

  logic        first_due;
  logic [4:0]  taken;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_due <= 1'b1;
      taken <= '0;
    end else if (sample_valid && sample_ready) begin
      first_due <= sample_last;
      if (sample_last) taken <= '0;
      else if (taken != 5'(MINIMUM)) taken <= taken + 5'd1;
    end
  end

  always @* begin
    if (sample_valid) assume (sample_first == first_due && (!sample_last || taken >= 5'(MINIMUM - 1)));
  end

  // lane state that the invariants below name
  logic        stage1_valid;
  logic [2:0]  stage1_flags;
  logic        stage2_valid;
  logic [2:0]  stage2_flags;
  logic [27:0] entry0;
  logic [27:0] entry1;
  logic [27:0] entry2;
  logic [27:0] entry3;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  stored;
  logic [2:0]  occupancy;
  logic        bins_first;
  logic        bins_last;
  logic        coder_take;
  logic        sample_active;
  logic        last;
  logic [1:0]  flush;
  logic        op_valid;
  logic        op_end;
  logic [2:0]  op_shift;
  logic [43:0] queue;
  logic [1:0]  queue_count;
  logic        pack_ready;
  logic [2:0]  phase;

  // the samples held in the binarizer (age 0), the predictor's queue (ages 1 to 4, oldest first) and
  // its two stages (ages 5 and 6)
  logic [6:0]  held;
  logic [6:0]  held_first;
  logic [6:0]  held_last;
  logic [3:0][1:0] slot_index;
  logic [3:0][27:0] slot_entry;

  assign held[0] = bins_valid;
  assign held_first[0] = bins_first;
  assign held_last[0] = bins_last;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_index[slot] = read_pointer + 2'(slot);
    assign slot_entry[slot] = slot_index[slot] == 2'd0 ? entry0 : slot_index[slot] == 2'd1 ? entry1
        : slot_index[slot] == 2'd2 ? entry2 : entry3;
    assign held[1 + slot] = stored > 3'(slot);
    assign held_first[1 + slot] = slot_entry[slot][2];
    assign held_last[1 + slot] = slot_entry[slot][1];
  end

  assign held[5] = stage2_valid;
  assign held_first[5] = stage2_flags[2];
  assign held_last[5] = stage2_flags[1];
  assign held[6] = stage1_valid;
  assign held_first[6] = stage1_flags[2];
  assign held_last[6] = stage1_flags[1];

  // samples of the segment being taken that the coder has taken, none until its first
  logic [4:0]  consumed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed <= '0;
    end else if (coder_take) begin
      if (bins_last) consumed <= '0;
      else if (bins_first) consumed <= 5'd1;
      else if (consumed != 5'd31) consumed <= consumed + 5'd1;
    end
  end

  // Each held sample carries the first flag exactly when the one before it, or the last one the
  // coder took, ended a segment. younger counts the samples held behind an end.
  logic [7:0]  chain;
  logic [6:0]  misplaced;
  logic [7:0][2:0] younger;
  logic        boundary;
  logic        order_broken;

  assign chain[0] = consumed == 5'd0;
  assign younger[0] = '0;

  for (genvar age = 0; age < 7; age++) begin : g_age
    assign chain[age + 1] = held[age] ? held_last[age] : chain[age];
    assign misplaced[age] = held[age] && held_first[age] != chain[age];
    assign younger[age + 1] = !held[age] ? younger[age] : held_last[age] ? 3'd0 : younger[age] + 3'd1;
  end

  assign boundary = chain[7];
  assign order_broken = misplaced != '0;

  // Every segment whose last sample has been taken and that has not closed shows its end in exactly
  // one place: held (early), in the coder, or past the coder's end in the packer (behind).
  logic [2:0]  queue_ends;
  logic        queue_end;
  logic [1:0]  queue_after;
  logic [3:0]  ends;
  logic        end_early;
  logic        end_behind;

  for (genvar slot = 0; slot < 3; slot++) begin : g_queue
    assign queue_ends[slot] = queue_count > 2'(slot) && queue[11 * slot];
  end

  assign queue_end = queue_ends != '0;
  assign queue_after = queue_ends[0] ? queue_count - 2'd1 : queue_ends[1] ? queue_count - 2'd2 : 2'd0;
  assign end_early = (held & held_last) != '0;
  assign end_behind = (op_valid && op_end) || queue_end || phase != 3'd0;
  assign ends = 4'($countones(held & held_last)) + 4'(sample_active && last) + 4'(flush != 2'd0)
      + 4'(op_valid && op_end) + 4'($countones(queue_ends)) + 4'(phase != 3'd0);

  // Entries behind an end in the packer can't leave before that segment closes, and every sample
  // the coder finishes leaves one, so the coder runs at most a few samples ahead of a close.
  logic [2:0]  behind;

  always_comb begin
    if (phase != 3'd0) behind = 3'(queue_count);
    else if (queue_end) behind = 3'(queue_after);
    else behind = '0;
  end

  logic        busy;

  assign busy = occupancy != 3'd0 || bins_valid || sample_active || flush != 2'd0 || op_valid
      || queue_count != 2'd0 || phase != 3'd0;

  always @* begin
    if (started && rst_n) begin
      // pipeline bookkeeping
      assert (4'(occupancy) == 4'(stage1_valid) + 4'(stage2_valid) + 4'(stored) && occupancy <= 3'd4);
      assert (!sample_ready || occupancy < 3'd4);
      assert (write_pointer == read_pointer + stored[1:0]);
      assert (flush != 2'd3 && (flush == 2'd0 || !sample_active));
      assert (!op_end || (op_valid && op_shift == 3'd4));
      assert ((!op_valid || queue_count <= 2'd2) && (!pack_ready || queue_count <= 2'd1) && phase <= 3'd4);

      // segments
      assert (4'(open_segments) == ends + 4'(!first_due) && ends <= 4'd1);
      assert (!first_due || taken == 5'd0);
      assert (!busy || ends != 4'd0 || !first_due);
      assert (first_due || ends == 4'd0 || 6'(taken) <= (end_early ? 6'(younger[7])
          : 6'(occupancy) + 6'(bins_valid) + (end_behind ? 6'(consumed) : 6'd0)));
      assert (!end_behind
          || 6'(consumed) <= 6'(behind) + 6'(op_valid && !op_end && op_shift != 3'd0) + 6'(sample_active));

      // A segment is longer than the predictor and binarizer together, so its first sample is never
      // older than its last there, and the coder has taken most of it once its last is in them.
      assert (!order_broken && boundary == first_due);
      assert (!((sample_active && last) || flush != 2'd0) || consumed == 5'd0);
      assert (first_due || ends != 4'd0 || 6'(taken) <= 6'(consumed) + 6'(occupancy) + 6'(bins_valid));
      assert (!end_early || 6'(consumed) + 6'(occupancy) + 6'(bins_valid) >= 6'(MINIMUM));

      // with no segment being taken, nothing is younger than the last end
      if (first_due && end_behind) begin
        assert (occupancy == 3'd0 && !bins_valid && !sample_active && flush == 2'd0 && behind == 3'd0);
        assert (!op_valid || op_end || phase == 3'd0);
      end
      if (first_due && bins_valid && bins_last) assert (occupancy == 3'd0);
      if (first_due && ((sample_active && last) || flush != 2'd0)) assert (occupancy == 3'd0 && !bins_valid);
    end
  end

  // the lane's gate enable without pack_valid
  logic        others;

`ifdef WRONG_CLAIM
  assign others = sample_valid || predict_valid || bins_valid || write_valid || close_valid;
`else
  assign others = sample_valid || open_segments != 2'd0 || predict_valid || bins_valid || write_valid
      || close_valid;
`endif

  always @* begin
    if (started && rst_n) assert (!pack_valid || others);
  end

  always @* begin
    cover (started && rst_n && pack_valid);
  end

endmodule
