# ric: the range-image compressor, hardened as one flat level
kind = "block"
kit = "sky130hd"
cells = 66000                  # a ceiling: twice the 33,000 placed cells of four lanes

[limits]
ir_drop_pct = 2.0              # static drop on each rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # the grid on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0   # each SRAM at full access
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_slew_ns = 0.75             # data nets; clock nets 0.5 ns in the SDC
max_delay_ns = 12.5            # crossings and asynchronous inputs: one core period

# functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.375]

# scan shift at 20 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 11.3]
output_ns = [0.0, 11.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 11.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# clocks, resets and test ports in functional mode: drive and load only
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# sustained coding rate on the worst-case workload
[[goal]]
figure = "bench_throughput_msps"
min = 16.0

# outline fixed at RTL freeze: 46% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 4960000
