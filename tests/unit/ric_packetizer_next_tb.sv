`timescale 1ns / 1ps

module ric_packetizer_next_tb;

  parameter int LANES = 4;
  parameter int FIRINGS = 48;
  parameter int SEED = 1;

  localparam int REGION = 512 / LANES;
  localparam int HEADER_WORDS = 2 + (LANES + 3) / 4;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   config_valid = 1'b0;
  logic [LANES-1:0]       write_valid;
  logic [LANES-1:0]       write_ready;
  logic [LANES-1:0][7:0]  write_index;
  logic [LANES-1:0]       write_next;
  logic [LANES-1:0][31:0] write_data;
  logic [LANES-1:0]       close_valid;
  logic [LANES-1:0]       close_ready;
  logic [LANES-1:0][7:0]  close_words;
  logic                   firing_valid = 1'b0;
  logic                   firing_ready;
  logic                   firing_restart = 1'b0;
  logic                   firing_framing = 1'b0;
  logic                   mac_valid;
  logic                   mac_ready = 1'b0;
  logic [31:0]            mac_data;
  logic                   mac_last;
  logic [31:0]            packets_sent;
  logic [15:0]            framing_errors;

  always #5 clk = !clk;

  ric_packetizer #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .config_valid     (config_valid),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_index      (write_index),
    .write_next       (write_next),
    .write_data       (write_data),
    .close_valid      (close_valid),
    .close_ready      (close_ready),
    .close_words      (close_words),
    .firing_valid     (firing_valid),
    .firing_ready     (firing_ready),
    .firing_restart   (firing_restart),
    .firing_framing   (firing_framing),
    .mac_valid        (mac_valid),
    .mac_ready        (mac_ready),
    .mac_data         (mac_data),
    .mac_last         (mac_last),
    .packets_sent     (packets_sent),
    .framing_errors   (framing_errors)
  );

  // reference crc, one byte at a time
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int step = 0; step < 8; step++) begin
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    end
    return value;
  endfunction

  // stimulus
  int unsigned segment_length [FIRINGS][LANES];
  logic [31:0] segment_data [FIRINGS][LANES][REGION];
  logic        flag_restart [FIRINGS];
  logic        flag_framing [FIRINGS];
  logic [31:0] expected [$];
  int          expected_framing;
  int          errors = 0;
  bit          lanes_done [LANES];
  bit          firings_done = 0;

  initial begin
    logic [31:0] crc;
    logic [31:0] header;
    int unsigned pick;
    void'($urandom(SEED));

    // known answer for the reference crc
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < 9; index++) begin
      crc = crc_byte(crc, 8'h31 + 8'(index));
    end
    if (~crc != 32'hCBF43926) begin
      $error("reference crc gives %h", ~crc);
      errors++;
    end

    expected_framing = 0;
    expected.push_back(32'h5249FFFF);
    for (int firing = 0; firing < FIRINGS; firing++) begin
      flag_restart[firing] = ($urandom_range(0, 3) == 0);
      flag_framing[firing] = ($urandom_range(0, 5) == 0);
      if (flag_framing[firing]) begin
        expected_framing++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        pick = $urandom_range(0, 9);
        if (pick < 4) begin
          segment_length[firing][lane] = $urandom_range(1, 8);
        end else if (pick < 8) begin
          segment_length[firing][lane] = $urandom_range(1, REGION);
        end else begin
          segment_length[firing][lane] = REGION;
        end
        for (int word = 0; word < REGION; word++) begin
          segment_data[firing][lane][word] = $urandom;
        end
      end

      // expected packet
      crc = 32'hFFFFFFFF;
      for (int word = 0; word < HEADER_WORDS; word++) begin
        if (word == 0) begin
          header = {16'h5249, 6'd0, flag_framing[firing], flag_restart[firing], 8'(LANES)};
        end else if (word == 1) begin
          header = firing;
        end else begin
          header = '0;
          for (int slot = 0; slot < 4; slot++) begin
            if (4 * (word - 2) + slot < LANES) begin
              header[8 * slot +: 8] = 8'(segment_length[firing][4 * (word - 2) + slot]);
            end
          end
        end
        expected.push_back(header);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int word = 0; word < int'(segment_length[firing][lane]); word++) begin
          expected.push_back(segment_data[firing][lane][word]);
        end
      end
      for (int position = expected.size() - (HEADER_WORDS + packet_body(firing)); position < expected.size(); position++) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          crc = crc_byte(crc, expected[position][8 * byte_index +: 8]);
        end
      end
      expected.push_back(~crc);
    end
  end

  function automatic int packet_body(input int firing);
    int words;
    words = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      words += int'(segment_length[firing][lane]);
    end
    return words;
  endfunction

  // behavioural lanes
  // A lane writes the first words of its next segment before it closes the current one, as the
  // packer does while the current segment's last words and clears are still going out.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        valid = 1'b0;
    logic [7:0]  index = '0;
    logic        next = 1'b0;
    logic [31:0] data = '0;
    logic        close = 1'b0;
    logic [7:0]  words = '0;

    assign write_valid[lane] = valid;
    assign write_index[lane] = index;
    assign write_next[lane] = next;
    assign write_data[lane] = data;
    assign close_valid[lane] = close;
    assign close_words[lane] = words;

    task automatic write_word(input int firing, input int word, input bit ahead);
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0) @(negedge clk);
      valid = 1'b1;
      index = 8'(word);
      next = ahead;
      data = segment_data[firing][lane][word];
      #1;
      while (!write_ready[lane]) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      valid = 1'b0;
      index = 'x;
      next = 1'bx;
      data = 'x;
    endtask

    initial begin
      int early;
      int ahead;
      lanes_done[lane] = 0;
      early = 0;
      wait (rst_n);
      for (int firing = 0; firing < FIRINGS; firing++) begin
        for (int word = early; word < int'(segment_length[firing][lane]); word++) begin
          write_word(firing, word, 1'b0);
        end
        ahead = 0;
        if (firing + 1 < FIRINGS && $urandom_range(0, 1) == 1) begin
          ahead = $urandom_range(1, 3);
          if (ahead > int'(segment_length[firing + 1][lane])) begin
            ahead = int'(segment_length[firing + 1][lane]);
          end
          for (int word = 0; word < ahead; word++) begin
            write_word(firing + 1, word, 1'b1);
          end
        end
        early = ahead;
        repeat ($urandom_range(0, 4)) @(negedge clk);
        close = 1'b1;
        words = 8'(segment_length[firing][lane]);
        #1;
        while (!close_ready[lane]) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
        close = 1'b0;
        words = '0;
      end
      lanes_done[lane] = 1;
    end
  end

  // firing records
  initial begin
    wait (rst_n);
    for (int firing = 0; firing < FIRINGS; firing++) begin
      repeat ($urandom_range(0, 200)) @(negedge clk);
      firing_valid = 1'b1;
      firing_restart = flag_restart[firing];
      firing_framing = flag_framing[firing];
      #1;
      while (!firing_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      firing_valid = 1'b0;
    end
    firings_done = 1;
  end

  // mac_ready patterns, changed every few thousand cycles
  int mode;
  int stall_left;
  bit steady_ready;

  initial begin
    mode = 0;
    stall_left = 0;
    steady_ready = 0;
    forever begin
      @(negedge clk);
      steady_ready = 0;
      case (mode)
        0: begin
          mac_ready = 1'b1;
          steady_ready = 1;
        end
        1: mac_ready = !mac_ready;
        2: mac_ready = ($urandom_range(0, 1) == 1);
        3: begin
          if (stall_left > 0) begin
            stall_left--;
            mac_ready = 1'b0;
          end else if ($urandom_range(0, 99) == 0) begin
            stall_left = $urandom_range(200, 3000);
            mac_ready = 1'b0;
          end else begin
            mac_ready = 1'b1;
          end
        end
        default: mac_ready = ($urandom_range(0, 9) != 0);
      endcase
    end
  end

  initial begin
    forever begin
      repeat (4000) @(negedge clk);
      mode = (mode + 1) % 5;
      stall_left = 0;
    end
  end

  // MAC monitor
  int          received = 0;
  int          packets_seen = 0;
  int          bubbles = 0;
  bit          in_packet = 0;
  logic        held_valid = 1'b0;
  logic        held_ready = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  bit          previous_steady = 0;

  initial begin
    forever begin
      @(negedge clk);
      #2;
      if (!config_valid && mac_valid) begin
        $error("mac_valid before config_valid");
        errors++;
      end
      if (held_valid && !held_ready) begin
        if (!mac_valid || mac_data !== held_data || mac_last !== held_last) begin
          $error("MAC word changed while mac_ready was low");
          errors++;
        end
      end
      if (in_packet && previous_steady && steady_ready && !mac_valid) begin
        bubbles++;
      end
      if (mac_valid && mac_ready) begin
        if (received >= expected.size()) begin
          $error("extra word %h", mac_data);
          errors++;
        end else begin
          if (mac_data !== expected[received]) begin
            $error("word %0d is %h, expected %h", received, mac_data, expected[received]);
            errors++;
          end
          if (mac_last !== (received == 0 || (received > 1 && expected_last(received)))) begin
            $error("word %0d has mac_last %b", received, mac_last);
            errors++;
          end
        end
        received++;
        in_packet = !mac_last;
        if (mac_last && received > 1) begin
          packets_seen++;
        end
      end
      previous_steady = steady_ready;
      held_valid = mac_valid;
      held_ready = mac_ready;
      held_data = mac_data;
      held_last = mac_last;
      if (errors > 10) begin
        $fatal(1, "too many errors");
      end
    end
  end

  // position of each packet's crc word in the expected stream
  function automatic bit expected_last(input int position);
    int end_position;
    end_position = 0;
    for (int firing = 0; firing < FIRINGS; firing++) begin
      end_position += HEADER_WORDS + packet_body(firing) + 1;
      if (position == end_position) begin
        return 1;
      end
      if (position < end_position) begin
        return 0;
      end
    end
    return 0;
  endfunction

  // run
  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(negedge clk);
    config_valid = 1'b1;
    fork
      begin
        wait (received == expected.size());
      end
      begin
        repeat (400000) @(negedge clk);
        $error("time-out with %0d of %0d words", received, expected.size());
        errors++;
      end
    join_any
    repeat (50) @(negedge clk);
    if (received != expected.size()) begin
      $error("received %0d words, expected %0d", received, expected.size());
      errors++;
    end
    if (packets_sent != FIRINGS || packets_seen != FIRINGS) begin
      $error("packet count %0d, seen %0d, expected %0d", packets_sent, packets_seen, FIRINGS);
      errors++;
    end
    if (framing_errors != 16'(expected_framing)) begin
      $error("framing count %0d, expected %0d", framing_errors, expected_framing);
      errors++;
    end
    if (bubbles != 0) begin
      $error("%0d idle cycles inside packets with mac_ready high", bubbles);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ric_packetizer LANES=%0d: %0d packets, %0d words", LANES, packets_seen, received);
    end else begin
      $fatal(1, "FAIL ric_packetizer LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
