include = ["signoff/ric.limits.toml", "signoff/ric.sources.toml", "signoff/ric_slew.frozen.toml"]
name = "ric_slew"
design = "eco/fixes_design.json"

[vars]
build = "build/ric_slew"

[files]
synth = "build/ric_fixes/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ric_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ric_shift.sdc"]

# macros
# The layout uses run-time copies of the SRAM LEFs that add antenna gate areas to the input pins.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ric/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/ric/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views ask 0.04 ns of transition on address and mask pins, which no cell meets"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted during layout"

# structure
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot", "pstrb[2]", "pstrb[3]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-addressed, pprot is ignored, and no register has a field above bit 15"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_acknowledge", "u_cdc.config_request", "u_cdc.status_acknowledge", "u_cdc.status_request"]
reason = "four-phase request and acknowledge of the configuration and status transfers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.released", "u_reset_core.stage"]
reason = "the core reset is asserted at any time and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.released", "u_reset_apb.stage"]
reason = "the APB reset is asserted at any time and released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.bus_enable", "u_cdc.bus_interval", "u_cdc.bus_copy", "u_cdc.bus_packets", "u_cdc.bus_framing", "u_cdc.bus_packets_changed", "u_cdc.bus_framing_changed"]
reason = "held buses, captured only once the synchronized request shows that they are stable"

# Power is judged on the random scenes at the start of the workload run, as in earlier releases.
# The escapes with long carried runs that follow them measure the coding rate.
[power]
workload = "test=workload"
to_ns = "workload_random_end_ns"

# goals, derived in the specification (Release 1.7)
[[goal]]
figure = "power_mw"
max = 95.0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 15
