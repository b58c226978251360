# Gate-level runs take the kit's functional cell models, without timing.
gate_simulate := poppy sim --seed 1 -nospecify
xprop_command = RTL_FILES="$(RTL_FILES)" tools/xcheck/check_xprop.sh $(1) $(2)

# The testbench with probes builds as sign-off builds its bench: $(1) is the top, $(2) the folder,
# and the run is $(2)/$(1).
bench_compile = verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --top-module $(1) --Mdir $(2) -o $(1)
