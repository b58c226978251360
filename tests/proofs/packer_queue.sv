module packer_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bins_valid,
  input  logic [8:0]  bins_context,
  input  logic [3:0]  bins_count,
  input  logic        bins_escape,
  input  logic [15:0] bins_bypass,
  input  logic [2:0]  bins_bypass_groups,
  input  logic        bins_first,
  input  logic        bins_last,
  input  logic        bins_restart,
  input  logic        peek_valid,
  input  logic [8:0]  peek_context,
  input  logic [31:0] state_read_data,
  input  logic        write_ready,
  input  logic        close_ready
);

  // coder to both packers
  logic        pack_valid;
  logic        pack_carry;
  logic [2:0]  pack_count;
  logic [5:0]  pack_bits;
  logic        pack_end;

  logic        original_ready;
  logic        original_write_valid;
  logic [6:0]  original_write_index;
  logic [31:0] original_write_data;
  logic        original_close_valid;
  logic [7:0]  original_close_words;

  logic        mutant_ready;
  logic        mutant_write_valid;
  logic [6:0]  mutant_write_index;
  logic [31:0] mutant_write_data;
  logic        mutant_close_valid;
  logic [7:0]  mutant_close_words;

  ric_coder u_coder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bins_valid          (bins_valid),
    .bins_ready          (),
    .bins_context        (bins_context),
    .bins_count          (bins_count),
    .bins_escape         (bins_escape),
    .bins_bypass         (bins_bypass),
    .bins_bypass_groups  (bins_bypass_groups),
    .bins_first          (bins_first),
    .bins_last           (bins_last),
    .bins_restart        (bins_restart),
    .peek_valid          (peek_valid),
    .peek_context        (peek_context),
    .state_read_enable   (),
    .state_read_address  (),
    .state_read_data     (state_read_data),
    .state_write_enable  (),
    .state_write_address (),
    .state_write_data    (),
    .pack_valid          (pack_valid),
    .pack_carry          (pack_carry),
    .pack_count          (pack_count),
    .pack_bits           (pack_bits),
    .pack_end            (pack_end),
    .pack_ready          (original_ready)
  );

  ric_packer u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .pack_valid  (pack_valid),
    .pack_carry  (pack_carry),
    .pack_count  (pack_count),
    .pack_bits   (pack_bits),
    .pack_end    (pack_end),
    .pack_ready  (original_ready),
    .write_valid (original_write_valid),
    .write_ready (write_ready),
    .write_index (original_write_index),
    .write_data  (original_write_data),
    .close_valid (original_close_valid),
    .close_ready (close_ready),
    .close_words (original_close_words)
  );

  ric_packer_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .pack_valid  (pack_valid),
    .pack_carry  (pack_carry),
    .pack_count  (pack_count),
    .pack_bits   (pack_bits),
    .pack_end    (pack_end),
    .pack_ready  (mutant_ready),
    .write_valid (mutant_write_valid),
    .write_ready (write_ready),
    .write_index (mutant_write_index),
    .write_data  (mutant_write_data),
    .close_valid (mutant_close_valid),
    .close_ready (close_ready),
    .close_words (mutant_close_words)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The queues, the word register and the output words have no reset. Both copies stand for one
  // packer, so they power up with the same contents.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      for (int i = 0; i < 3; i++) assume (u_mutant.queue[i] == u_original.queue[i]);
      for (int i = 0; i < 4; i++) assume (u_mutant.words[i] == u_original.words[i]);
      assume (u_mutant.word == u_original.word);
    end
  end

  // ports equal in every cycle
  always_comb begin
    assert (mutant_ready == original_ready);
    assert (mutant_write_valid == original_write_valid);
    assert (mutant_write_index == original_write_index);
    assert (mutant_write_data == original_write_data);
    assert (mutant_close_valid == original_close_valid);
    assert (mutant_close_words == original_close_words);
  end

  // no push into a full queue that does not pop
  always_comb begin
    assert (!(pack_valid && u_original.queue_count == 2'd3 && !u_original.pop));
  end

  // cases the proof must reach
  always_comb begin
    cover (pack_valid && u_original.queue_count == 2'd2 && !u_original.pop);
    cover (u_original.queue_count == 2'd3 && u_original.draining);
    cover (u_mutant.queue[2] != u_original.queue[2]);
  end

  // pack_ready of the cycle before
  logic ready_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= original_ready;
    end
  end

  // induction strengthening
  // The copies hold the same state, except in queue entries at or above the count.
  always_comb begin
    assert (!original_ready || u_original.queue_count <= 2'd1);
    assert (!ready_before || u_original.queue_count <= 2'd2);
    assert (!u_coder.op_valid || ready_before);
    assert (u_mutant.queue_count == u_original.queue_count);
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < u_original.queue_count) assert (u_mutant.queue[i] == u_original.queue[i]);
    end
    assert (u_mutant.partial == u_original.partial);
    assert (u_mutant.partial_count == u_original.partial_count);
    assert (u_mutant.pending == u_original.pending);
    assert (u_mutant.has_pending == u_original.has_pending);
    assert (u_mutant.run == u_original.run);
    assert (u_mutant.draining == u_original.draining);
    assert (u_mutant.drain_ones == u_original.drain_ones);
    assert (u_mutant.phase == u_original.phase);
    assert (u_mutant.word == u_original.word);
    assert (u_mutant.byte_position == u_original.byte_position);
    assert (u_mutant.read_pointer == u_original.read_pointer);
    assert (u_mutant.write_pointer == u_original.write_pointer);
    assert (u_mutant.word_count == u_original.word_count);
    assert (u_mutant.written == u_original.written);
    for (int i = 0; i < 4; i++) assert (u_mutant.words[i] == u_original.words[i]);
  end

endmodule
