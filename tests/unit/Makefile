ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/front/unit
SEED ?= 1
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert
RTL := $(ROOT)/rtl
MODEL := $(ROOT)/model/ric_model.py

.PHONY: all predict binarize input input5 cdc cdc-fault

all: predict binarize input input5

predict:
	mkdir -p $(BUILD)/predict
	if [ -f $(MODEL) ]; then python3 predict_vectors.py $(BUILD)/predict/vectors.txt $(SEED); fi
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/predict/obj --top-module ric_predict_tb \
	  $(RTL)/ric_predict.sv ric_predict_tb.sv
	$(BUILD)/predict/obj/Vric_predict_tb +verilator+seed+$(SEED) \
	  $(if $(wildcard $(MODEL)),+vectors=$(BUILD)/predict/vectors.txt)

binarize:
	mkdir -p $(BUILD)/binarize
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/binarize/obj --top-module ric_binarize_tb \
	  $(RTL)/ric_binarize.sv ric_binarize_tb.sv
	$(BUILD)/binarize/obj/Vric_binarize_tb +verilator+seed+$(SEED)

input input5: input%:
	mkdir -p $(BUILD)/input$*
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/input$*/obj --top-module ric_input_tb \
	  $(if $*,-GLANES=$*) $(RTL)/ric_input.sv models/ric_sram_256x32.sv models/ric_clock_gate.sv ric_input_tb.sv
	$(BUILD)/input$*/obj/Vric_input_tb +verilator+seed+$(SEED)

# The crossing's held buses under short resets. From release 1.1 ric_cdc has the rate_shift input, so
# RTL names the folder of such a tree, for example RTL=$(ROOT)/build/eco_error/rtl.
cdc:
	mkdir -p $(BUILD)/cdc
	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps --Mdir $(BUILD)/cdc/obj --top-module ric_cdc_tb -GSEED=$(SEED) \
	  $(RTL)/ric_sync.sv $(RTL)/ric_reset_sync.sv $(RTL)/ric_cdc.sv ric_cdc_tb.sv
	$(BUILD)/cdc/obj/Vric_cdc_tb +verilator+seed+$(SEED)

# The same bench must fail on a held configuration bus that presetn resets.
cdc-fault:
	rm -rf $(BUILD)/cdc_fault
	mkdir -p $(BUILD)/cdc_fault/rtl
	cp $(RTL)/ric_sync.sv $(RTL)/ric_reset_sync.sv $(RTL)/ric_cdc.sv $(BUILD)/cdc_fault/rtl/
	patch -s -p1 -d $(BUILD)/cdc_fault < $(ROOT)/tests/cases/cdc_config_bus_reset.patch
	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps --Mdir $(BUILD)/cdc_fault/obj --top-module ric_cdc_tb -GSEED=$(SEED) \
	  $(addprefix $(BUILD)/cdc_fault/rtl/,ric_sync.sv ric_reset_sync.sv ric_cdc.sv) ric_cdc_tb.sv
	if $(BUILD)/cdc_fault/obj/Vric_cdc_tb +verilator+seed+$(SEED) > $(BUILD)/cdc_fault/run.log 2>&1; then \
	  echo "the crossing bench missed a configuration bus with a reset"; exit 1; \
	fi
	grep -m 1 "configuration bus captured" $(BUILD)/cdc_fault/run.log \
	  || { tail -3 $(BUILD)/cdc_fault/run.log; echo "the crossing bench failed for another reason"; exit 1; }
