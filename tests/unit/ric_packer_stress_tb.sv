`timescale 1ns / 1ps

module ric_packer_stress_tb;

  parameter int SEED = 1;
  parameter int SHORT_SEGMENT = 130;
  parameter int DEEPEST_CLEARS = 4;

  typedef enum int {SCATTERED, SHORT_RUNS, FALLING_RUNS, SHORT_SEGMENTS, ACROSS_ENDS} mode_t;
  localparam int PHASES = 6;
  localparam int HELD_PHASE = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        pack_valid;
  logic        pack_carry;
  logic [2:0]  pack_count;
  logic [5:0]  pack_bits;
  logic        pack_end;
  logic        pack_ready;
  logic        write_valid;
  logic        write_ready;
  logic [7:0]  write_index;
  logic        write_next;
  logic [31:0] write_data;
  logic        close_valid;
  logic        close_ready;
  logic [7:0]  close_words;

  always #5 clk = !clk;

  ric_packer dut (.*);

  // reference bytes
  // A byte goes to the segment when it settles: the pending byte and its run of 0xff bytes when a byte
  // other than 0xff follows, or the pending byte plus one and a run of zero bytes on a carry.
  typedef int unsigned word_list_t [$];

  int           reference_partial = 0;
  int           reference_count = 0;
  bit           reference_pending_valid = 0;
  int           reference_pending = 0;
  int           reference_run = 0;
  byte unsigned segment_bytes [$];
  int           segment_bits = 0;
  int           longest_run = 0;
  word_list_t   expected [$];

  function automatic bit carry_allowed();
    return !(reference_partial == (1 << reference_count) - 1 && !reference_pending_valid);
  endfunction

  task automatic reference_entry(input bit carry, input int count, input int bits, input bit last);
    bit overflow;
    int carried;
    int joined;
    int total;
    bit complete;
    int new_byte;
    overflow = carry && reference_partial == (1 << reference_count) - 1;
    if (!carry) begin
      carried = reference_partial;
    end else if (overflow) begin
      carried = 0;
    end else begin
      carried = reference_partial + 1;
    end
    joined = (carried << count) | bits;
    total = reference_count + count;
    complete = total >= 8;
    new_byte = (joined >> (total - 8)) & 255;
    segment_bits += count;

    if (overflow) begin
      segment_bytes.push_back(byte'(reference_pending + 1));
      repeat (reference_run) segment_bytes.push_back(8'h00);
      reference_run = 0;
      reference_pending_valid = complete;
      reference_pending = new_byte;
    end else if (complete && reference_pending_valid && new_byte != 255) begin
      segment_bytes.push_back(byte'(reference_pending));
      repeat (reference_run) segment_bytes.push_back(8'hff);
      reference_run = 0;
      reference_pending = new_byte;
    end else if (complete && reference_pending_valid) begin
      reference_run++;
      if (reference_run > longest_run) begin
        longest_run = reference_run;
      end
    end else if (complete) begin
      reference_pending = new_byte;
      reference_pending_valid = 1;
    end
    reference_count = complete ? total - 8 : total;
    reference_partial = joined & ((1 << reference_count) - 1);

    // segment end
    if (last) begin
      word_list_t words;
      if (reference_pending_valid) begin
        segment_bytes.push_back(byte'(reference_pending));
        repeat (reference_run) segment_bytes.push_back(8'hff);
      end
      if (reference_count != 0) begin
        segment_bytes.push_back(byte'(reference_partial << (8 - reference_count)));
      end
      while (segment_bytes.size() % 4 != 0) begin
        segment_bytes.push_back(8'h00);
      end
      for (int i = 0; i < segment_bytes.size(); i += 4) begin
        words.push_back({segment_bytes[i + 3], segment_bytes[i + 2], segment_bytes[i + 1], segment_bytes[i]});
      end
      expected.push_back(words);
      segment_bytes.delete();
      segment_bits = 0;
      reference_partial = 0;
      reference_count = 0;
      reference_pending_valid = 0;
      reference_run = 0;
    end
  endtask

  // entries
  // A segment ends before 4,000 bits, as the coder's do. Runs of one bits end with a carry or with a
  // zero bit. Falling runs, each about a fifth of the one before, fill the clear stack, and runs to
  // the end of a segment followed by falling runs carry the stack across a segment end.
  mode_t       mode;
  int          ones_left = 0;
  int          falling_length = 0;
  int          planned_runs [$];
  int          segment_target = 0;
  int          segments_made = 0;
  int          segments_limit = 0;
  bit          generating = 0;
  bit          flush_next = 0;

  function automatic int pick_target();
    if (mode == ACROSS_ENDS) begin
      return segments_made % 2 == 0 ? $urandom_range(3700, 3990) : $urandom_range(1200, 3990);
    end
    case ($urandom_range(0, 5))
      0: return $urandom_range(1, 40);
      1: return $urandom_range(3000, 3990);
      default: return mode == SHORT_SEGMENTS ? $urandom_range(1, 30) : $urandom_range(200, 3990);
    endcase
  endfunction

  task automatic make_entry(output bit carry, output int count, output int bits, output bit last);
    int pick;
    last = 0;
    carry = 0;

    // six bits and then four at a segment end
    if (flush_next) begin
      count = 4;
      bits = $urandom_range(0, 15);
      if ($urandom_range(0, 9) == 0) begin
        carry = carry_allowed();
      end
      last = 1;
      flush_next = 0;
      return;
    end
    if (segment_bits >= segment_target) begin
      count = 6;
      bits = $urandom_range(0, 63);
      flush_next = 1;
      return;
    end

    // run of one bits
    if (ones_left > 0) begin
      count = mode == FALLING_RUNS ? 6 : $urandom_range(1, 6);
      bits = (1 << count) - 1;
      ones_left -= count;
      if (ones_left <= 0) begin
        pick = mode == FALLING_RUNS || mode == ACROSS_ENDS ? 0 : $urandom_range(0, 2);
        if (pick == 0 && carry_allowed()) begin
          carry = 1;
          bits = $urandom_range(0, (1 << count) - 1);
        end else if (pick == 1) begin
          bits = $urandom_range(0, (1 << count) - 2);
        end
      end
      return;
    end

    // random bits, and the next run
    count = $urandom_range(1, 6);
    bits = $urandom_range(0, (1 << count) - 1);
    if ($urandom_range(0, 3) == 0) begin
      carry = carry_allowed();
    end
    if (planned_runs.size() != 0) begin
      ones_left = planned_runs.pop_front();
      return;
    end
    case (mode)
      SCATTERED: begin
        if ($urandom_range(0, 20) == 0) begin
          ones_left = $urandom_range(8, 2400);
        end
      end
      SHORT_RUNS, SHORT_SEGMENTS: begin
        if ($urandom_range(0, 6) == 0) begin
          ones_left = $urandom_range(8, 300);
        end
      end
      FALLING_RUNS: begin
        if (falling_length < 8) begin
          falling_length = $urandom_range(2800, 3600);
        end
        ones_left = falling_length;
        falling_length = falling_length * 10 / $urandom_range(45, 60) - 8;
      end
      ACROSS_ENDS: begin
        if (segment_bits < 64 && segments_made % 2 == 0) begin
          planned_runs.push_back(segment_target - segment_bits - $urandom_range(0, 12));
        end else if (segment_bits < 64) begin
          planned_runs.push_back($urandom_range(600, 720));
          planned_runs.push_back($urandom_range(100, 170));
          planned_runs.push_back($urandom_range(16, 60));
        end
      end
      default: ;
    endcase
  endtask

  // coder side
  // An entry is made while pack_ready is high and shows on pack_valid in the next cycle.
  int          phase = 0;
  int          gap_percent = 0;
  bit          gap = 0;
  bit          wants;
  longint      cycle = 0;
  int          current_entries = 0;
  int          segment_entries [$];
  bit          entry_valid = 0;
  bit          entry_carry;
  int          entry_count;
  int          entry_bits;
  bit          entry_last;
  longint      entries [PHASES];

  assign pack_valid = entry_valid;
  assign pack_carry = entry_carry;
  assign pack_count = 3'(entry_count);
  assign pack_bits = 6'(entry_bits);
  assign pack_end = entry_last;
  assign wants = rst_n && generating && !gap;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      gap <= $urandom_range(0, 99) < gap_percent;
      if (wants && pack_ready) begin
        bit carry;
        int count;
        int bits;
        bit last;
        make_entry(carry, count, bits, last);
        reference_entry(carry, count, bits, last);
        entry_valid <= 1'b1;
        entry_carry <= carry;
        entry_count <= count;
        entry_bits <= bits;
        entry_last <= last;
        entries[phase]++;
        current_entries++;
        if (last) begin
          segment_entries.push_back(current_entries);
          current_entries = 0;
          segments_made++;
          segment_target = pick_target();
          if (segments_made == segments_limit) begin
            generating <= 0;
          end
        end
      end else begin
        entry_valid <= 1'b0;
      end
    end
  end

  // packetizer side
  bit          granted = 1;
  int          write_percent = 100;
  int          close_percent = 100;

  always @(posedge clk) begin
    write_ready <= granted || $urandom_range(0, 99) < write_percent;
    close_ready <= granted || $urandom_range(0, 99) < close_percent;
  end

  // pack_ready with every write granted
  // The end of a segment of under SHORT_SEGMENT entries may wait for the close of the segment before,
  // whose last words and clears are still going out. pack_ready low up to four cycles after such a
  // wait is counted apart. With every write granted, any other cycle with pack_ready low fails.
  int          ended_segments = 0;
  bit          close_wait;
  bit          close_wait_before = 0;
  longint      excused_until = -1;
  longint      stalls [PHASES];
  longint      excused_stalls [PHASES];
  longint      short_waits [PHASES];
  longint      long_waits [PHASES];
  int          deepest [PHASES];
  int          largest_clear [PHASES];

  assign close_wait = dut.ending && dut.segment_in != dut.segment_out;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.pop && dut.head.last) begin
        ended_segments <= ended_segments + 1;
      end
      close_wait_before <= close_wait;
      if (close_wait) begin
        if (segment_entries[ended_segments - 1] < SHORT_SEGMENT) begin
          excused_until <= cycle + 4;
        end
        if (!close_wait_before && segment_entries[ended_segments - 1] < SHORT_SEGMENT) begin
          short_waits[phase]++;
        end else if (!close_wait_before) begin
          long_waits[phase]++;
        end
      end
      if (wants && !pack_ready) begin
        stalls[phase]++;
        if (cycle <= excused_until) begin
          excused_stalls[phase]++;
        end else if (granted) begin
          $error("cycle %0d: pack_ready low while every write was granted, segment %0d of %0d entries",
                 cycle, segments_made, current_entries);
        end
      end
      if (int'(dut.clear_count) > deepest[phase]) begin
        deepest[phase] = int'(dut.clear_count);
      end
      if (dut.pop && dut.clear_push) begin
        int size;
        size = int'(dut.clear_new.last) - int'(dut.clear_new.next) + 1;
        if (size > largest_clear[phase]) begin
          largest_clear[phase] = size;
        end
      end
    end
  end

  // writes and closes
  // Each word is kept by segment and index, and a close checks the segment's length and every word
  // against the reference.
  int unsigned memory [2][256];
  int          writes [2][256];
  int          closed_segments = 0;
  longint      words_checked = 0;
  longint      idle_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (write_valid && write_ready) begin
        int segment;
        segment = closed_segments + int'(write_next);
        if (segment > segments_made) begin
          $error("write to segment %0d before it started", segment);
        end
        if (write_index >= 8'd128) begin
          $error("segment %0d: word index %0d", segment, write_index);
        end
        memory[segment % 2][write_index] = write_data;
        writes[segment % 2][write_index]++;
      end

      if (close_valid && close_ready) begin
        int slot;
        slot = closed_segments % 2;
        if (closed_segments >= expected.size()) begin
          $error("close of segment %0d before its last entry", closed_segments);
        end else begin
          if (int'(close_words) != expected[closed_segments].size()) begin
            $error("segment %0d closed with %0d words, expected %0d", closed_segments, close_words,
                   expected[closed_segments].size());
          end
          for (int i = 0; i < 256; i++) begin
            if (i < expected[closed_segments].size()) begin
              if (writes[slot][i] == 0) begin
                $error("segment %0d word %0d never written", closed_segments, i);
              end else if (memory[slot][i] != expected[closed_segments][i]) begin
                $error("segment %0d word %0d: %08x, expected %08x", closed_segments, i, memory[slot][i],
                       expected[closed_segments][i]);
              end
              words_checked++;
            end else if (writes[slot][i] != 0) begin
              $error("segment %0d word %0d written past the segment's end", closed_segments, i);
            end
            writes[slot][i] = 0;
          end
        end
        closed_segments++;
      end

      // time-out
      if ((closed_segments == segments_made && !generating) || (close_valid && close_ready)) begin
        idle_cycles <= 0;
      end else begin
        idle_cycles <= idle_cycles + 1;
      end
      if (idle_cycles > 20000) begin
        $fatal(1, "time-out: no close for 20,000 cycles, %0d of %0d segments closed", closed_segments, segments_made);
      end
    end
  end

  // phases
  task automatic run_phase(input int number, input mode_t phase_mode, input int segments, input int gaps);
    phase = number;
    mode = phase_mode;
    gap_percent = gaps;
    segments_limit = segments_made + segments;
    segment_target = pick_target();
    ones_left = 0;
    falling_length = 0;
    planned_runs.delete();
    generating = 1;
    wait (!generating);
    wait (closed_segments == segments_made);
    repeat (20) @(posedge clk);
  endtask

  initial begin
    int deepest_overall;
    deepest_overall = 0;
    void'($urandom(SEED));
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // every write granted
    run_phase(0, SCATTERED, 300, 0);
    run_phase(1, SHORT_RUNS, 300, 10);
    run_phase(2, FALLING_RUNS, 200, 0);
    run_phase(3, SHORT_SEGMENTS, 1500, 0);
    run_phase(4, ACROSS_ENDS, 800, 0);

    // writes and closes held back
    granted = 0;
    for (int round = 0; round < 8; round++) begin
      write_percent = $urandom_range(5, 95);
      close_percent = $urandom_range(5, 100);
      run_phase(HELD_PHASE, mode_t'(round % 4), 60, $urandom_range(0, 30));
    end

    // slow writes under frequent runs, which fill the clear stack
    write_percent = $urandom_range(5, 15);
    close_percent = $urandom_range(50, 100);
    run_phase(HELD_PHASE, SHORT_RUNS, 30, 0);

    // summary
    $display("%0d segments, %0d words checked, longest run %0d bytes", closed_segments, words_checked, longest_run);
    for (int p = 0; p < PHASES; p++) begin
      $display("phase %0d: %0d entries, pack_ready low %0d cycles, %0d of them after %0d waits of short segments",
               p, entries[p], stalls[p], excused_stalls[p], short_waits[p]);
      $display("  %0d waits of longer segments, clear stack %0d deep, largest clear %0d words", long_waits[p], deepest[p],
               largest_clear[p]);
    end
    if (closed_segments != segments_made || closed_segments != expected.size()) begin
      $error("%0d segments closed, %0d made", closed_segments, segments_made);
    end
    for (int p = 0; p < PHASES; p++) begin
      if (deepest[p] > deepest_overall) begin
        deepest_overall = deepest[p];
      end
    end
    if (deepest_overall < DEEPEST_CLEARS) begin
      $error("the clear stack reached %0d, never %0d", deepest_overall, DEEPEST_CLEARS);
    end
    $display("PASS ric_packer stress, seed %0d", SEED);
    $finish;
  end

endmodule
