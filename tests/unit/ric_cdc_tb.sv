`timescale 1ns / 1ps

module ric_cdc_tb;

  parameter int SEED = 1;
  parameter int TRIALS = 240;
  parameter realtime STEP = 1.9;

  localparam realtime CLK_PERIOD = 12.5;
  localparam realtime DRIFT = 0.0437;
  localparam realtime PCLK_PERIODS[3] = '{25.0, 100.0, 400.0};

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  realtime     pclk_half = 12.5;

  logic        rst_sync_n;
  logic        presetn_sync;
  logic        config_launch;
  logic        ctrl_enable;
  logic [15:0] ctrl_interval;
  logic        config_pending;
  logic [31:0] status_packets;
  logic [15:0] status_framing;
  logic        status_packets_changed;
  logic        status_framing_changed;
  logic        config_valid;
  logic        config_apply;
  logic        config_enable;
  logic [15:0] config_interval;
  logic [31:0] packets_sent;
  logic [15:0] framing_errors;

  // clk at 80 MHz, pclk asynchronous with a drift
  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #3.1;
    forever #(pclk_half) pclk = !pclk;
  end

  ric_reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  ric_reset_sync u_reset_apb (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (1'b0),
    .rst_sync_n (presetn_sync)
  );

  ric_cdc u_cdc (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .pclk                   (pclk),
    .presetn                (presetn_sync),
    .config_launch          (config_launch),
    .ctrl_enable            (ctrl_enable),
    .ctrl_interval          (ctrl_interval),
    .rate_shift             (4'd0),
    .config_pending         (config_pending),
    .status_packets         (status_packets),
    .status_framing         (status_framing),
    .status_packets_changed (status_packets_changed),
    .status_framing_changed (status_framing_changed),
    .config_valid           (config_valid),
    .config_apply           (config_apply),
    .config_enable          (config_enable),
    .config_interval        (config_interval),
    .packets_sent           (packets_sent),
    .framing_errors         (framing_errors)
  );

  int errors = 0;

  // every capture is judged, and the first ten failures are shown
  task automatic fail(input string message);
    if (errors < 10) begin
      $display("ERROR: %s", message);
    end
    errors++;
  endtask

  // core counters, cleared by the core reset
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      packets_sent <= '0;
      framing_errors <= '0;
    end else if ($urandom_range(0, 3) == 0) begin
      packets_sent <= packets_sent + 32'd1;
      if ($urandom_range(0, 7) == 0) begin
        framing_errors <= framing_errors + 16'd1;
      end
    end
  end

  // register writes as ric_regs makes them, with the reset values after presetn
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      config_launch <= 1'b0;
      ctrl_enable <= 1'b1;
      ctrl_interval <= '0;
    end else begin
      config_launch <= $urandom_range(0, 5) == 0;
      if ($urandom_range(0, 5) == 0) begin
        ctrl_enable <= 1'($urandom);
        ctrl_interval <= 16'($urandom);
      end
    end
  end

  realtime status_changed = -1.0e9;
  realtime config_changed = -1.0e9;
  realtime status_closest;
  realtime config_closest;
  int      status_captures;
  int      config_captures;
  bit      watch_status = 0;
  bit      watch_config = 0;

  // last change of each held bus
  logic [50:0] status_bus;
  logic [16:0] config_bus;

  assign status_bus = {u_cdc.bus_packets, u_cdc.bus_framing, u_cdc.bus_packets_changed, u_cdc.bus_framing_changed,
                       u_cdc.bus_copy};
  assign config_bus = {u_cdc.bus_enable, u_cdc.bus_interval};

  initial forever begin
    @(status_bus);
    status_changed = $realtime;
  end

  initial forever begin
    @(config_bus);
    config_changed = $realtime;
  end

  // A bus that changes at the capture edge itself is dated in that time step, so each check waits a
  // picosecond.
  always @(posedge pclk) begin
    if (watch_status && u_cdc.status_capture === 1'b1) begin
      realtime at;
      at = $realtime;
      #0.001;
      status_captures++;
      if (at - status_changed < status_closest) status_closest = at - status_changed;
      if (at - status_changed < CLK_PERIOD) begin
        fail($sformatf("status bus captured at %0.3f ns, %0.3f ns after it changed", at, at - status_changed));
      end
    end
  end

  always @(posedge clk) begin
    if (watch_config && u_cdc.config_capture === 1'b1) begin
      realtime at;
      at = $realtime;
      #0.001;
      config_captures++;
      if (at - config_changed < config_closest) config_closest = at - config_changed;
      if (at - config_changed < CLK_PERIOD) begin
        fail($sformatf("configuration bus captured at %0.3f ns, %0.3f ns after it changed", at,
                       at - config_changed));
      end
    end
  end

  task automatic wait_status_captures(int count);
    repeat (count) begin
      do @(posedge pclk); while (u_cdc.status_capture !== 1'b1);
    end
  endtask

  task automatic wait_config_captures(int count);
    repeat (count) begin
      do @(posedge clk); while (u_cdc.config_capture !== 1'b1);
    end
  endtask

  // time from one status request to the next, the span that the pulses sweep
  task automatic measure_span(output realtime span);
    realtime first;
    @(posedge u_cdc.status_request);
    first = $realtime;
    @(posedge u_cdc.status_request);
    span = $realtime - first;
  endtask

  // rst_n pulses shorter than a clk cycle at every phase of a status transfer
  task automatic status_pulses(realtime pclk_period, output int trials);
    realtime span, delay, width;
    status_closest = 1.0e9;
    status_captures = 0;
    watch_status = 1;
    measure_span(span);
    trials = span / STEP > TRIALS ? int'(span / STEP) : TRIALS;
    for (int trial = 0; trial < trials; trial++) begin
      delay = STEP * trial - span * $floor(STEP * trial / span);
      width = 0.5 + (trial * 3.7) - 11.5 * $floor(trial * 3.7 / 11.5);
      @(posedge u_cdc.status_request);
      #(delay);
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
      wait (config_valid === 1'b1);
      wait_status_captures(3);
    end
    watch_status = 0;
    $display("pclk %0.1f ns, %0d rst_n pulses: %0d status captures, closest %0.3f ns after a change of the held bus",
             pclk_period, trials, status_captures, status_closest);
  endtask

  // presetn pulses shorter than a pclk cycle at every phase of a configuration transfer
  task automatic config_pulses(realtime pclk_period, output int trials);
    realtime span, first, delay, width;
    config_closest = 1.0e9;
    config_captures = 0;
    watch_config = 1;
    @(posedge u_cdc.config_request);
    first = $realtime;
    @(posedge u_cdc.config_request);
    span = $realtime - first;
    trials = span / STEP > TRIALS ? int'(span / STEP) : TRIALS;
    for (int trial = 0; trial < trials; trial++) begin
      delay = STEP * trial - span * $floor(STEP * trial / span);
      width = pclk_period * (0.05 + 0.9 * (trial % 7) / 6.0);
      @(posedge u_cdc.config_request);
      #(delay);
      presetn = 1'b0;
      #(width);
      presetn = 1'b1;
      wait_config_captures(3);
    end
    watch_config = 0;
    $display("pclk %0.1f ns, %0d presetn pulses: %0d configuration captures, closest %0.3f ns after a change of the held bus",
             pclk_period, trials, config_captures, config_closest);
  endtask

  initial begin
    int status_trials, config_trials;
    void'($urandom(SEED));
    foreach (PCLK_PERIODS[index]) begin
      pclk_half = PCLK_PERIODS[index] / 2.0 + DRIFT;
      rst_n = 1'b0;
      presetn = 1'b0;
      #(4.0 * PCLK_PERIODS[index]);
      presetn = 1'b1;
      #(2.0 * PCLK_PERIODS[index]);
      rst_n = 1'b1;
      wait (config_valid === 1'b1);
      wait_status_captures(4);
      status_pulses(PCLK_PERIODS[index], status_trials);
      config_pulses(PCLK_PERIODS[index], config_trials);
      if (status_captures < 3 * status_trials || config_captures < 3 * config_trials) begin
        fail($sformatf("pclk %0.1f ns: too few captures", PCLK_PERIODS[index]));
      end
    end

    if (errors == 0) begin
      $display("PASS ric_cdc held buses: no capture within a clk period of a change");
    end else begin
      $fatal(1, "FAIL ric_cdc held buses: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "time-out");
  end

endmodule
