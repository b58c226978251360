module ric_packetizer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic                   config_valid,

  input  logic [LANES-1:0]       write_valid,
  output logic [LANES-1:0]       write_ready,
  input  logic [LANES-1:0][6:0]  write_index,
  input  logic [LANES-1:0][31:0] write_data,
  input  logic [LANES-1:0]       close_valid,
  output logic [LANES-1:0]       close_ready,
  input  logic [LANES-1:0][7:0]  close_words,

  input  logic                   firing_valid,
  output logic                   firing_ready,
  input  logic                   firing_restart,
  input  logic                   firing_framing,

  output logic                   mac_valid,
  input  logic                   mac_ready,
  output logic [31:0]            mac_data,
  output logic                   mac_last,

  output logic [31:0]            packets_sent,
  output logic [15:0]            framing_errors
);

  localparam int REGION = 512 / LANES;
  localparam int HEADER_WORDS = 2 + (LANES + 3) / 4;
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [31:0] END_MARKER = 32'h5249FFFF;
  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;

  typedef enum logic [1:0] {
    WORD_MEMORY,
    WORD_HEADER,
    WORD_CRC,
    WORD_MARKER
  } word_kind_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_SEGMENT,
    SEND_CRC
  } send_state_t;

  typedef struct packed {
    logic       valid;
    word_kind_t kind;
    logic [2:0] index;
    logic       buffer;
    logic       last;
  } tag_t;

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc ^ word;
    for (int step = 0; step < 32; step++) begin
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    end
    return value;
  endfunction

  // buffer turn
  logic [LANES-1:0]            lane_buffer;
  logic [1:0][LANES-1:0]       closed;
  logic [1:0][LANES-1:0][7:0]  segment_words;
  logic [1:0]                  record_valid;
  logic [1:0]                  record_restart;
  logic [1:0]                  record_framing;
  logic                        firing_buffer;
  logic                        send_buffer;

  // write arbitration
  logic [LANES-1:0]            write_request;
  logic [LANE_BITS-1:0]        write_priority;
  logic [LANE_BITS-1:0]        write_lane;
  logic                        write_found;
  logic [8:0]                  write_address;
  logic                        write_buffer;
  logic [31:0]                 write_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_request[lane] = write_valid[lane] && !closed[lane_buffer[lane]][lane];
    end
  end

  always_comb begin
    write_found = 1'b0;
    write_lane = '0;
    for (int offset = 0; offset < LANES; offset++) begin
      logic [LANE_BITS-1:0] candidate;
      candidate = LANE_BITS'((int'(write_priority) + offset) % LANES);
      if (!write_found && write_request[candidate]) begin
        write_found = 1'b1;
        write_lane = candidate;
      end
    end
  end

  always_comb begin
    write_ready = '0;
    write_ready[write_lane] = write_found;
  end

  assign write_address = 9'(REGION * int'(write_lane)) + 9'(write_index[write_lane]);
  assign write_buffer = lane_buffer[write_lane];
  assign write_word = write_data[write_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_priority <= '0;
    end else if (write_found) begin
      write_priority <= (write_lane == LANE_BITS'(LANES - 1)) ? '0 : write_lane + 1'b1;
    end
  end

  // segment close, one lane per cycle
  logic                        close_found;
  logic [LANE_BITS-1:0]        close_lane;

  always_comb begin
    close_found = 1'b0;
    close_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!close_found && close_valid[lane] && !closed[lane_buffer[lane]][lane]) begin
        close_found = 1'b1;
        close_lane = LANE_BITS'(lane);
      end
    end
  end

  always_comb begin
    close_ready = '0;
    close_ready[close_lane] = close_found;
  end

  assign firing_ready = !record_valid[firing_buffer];

  // readout sequencer
  send_state_t                 send_state;
  logic [2:0]                  header_index;
  logic [LANE_BITS-1:0]        read_lane;
  logic [6:0]                  read_index;
  logic [8:0]                  read_address;
  logic                        marker_pending;
  logic                        packet_ready;
  logic                        segment_end;
  logic                        issue_room;
  logic                        issue;
  tag_t                        issue_tag;
  tag_t [3:1]                  tag;
  logic                        packet_done;
  logic                        mac_load;
  logic [2:0]                  queue_count;

  assign packet_ready = (&closed[send_buffer]) && record_valid[send_buffer];
  assign segment_end = {1'b0, read_index} == segment_words[send_buffer][read_lane] - 8'd1;

  // A word is issued only if the output queue can take it together with the words still in the
  // buffer's read pipeline, because that pipeline can't stall.
  assign issue_room = 4'(mac_valid) + 4'(queue_count) + 4'(tag[1].valid) + 4'(tag[2].valid) + 4'(tag[3].valid) <= 4'd4;

  always_comb begin
    issue = 1'b0;
    issue_tag = '0;
    issue_tag.buffer = send_buffer;
    issue_tag.index = header_index;
    packet_done = 1'b0;
    case (send_state)
      SEND_IDLE: begin
        if (marker_pending && config_valid && issue_room) begin
          issue = 1'b1;
          issue_tag.kind = WORD_MARKER;
          issue_tag.last = 1'b1;
        end
      end
      SEND_HEADER: begin
        issue = issue_room;
        issue_tag.kind = WORD_HEADER;
      end
      SEND_SEGMENT: begin
        issue = issue_room;
        issue_tag.kind = WORD_MEMORY;
      end
      SEND_CRC: begin
        issue = issue_room;
        issue_tag.kind = WORD_CRC;
        issue_tag.last = 1'b1;
        packet_done = issue_room;
      end
      default: begin
      end
    endcase
    issue_tag.valid = issue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      header_index <= '0;
      read_lane <= '0;
      read_index <= '0;
      read_address <= '0;
      marker_pending <= 1'b1;
      send_buffer <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (issue) begin
            marker_pending <= 1'b0;
          end else if (!marker_pending && config_valid && packet_ready) begin
            send_state <= SEND_HEADER;
            header_index <= '0;
          end
        end
        SEND_HEADER: begin
          if (issue) begin
            header_index <= header_index + 3'd1;
            if (header_index == 3'(HEADER_WORDS - 1)) begin
              send_state <= SEND_SEGMENT;
              read_lane <= '0;
              read_index <= '0;
              read_address <= '0;
            end
          end
        end
        SEND_SEGMENT: begin
          if (issue) begin
            if (segment_end) begin
              read_index <= '0;
              read_address <= 9'(REGION * (int'(read_lane) + 1));
              read_lane <= read_lane + 1'b1;
              if (read_lane == LANE_BITS'(LANES - 1)) begin
                send_state <= SEND_CRC;
              end
            end else begin
              read_index <= read_index + 7'd1;
              read_address <= read_address + 9'd1;
            end
          end
        end
        SEND_CRC: begin
          if (issue) begin
            send_state <= SEND_IDLE;
            send_buffer <= !send_buffer;
          end
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // buffer and lane bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_buffer <= '0;
      closed <= '0;
      record_valid <= '0;
      record_restart <= '0;
      record_framing <= '0;
      firing_buffer <= 1'b0;
    end else begin
      if (packet_done) begin
        closed[send_buffer] <= '0;
        record_valid[send_buffer] <= 1'b0;
      end
      if (close_found) begin
        closed[lane_buffer[close_lane]][close_lane] <= 1'b1;
        lane_buffer[close_lane] <= !lane_buffer[close_lane];
      end
      if (firing_valid && firing_ready) begin
        record_valid[firing_buffer] <= 1'b1;
        record_restart[firing_buffer] <= firing_restart;
        record_framing[firing_buffer] <= firing_framing;
        firing_buffer <= !firing_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_found) begin
      segment_words[lane_buffer[close_lane]][close_lane] <= close_words[close_lane];
    end
  end

  // packet buffer sides
  logic [1:0]                  side_write;
  logic [1:0]                  side_read;
  logic [1:0]                  side_enable;
  logic [1:0]                  side_clk;
  logic [1:0]                  port_enable;
  logic [1:0]                  port_write;
  logic [1:0][8:0]             port_address;
  logic [1:0][31:0]            port_data;
  logic [1:0][31:0]            buffer_data;
  logic [1:0][31:0]            read_data;

  // each side's gate is open during reset so that its flops reset on a clock edge as well
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic        enable_q;
    logic        write_q;
    logic        capture_q;
    logic [8:0]  address_q;
    logic [31:0] data_q;
    logic [31:0] read_q;

    assign side_write[side] = write_found && write_buffer == side;
    assign side_read[side] = issue && issue_tag.kind == WORD_MEMORY && send_buffer == side;
    assign side_enable[side] = !rst_n || side_write[side] || side_read[side] || enable_q || capture_q;

    always_ff @(posedge side_clk[side] or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
        capture_q <= 1'b0;
      end else begin
        enable_q <= side_write[side] || side_read[side];
        write_q <= side_write[side];
        capture_q <= enable_q && !write_q;
      end
    end

    // The read-data register at the pin loads on every gated edge. Only the edge after a read
    // carries data, and the tag pipeline picks that one.
    always_ff @(posedge side_clk[side]) begin
      address_q <= side_write[side] ? write_address : read_address;
      data_q <= write_word;
      read_q <= buffer_data[side];
    end

    assign port_enable[side] = enable_q;
    assign port_write[side] = write_q;
    assign port_address[side] = address_q;
    assign port_data[side] = data_q;
    assign read_data[side] = read_q;
  end

  ric_clock_gate u_gate_a (
    .clk       (clk),
    .enable    (side_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (side_clk[0])
  );

  ric_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (side_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (side_clk[1])
  );

  ric_sram_512x32 u_buffer_a (
    .clk             (clk),
    .test_mode       (test_mode),
    .enable          (port_enable[0]),
    .write_enable    (port_write[0]),
    .write_mask      (4'hF),
    .address         (port_address[0]),
    .write_data      (port_data[0]),
    .read_data       (buffer_data[0]),
    .port1_enable    (1'b0),
    .port1_address   (9'd0),
    .port1_read_data ()
  );

  ric_sram_512x32 u_buffer_b (
    .clk             (clk),
    .test_mode       (test_mode),
    .enable          (port_enable[1]),
    .write_enable    (port_write[1]),
    .write_mask      (4'hF),
    .address         (port_address[1]),
    .write_data      (port_data[1]),
    .read_data       (buffer_data[1]),
    .port1_enable    (1'b0),
    .port1_address   (9'd0),
    .port1_read_data ()
  );

  // read pipeline tags, aligned with the buffer's read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag[1] <= issue_tag;
      tag[2] <= tag[1];
      tag[3] <= tag[2];
    end
  end

  // word assembly
  logic [31:0]                 header_word;
  logic [31:0]                 word;
  logic [31:0]                 crc;

  always_comb begin
    header_word = '0;
    case (tag[3].index)
      3'd0: begin
        header_word[31:16] = 16'h5249;
        header_word[9] = record_framing[tag[3].buffer];
        header_word[8] = record_restart[tag[3].buffer];
        header_word[7:0] = 8'(LANES);
      end
      3'd1: begin
        header_word = packets_sent;
      end
      default: begin
        for (int slot = 0; slot < 4; slot++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane == 4 * (int'(tag[3].index) - 2) + slot) begin
              header_word[8 * slot +: 8] = segment_words[tag[3].buffer][lane];
            end
          end
        end
      end
    endcase
  end

  always_comb begin
    case (tag[3].kind)
      WORD_MEMORY: word = read_data[tag[3].buffer];
      WORD_HEADER: word = header_word;
      WORD_CRC: word = ~crc;
      default: word = END_MARKER;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= CRC_INITIAL;
      packets_sent <= '0;
      framing_errors <= '0;
    end else if (tag[3].valid) begin
      if (tag[3].kind == WORD_CRC || tag[3].kind == WORD_MARKER) begin
        crc <= CRC_INITIAL;
      end else begin
        crc <= crc_update(crc, word);
      end
      if (tag[3].kind == WORD_CRC) begin
        packets_sent <= packets_sent + 32'd1;
      end
      if (tag[3].kind == WORD_HEADER && tag[3].index == 3'd0 && record_framing[tag[3].buffer]) begin
        framing_errors <= framing_errors + 16'd1;
      end
    end
  end

  // output queue and MAC register
  // mac_ready drives only the load enables here. A word goes straight to the MAC register when the
  // queue is empty, so the queue stays empty while mac_ready is high.
  logic [3:0][32:0]            queue;
  logic [1:0]                  queue_read;
  logic [1:0]                  queue_write;
  logic                        queue_empty;
  logic                        queue_push;
  logic                        queue_pop;

  assign queue_empty = queue_count == 3'd0;
  assign mac_load = !mac_valid || mac_ready;
  assign queue_pop = mac_load && !queue_empty;
  assign queue_push = tag[3].valid && !(mac_load && queue_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_data <= '0;
      mac_last <= 1'b0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (mac_load) begin
        if (!queue_empty) begin
          mac_valid <= 1'b1;
          {mac_last, mac_data} <= queue[queue_read];
        end else begin
          mac_valid <= tag[3].valid;
          if (tag[3].valid) begin
            {mac_last, mac_data} <= {tag[3].last, word};
          end
        end
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= {tag[3].last, word};
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && !queue_pop && queue_count == 3'd4));
  // Each word is checked against the lane's count of words taken since its close, which close_words
  // carries between closes. The count has one bit more than write_index, so a word past the region
  // fails here instead of wrapping onto the first word of the region.
  write_in_region: assert property (@(posedge clk) disable iff (!rst_n)
      write_found |-> 32'(close_words[write_lane]) < REGION);
  assert property (@(posedge clk) disable iff (!rst_n)
      close_found |-> close_words[close_lane] != 8'd0 && 32'(close_words[close_lane]) <= REGION);

endmodule
