`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CLK_PERIOD = 12.5ns;
  localparam realtime PCLK_PERIOD = 25ns;
  localparam realtime PCLK_OFFSET = 3.1ns;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 400;
  localparam int ERROR_LIMIT = 20;
  localparam logic [11:0] REGISTERS [11] = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014,
                                             12'h018, 12'h020, 12'h024, 12'h028, 12'h01c};

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic        mac_ready = 1'b1;

  wire         dsp_ready;
  wire         mac_valid;
  wire  [31:0] mac_data;
  wire         mac_last;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire  [7:0]  scan_out;

  // functional mode, DSP idle, MAC always ready
  ric dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .dsp_valid (1'b0),
    .dsp_ready (dsp_ready),
    .dsp_data  (64'd0),
    .dsp_last  (1'b0),
    .mac_valid (mac_valid),
    .mac_ready (mac_ready),
    .mac_data  (mac_data),
    .mac_last  (mac_last),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (32'd0),
    .pstrb     (4'd0),
    .pprot     (3'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // checking state
  bit   core_checked;
  bit   apb_checked;
  int   errors;
  int   clk_samples;
  int   pclk_samples;
  int   mac_words;
  int   end_markers;
  int   apb_reads;
  int   ready_cycles;

  function automatic void unknown(string what, string value);
    errors++;
    if (errors <= ERROR_LIMIT) $display("%0.1f ns: %s is %s", $realtime, what, value);
  endfunction

  // clk domain, sampled twice a cycle
  always @(posedge clk or negedge clk) begin
    if (core_checked) begin
      clk_samples++;
      if ($isunknown(dsp_ready)) unknown("dsp_ready", $sformatf("%b", dsp_ready));
      if ($isunknown(mac_valid)) unknown("mac_valid", $sformatf("%b", mac_valid));
      if ($isunknown(mac_last)) unknown("mac_last", $sformatf("%b", mac_last));
      if (mac_valid === 1'b1 && $isunknown(mac_data)) unknown("mac_data with mac_valid", $sformatf("%h", mac_data));
    end
  end

  always @(posedge clk) begin
    if (core_checked && dsp_ready === 1'b1) ready_cycles++;
    if (core_checked && mac_valid === 1'b1 && mac_ready) begin
      mac_words++;
      if (mac_last === 1'b1 && mac_data === 32'h5249ffff) end_markers++;
    end
  end

  // pclk domain
  always @(posedge pclk or negedge pclk) begin
    if (apb_checked) begin
      pclk_samples++;
      if ($isunknown(pready)) unknown("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr)) unknown("pslverr", $sformatf("%b", pslverr));
      if ($isunknown(irq)) unknown("irq", $sformatf("%b", irq));
    end
  end

  always @(posedge pclk) begin
    if (apb_checked && psel && penable && !pwrite && pready === 1'b1) begin
      apb_reads++;
      if ($isunknown(prdata)) unknown($sformatf("prdata of 0x%03x", paddr), $sformatf("%h", prdata));
    end
  end

  task automatic read_registers();
    foreach (REGISTERS[index]) begin
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      paddr = REGISTERS[index];
      @(negedge pclk);
      penable = 1'b1;
      for (int wait_cycles = 0; wait_cycles < 16 && pready !== 1'b1; wait_cycles++) @(negedge pclk);
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // The resets fall after time 0, because the asynchronous reset of a flop needs an edge. They are
  // released away from the clock edges, and the checks of a domain start at the release of its port.
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    #4.7;
    presetn = 1'b1;
    apb_checked = 1'b1;
    #11.3;
    rst_n = 1'b1;
    core_checked = 1'b1;

    // both resets released, the configuration is copied to the core
    clk_cycles(SETTLE_CYCLES / 4);
    read_registers();
    clk_cycles(SETTLE_CYCLES);
    if (ready_cycles == 0) begin
      $display("dsp_ready never rose after the configuration copy");
      errors++;
    end

    // core reset alone
    #3.3;
    rst_n = 1'b0;
    clk_cycles(RESET_CYCLES);
    #5.1;
    rst_n = 1'b1;
    clk_cycles(SETTLE_CYCLES);

    // APB reset alone
    #2.9;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    #7.7;
    presetn = 1'b1;
    clk_cycles(SETTLE_CYCLES);
    read_registers();
    clk_cycles(16);

    $display("samples: %0d on clk, %0d on pclk; %0d cycles with dsp_ready, %0d MAC words, %0d end markers, %0d APB reads",
             clk_samples, pclk_samples, ready_cycles, mac_words, end_markers, apb_reads);
    if (end_markers < 2) begin
      $display("expected an end marker after each release of rst_n, saw %0d", end_markers);
      errors++;
    end
    if (apb_reads != 2 * $size(REGISTERS)) begin
      $display("%0d of %0d APB reads completed", apb_reads, 2 * $size(REGISTERS));
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL xprop: %0d errors", errors);
      $fatal(1, "unknown values on the outputs");
    end
    $display("PASS xprop: no unknown control output or used data");
    $finish;
  end

endmodule
