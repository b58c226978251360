module ric_coder_segments_tb;
  import ric_prob_pkg::*;

  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_SEGMENTS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.25 clk = !clk;

  // stimulus and expected results from the reference model
  logic [35:0] samples [MAX_SAMPLES];
  logic [31:0] expected_words [MAX_WORDS];
  logic [7:0]  segments [MAX_SEGMENTS];
  logic [31:0] sizes [3];
  int sample_total;
  int word_total;
  int segment_total;

  // binarizer side
  logic        bins_valid;
  logic        bins_ready;
  logic [8:0]  bins_context;
  logic [3:0]  bins_count;
  logic        bins_escape;
  logic [15:0] bins_bypass;
  logic [2:0]  bins_bypass_groups;
  logic        bins_first;
  logic        bins_last;
  logic        bins_restart;
  logic        peek_valid;
  logic [8:0]  peek_context;

  // state memory side
  logic        state_read_enable;
  logic [8:0]  state_read_address;
  logic [31:0] state_read_data;
  logic        state_write_enable;
  logic [8:0]  state_write_address;
  logic [31:0] state_write_data;

  // coder to packer
  logic        pack_valid;
  logic        pack_carry;
  logic [2:0]  pack_count;
  logic [5:0]  pack_bits;
  logic        pack_end;
  logic        pack_ready;

  // packetizer side
  logic        write_valid;
  logic        write_ready;
  logic [7:0]  write_index;
  logic        write_next;
  logic [31:0] write_data;
  logic        close_valid;
  logic        close_ready;
  logic [7:0]  close_words;

  ric_coder u_coder (.*);
  ric_packer u_packer (.*);

  // state memory: inputs latched at the rising edge, data after the falling edge
  logic [31:0] memory [512];
  logic        latched_read;
  logic [8:0]  latched_read_address;
  logic        latched_write;
  logic [8:0]  latched_write_address;
  logic [31:0] latched_write_data;

  initial begin
    for (int i = 0; i < 512; i++) begin
      memory[i] = $urandom;
    end
  end

  always @(posedge clk) begin
    latched_read <= state_read_enable;
    latched_read_address <= state_read_address;
    latched_write <= state_write_enable;
    latched_write_address <= state_write_address;
    latched_write_data <= state_write_data;
  end

  always @(negedge clk) begin
    if (latched_write) begin
      memory[latched_write_address] = latched_write_data;
    end
    // a read of the address being written, or no read at all, gives garbage
    if (latched_read && !(latched_write && latched_write_address == latched_read_address)) begin
      state_read_data = memory[latched_read_address];
    end else begin
      state_read_data = $urandom;
    end
  end

  // driver
  int      sample_index = 0;
  int      gap = 0;
  int      gap_rate = 0;
  int      write_rate = 100;
  int      close_rate = 100;
  logic    peek_random = 1'b1;
  longint  cycle = 0;

  logic [35:0] offered;
  logic [35:0] following;
  assign offered = samples[sample_index];
  assign following = samples[sample_index + 1];
  assign bins_valid = rst_n && sample_index < sample_total && gap == 0;
  assign {bins_context, bins_count, bins_escape, bins_bypass, bins_bypass_groups,
          bins_first, bins_last, bins_restart} = offered;
  assign peek_valid = bins_valid && sample_index + 1 < sample_total && peek_random;
  assign peek_context = following[35:27];

  // throughput: the next sample starts right after the previous one when its word needs no read
  longint  take_cycle = -1;
  int      stall_cycles = 0;
  logic    previous_offered_early = 1'b0;
  logic    previous_peek = 1'b0;
  logic [35:0] previous_sample;
  logic [8:0]  work_context_model;
  logic [8:0]  copy_context_model;
  logic        work_valid_model = 1'b0;
  logic        copy_valid_model = 1'b0;
  int      checked_gaps = 0;
  int      short_gaps = 0;

  function automatic int operations(input logic [35:0] sample);
    return int'(sample[26:23]) + int'(sample[5:3]) + (sample[1] ? 2 : 0);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      peek_random <= ($urandom % 100) < 75;
      if (!pack_ready) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (gap != 0) begin
        gap <= gap - 1;
      end
      if (bins_valid && bins_ready) begin
        if (take_cycle >= 0 && previous_offered_early) begin
          int expected;
          logic needs_read;
          needs_read = !bins_restart
                       && !(work_valid_model && bins_context == work_context_model)
                       && !(copy_valid_model && bins_context == copy_context_model);
          expected = operations(previous_sample) + stall_cycles;
          // a read issued at the take is ready two cycles later, a late one three
          if (needs_read && expected < (previous_peek ? 3 : 4)) begin
            expected = previous_peek ? 3 : 4;
            short_gaps++;
          end
          if (!(needs_read && stall_cycles != 0)) begin
            checked_gaps++;
            if (cycle - take_cycle != longint'(expected)) begin
              $error("sample %0d taken after %0d cycles, expected %0d", sample_index, cycle - take_cycle, expected);
            end
          end
        end
        copy_context_model <= work_context_model;
        copy_valid_model <= work_valid_model && !bins_restart;
        work_context_model <= bins_context;
        work_valid_model <= 1'b1;
        previous_sample <= offered;
        previous_peek <= peek_valid;
        take_cycle <= cycle;
        stall_cycles <= 0;
        sample_index <= sample_index + 1;
        gap <= ($urandom % 100) < gap_rate ? 1 + $urandom % 4 : 0;
        previous_offered_early <= 1'b0;
      end else if (take_cycle >= 0 && cycle == take_cycle + 1) begin
        previous_offered_early <= bins_valid;
      end
    end
  end

  // packetizer: random back-pressure
  always @(posedge clk) begin
    write_ready <= ($urandom % 100) < write_rate;
    close_ready <= ($urandom % 100) < close_rate;
  end

  // monitor
  // Words arrive in any order and may belong to the segment after the one open, so each is kept by
  // segment and index and checked at the close.
  int write_count = 0;
  int segment_index = 0;
  int segment_start_word = 0;
  int segment_start_sample = 0;
  int errors_seen = 0;
  logic [31:0] received [128];
  logic [31:0] pending_words [2][128];
  int          pending_writes [2][128];

  initial begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int i = 0; i < 128; i++) begin
        pending_writes[slot][i] = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && write_valid && write_ready) begin
      int slot;
      slot = (segment_index + int'(write_next)) % 2;
      if (write_index >= 8'd128) begin
        $error("segment %0d: word index %0d", segment_index + int'(write_next), write_index);
      end else begin
        pending_words[slot][write_index[6:0]] = write_data;
        pending_writes[slot][write_index[6:0]]++;
      end
      write_count <= write_count + 1;
    end
    if (rst_n && close_valid && close_ready) begin
      int slot;
      slot = segment_index % 2;
      if (close_words != segments[segment_index]) begin
        $error("segment %0d closed with %0d words, expected %0d", segment_index, close_words, segments[segment_index]);
      end
      for (int i = 0; i < 128; i++) begin
        if (i < int'(close_words)) begin
          if (pending_writes[slot][i] == 0) begin
            $error("segment %0d word %0d never written", segment_index, i);
          end else if (pending_words[slot][i] != expected_words[segment_start_word + i]) begin
            $error("segment %0d word %0d: %08x, expected %08x", segment_index, i, pending_words[slot][i],
                   expected_words[segment_start_word + i]);
          end
        end else if (pending_writes[slot][i] != 0) begin
          $error("segment %0d word %0d written past the segment's end", segment_index, i);
        end
        received[i] = pending_words[slot][i];
        pending_writes[slot][i] = 0;
      end
      decode_segment(segment_start_sample, int'(close_words));
      segment_start_word <= segment_start_word + int'(close_words);
      segment_index <= segment_index + 1;
    end
  end

  // decoder of the received segment, back to the bins
  logic [7:0] states [365][4];
  int         position;
  int         segment_bits;

  function automatic logic read_bit();
    logic bit_value;
    bit_value = 1'b0;
    if (position < segment_bits) begin
      bit_value = received[position / 32][8 * ((position % 32) / 8) + 7 - position % 8];
    end
    position++;
    return bit_value;
  endfunction

  task automatic decode_segment(input int first_sample, input int words);
    int sample;
    int value;
    int range;
    int bypass;
    logic [35:0] descriptor;
    sample = first_sample;
    descriptor = samples[sample];
    if (descriptor[0]) begin
      for (int k = 0; k < 365; k++) begin
        for (int i = 0; i < 4; i++) begin
          states[k][i] = 8'd0;
        end
      end
    end
    position = 0;
    segment_bits = 32 * words;
    range = 510;
    value = 0;
    for (int i = 0; i < 10; i++) begin
      value = 2 * value + int'(read_bit());
    end
    forever begin
      int context_index;
      int ones;
      logic last_bin;
      descriptor = samples[sample];
      context_index = int'(descriptor[35:27]);
      ones = 0;
      last_bin = 1'b1;
      begin
        while (ones < 12 && last_bin) begin
          int slot;
          int state;
          int mps;
          int lps_range;
          slot = ones < 3 ? ones : 3;
          state = int'(states[context_index][slot][5:0]);
          mps = int'(states[context_index][slot][6]);
          lps_range = int'(range_lps(6'(state), 2'(range / 64 % 4)));
          if (value < range - lps_range) begin
            last_bin = mps[0];
            range = range - lps_range;
            state = int'(next_mps(6'(state)));
          end else begin
            last_bin = !mps[0];
            value = value - (range - lps_range);
            range = lps_range;
            if (state == 0) begin
              mps = 1 - mps;
            end
            state = int'(next_lps(6'(state)));
          end
          states[context_index][slot] = 8'(mps * 64 + state);
          while (range < 256) begin
            range = 2 * range;
            value = 2 * value + int'(read_bit());
          end
          if (last_bin) begin
            ones++;
          end
        end
        if ((ones == 12) != descriptor[22] || (ones < 12 && ones + 1 != int'(descriptor[26:23]))) begin
          $error("segment %0d sample %0d: decoded %0d context ones", segment_index, sample - first_sample, ones);
        end
      end
      bypass = 0;
      for (int i = 0; i < (descriptor[5:3] == 3'd1 ? 2 : 16); i++) begin
        value = 2 * value + int'(read_bit());
        bypass = 2 * bypass;
        if (value >= range) begin
          value = value - range;
          bypass = bypass + 1;
        end
      end
      if (descriptor[5:3] == 3'd1) begin
        bypass = bypass << 14;
      end
      if (bypass != int'(descriptor[21:6])) begin
        $error("segment %0d sample %0d: decoded bypass %04x, expected %04x", segment_index, sample - first_sample,
               bypass, descriptor[21:6]);
      end
      sample++;
      if (descriptor[1]) begin
        break;
      end
    end
    segment_start_sample = sample;
  endtask

  // run
  string vectors;
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/coder/vectors";
    end
    $readmemh({vectors, "/sizes.hex"}, sizes);
    sample_total = int'(sizes[0]);
    word_total = int'(sizes[1]);
    segment_total = int'(sizes[2]);
    if (sample_total == 0 || sample_total >= MAX_SAMPLES || word_total > MAX_WORDS || segment_total > MAX_SEGMENTS) begin
      $fatal(1, "bad vector sizes in %s", vectors);
    end
    $readmemh({vectors, "/bins.hex"}, samples, 0, sample_total - 1);
    $readmemh({vectors, "/words.hex"}, expected_words, 0, word_total - 1);
    $readmemh({vectors, "/segments.hex"}, segments, 0, segment_total - 1);

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // phases of back-pressure and gaps
    fork
      begin
        forever begin
          repeat (1500) @(posedge clk);
          case ($urandom % 4)
            0: begin gap_rate = 0; write_rate = 100; close_rate = 100; end
            1: begin gap_rate = 0; write_rate = 30; close_rate = 50; end
            2: begin gap_rate = 30; write_rate = 80; close_rate = 100; end
            default: begin gap_rate = 10; write_rate = 5; close_rate = 20; end
          endcase
        end
      end
      begin
        wait (segment_index == segment_total);
      end
      begin
        repeat (400 * sample_total + 10000) @(posedge clk);
        $fatal(1, "timeout: %0d of %0d segments closed", segment_index, segment_total);
      end
    join_any
    disable fork;

    repeat (5) @(posedge clk);
    if (segment_start_word != word_total) begin
      $error("%0d words closed, expected %0d", segment_start_word, word_total);
    end
    $display("%0d samples, %0d segments, %0d words in %0d writes, %0d gaps checked (%0d with a read stall) in %0d cycles",
             sample_total, segment_total, word_total, write_count, checked_gaps, short_gaps, cycle);
    $finish;
  end

endmodule
