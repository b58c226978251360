include = ["signoff/ric.limits.toml", "signoff/ric.sources.toml"]
name = "ric_fixes"
design = "eco/fixes_design.json"

# the layout judged: spare/final, or placed for an interim run of the base stages
[vars]
build = "build/ric_fixes"
layout = "spare/final"

[files]
synth = "$build/synth.v"
def = "$build/$layout.def"
gds = "$build/spare/final.gds"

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

# Release 1.6 is a new layout, so placement and routing change everywhere, but the pins and the
# outline stay where release 1.0's floorplan put them. The start is release 1.0's grid stage, which
# adds the supply pins to the floorplan's signal pins.
[frozen]
start = "build/ric/grid.def"
keep = ["pins", "pin_order", "outline"]
reason = "chip integration keeps the block's abstract of releases 1.0 to 1.5"

# Power is judged on the random scenes at the start of the workload run, as in earlier releases.
# The escapes with long carried runs that follow them measure the coding rate.
[power]
workload = "test=workload"
to_ns = "workload_random_end_ns"

# goal, derived in the specification (Release 1.6)
[[goal]]
figure = "power_mw"
max = 95.0
