package ric_gate_pkg;

  localparam int GATES = 7;
  localparam int ROW_GATE = 4;
  localparam int SIDE_GATE = 5;
  localparam int BUFFERS = 3;
  localparam int STEADY_CYCLES = 5;

  localparam string GATE_NAMES[GATES] = '{"lane 0", "lane 1", "lane 2", "lane 3", "row buffer",
                                          "packet buffer A", "packet buffer B"};

  // written by the probes
  int gate_probes[GATES];
  longint gate_edges[GATES];
  int buffer_probes[BUFFERS];
  bit buffer_access[BUFFERS];
  bit buffer_read[BUFFERS];

  // history of the last three rising edges
  longint seen_edges[GATES];
  bit passed[GATES];
  bit passed_before[GATES];
  bit access_before[BUFFERS];
  bit read_before[BUFFERS];
  bit read_earlier[BUFFERS];
  bit settled_before;
  bit idle_before;
  int steady;
  bit probes_checked;
  longint ruled_cycles;
  longint settled_cycles;
  longint idle_cycles;

  function automatic bit has_text(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic int gate_number(string path);
    if (has_text(path, "u_gate_a")) return SIDE_GATE;
    if (has_text(path, "u_gate_b")) return SIDE_GATE + 1;
    if (has_text(path, "u_input")) return ROW_GATE;
    for (int lane = 0; lane < 4; lane++)
      if (has_text(path, $sformatf("g_lane[%0d]", lane))) return lane;
    return -1;
  endfunction

  // state memories are not followed
  function automatic int buffer_number(string path);
    if (has_text(path, "u_row_buffer")) return 0;
    if (has_text(path, "u_buffer_a")) return 1;
    if (has_text(path, "u_buffer_b")) return 2;
    return -1;
  endfunction

  // Called once a cycle after the falling edge of clk. settled: every firing taken has had its
  // packet header taken and no beat of a later one has come in. idle: no packet is left to send either.
  function automatic string check_cycle(logic rst_n, logic scan_en, logic test_mode, bit settled, bit idle);
    string text;
    text = "";

    if (!probes_checked) begin
      probes_checked = 1;
      foreach (gate_probes[gate])
        if (text == "" && gate_probes[gate] != 1)
          text = $sformatf("%0d probes found on the %s clock gate", gate_probes[gate], GATE_NAMES[gate]);
      foreach (buffer_probes[buffer])
        if (text == "" && buffer_probes[buffer] != 1)
          text = $sformatf("%0d probes found on buffer macro %0d", buffer_probes[buffer], buffer);
    end

    foreach (passed[gate]) begin
      passed_before[gate] = passed[gate];
      passed[gate] = gate_edges[gate] != seen_edges[gate];
      seen_edges[gate] = gate_edges[gate];
    end

    // the rules hold in the functional mode, once the reset synchronizer has let go
    if (rst_n !== 1'b1 || scan_en !== 1'b0 || test_mode !== 1'b0) steady = 0;
    else if (steady < STEADY_CYCLES) steady++;

    if (steady >= STEADY_CYCLES) begin
      ruled_cycles++;
      if (settled && settled_before) settled_cycles++;
      if (idle && idle_before) idle_cycles++;

      // row buffer: open for the edge after each read, and only then
      if (text == "" && passed[ROW_GATE] && !read_before[0])
        text = "row buffer clock gate passed an edge without a read at the edge before";
      if (text == "" && !passed[ROW_GATE] && read_before[0])
        text = "row buffer clock gate held back the edge after a read";

      // packet buffer sides, judged one edge late: open for an access at that edge or the next,
      // and for the edge after a read
      for (int side = 0; side < 2; side++) begin
        bit wanted;
        wanted = buffer_access[1 + side] || access_before[1 + side] || read_earlier[1 + side];
        if (text == "" && passed_before[SIDE_GATE + side] && !wanted)
          text = {GATE_NAMES[SIDE_GATE + side], " clock gate passed an edge with no access next to it"};
        if (text == "" && !passed_before[SIDE_GATE + side] && wanted)
          text = {GATE_NAMES[SIDE_GATE + side], " clock gate held back an edge next to an access"};
      end

      foreach (passed[gate]) begin
        if (text == "" && gate < SIDE_GATE && settled && settled_before && passed[gate])
          text = {GATE_NAMES[gate], " clock gate passed an edge after the last packet header"};
        if (text == "" && gate >= SIDE_GATE && idle && idle_before && passed[gate])
          text = {GATE_NAMES[gate], " clock gate passed an edge with no packet to send"};
      end
    end

    foreach (access_before[buffer]) begin
      read_earlier[buffer] = read_before[buffer];
      read_before[buffer] = buffer_read[buffer];
      access_before[buffer] = buffer_access[buffer];
    end
    settled_before = settled;
    idle_before = idle;
    return text;
  endfunction

  function automatic string summary();
    return $sformatf("clock gates followed for %0d cycles, %0d of them settled and %0d idle, edges %0d %0d %0d %0d %0d %0d %0d",
                     ruled_cycles, settled_cycles, idle_cycles, gate_edges[0], gate_edges[1], gate_edges[2],
                     gate_edges[3], gate_edges[4], gate_edges[5], gate_edges[6]);
  endfunction

endpackage

// counts the rising edges of one gated clock
module ric_gate_probe (
  input logic gated
);

  int gate;

  initial begin
    gate = ric_gate_pkg::gate_number($sformatf("%m"));
    if (gate >= 0) ric_gate_pkg::gate_probes[gate]++;
  end

  always @(posedge gated) if (gate >= 0) ric_gate_pkg::gate_edges[gate]++;

endmodule

// port 0 of a buffer macro as the macro takes it at each rising edge
module ric_buffer_probe (
  input logic clock,
  input logic select_n,
  input logic write_n
);

  int buffer;

  initial begin
    buffer = ric_gate_pkg::buffer_number($sformatf("%m"));
    if (buffer >= 0) ric_gate_pkg::buffer_probes[buffer]++;
  end

  always @(posedge clock) if (buffer >= 0) begin
    ric_gate_pkg::buffer_access[buffer] = select_n === 1'b0;
    ric_gate_pkg::buffer_read[buffer] = select_n === 1'b0 && write_n === 1'b1;
  end

endmodule

// follows the testbench and reports each broken rule
module ric_gate_watch (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode,
  input bit   settled,
  input bit   idle
);

  string text;
  int violations;

  // A nanosecond after the falling edge the testbench has booked the coming transfers.
  always @(negedge clk) if ($realtime > 0) begin
    #1;
    text = ric_gate_pkg::check_cycle(rst_n, scan_en, test_mode, settled, idle);
    if (text != "") begin
      violations++;
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  end

  final $display("%s: %0d rules broken", ric_gate_pkg::summary(), violations);

endmodule

// The probes attach to the kit's cells and macros by type, which the RTL and a flat netlist share.
bind ric_tb ric_gate_watch u_gate_watch (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .test_mode (test_mode),
  .settled   (build_index == 0 && !discarding && !marker_expected
              && (expected.size() == 0 || (expected.size() == 1 && frame.size() > 0))),
  .idle      (bench_idle())
);
bind sky130_fd_sc_hd__sdlclkp_4 ric_gate_probe u_gate_probe (.gated(GCLK));
bind sky130_sram_2kbyte_1rw1r_32x512_8 ric_buffer_probe u_buffer_probe (.clock(clk0), .select_n(csb0), .write_n(web0));
bind sky130_sram_1kbyte_1rw1r_32x256_8 ric_buffer_probe u_buffer_probe (.clock(clk0), .select_n(csb0), .write_n(web0));
