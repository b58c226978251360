ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/front/unit
SEED ?= 1
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert
RTL := $(ROOT)/rtl
MODEL := $(ROOT)/model/ric_model.py

.PHONY: all predict binarize input input5 cdc cdc-fault packer-stress packer-stress-faults coder-segments \
	coder-segments-fault packetizer-next packetizer-next5 packetizer-next-fault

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

# Release 1.6's packer writes each word at its place, with write_next for a word of the next segment,
# and its packetizer takes write_next. RTL names the folder of such a tree, for example
# RTL=$(ROOT)/build/eco_fixes/rtl.
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
PACKETIZER_FILES = $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v $(RTL)/ric_clock_gate.sv \
  $(ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(RTL)/ric_sram_512x32.sv
CODER_SEEDS := 1 2 3
PACKER_FAULTS := run_data stack_two clear_first

packer-stress:
	mkdir -p $(BUILD)/packer_stress
	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps --Mdir $(BUILD)/packer_stress/obj --top-module ric_packer_stress_tb -GSEED=$(SEED) \
	  $(RTL)/ric_packer.sv ric_packer_stress_tb.sv
	$(BUILD)/packer_stress/obj/Vric_packer_stress_tb +verilator+seed+$(SEED)

# The stress bench must fail on a run word written as 0x00ffffff, on a stack of two clears and on
# clears served beside the word queue. The stack of two runs with the packer's assertions off, so the
# bench's own check of pack_ready has to catch it.
packer-stress-faults:
	for fault in $(PACKER_FAULTS); do \
	  case $$fault in \
	    run_data) expected="00ffffff, expected ffffffff"; options="";; \
	    stack_two) expected="pack_ready low while every write was granted"; options="+verilator+noassert";; \
	    clear_first) expected="ffffffff, expected 00000000"; options="";; \
	  esac; \
	  folder=$(BUILD)/packer_$$fault; \
	  rm -rf $$folder; \
	  mkdir -p $$folder/rtl; \
	  cp $(RTL)/ric_packer.sv $$folder/rtl/; \
	  patch -s -p1 -d $$folder < $(ROOT)/tests/cases/packer_$$fault.patch || exit 1; \
	  $(VERILATOR) $(VFLAGS) --timescale 1ns/1ps --Mdir $$folder/obj --top-module ric_packer_stress_tb -GSEED=$(SEED) \
	    $$folder/rtl/ric_packer.sv ric_packer_stress_tb.sv > $$folder/build.log 2>&1 || { tail -5 $$folder/build.log; exit 1; }; \
	  if $$folder/obj/Vric_packer_stress_tb +verilator+seed+$(SEED) $$options > $$folder/run.log 2>&1; then \
	    echo "the packer stress bench missed packer_$$fault"; exit 1; \
	  fi; \
	  grep -m 1 "$$expected" $$folder/run.log \
	    || { tail -3 $$folder/run.log; echo "the packer stress bench failed packer_$$fault for another reason"; exit 1; }; \
	done

coder-segments:
	mkdir -p $(BUILD)/coder_segments
	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps --Mdir $(BUILD)/coder_segments/obj --top-module ric_coder_segments_tb \
	  $(RTL)/ric_prob_pkg.sv $(RTL)/ric_coder.sv $(RTL)/ric_packer.sv ric_coder_segments_tb.sv
	for seed in $(CODER_SEEDS); do \
	  python3 ric_coder_vectors.py --seed $$seed --out $(BUILD)/coder_segments/seed$$seed || exit 1; \
	  $(BUILD)/coder_segments/obj/Vric_coder_segments_tb +vectors=$(BUILD)/coder_segments/seed$$seed \
	    +verilator+seed+$$seed || exit 1; \
	done

# The coder bench must fail on the run word written as 0x00ffffff.
coder-segments-fault:
	rm -rf $(BUILD)/coder_segments_fault
	mkdir -p $(BUILD)/coder_segments_fault/rtl
	cp $(RTL)/ric_packer.sv $(BUILD)/coder_segments_fault/rtl/
	patch -s -p1 -d $(BUILD)/coder_segments_fault < $(ROOT)/tests/cases/packer_run_data.patch
	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps --Mdir $(BUILD)/coder_segments_fault/obj --top-module ric_coder_segments_tb \
	  $(RTL)/ric_prob_pkg.sv $(RTL)/ric_coder.sv $(BUILD)/coder_segments_fault/rtl/ric_packer.sv ric_coder_segments_tb.sv
	python3 ric_coder_vectors.py --seed $(SEED) --out $(BUILD)/coder_segments_fault/vectors
	if $(BUILD)/coder_segments_fault/obj/Vric_coder_segments_tb +vectors=$(BUILD)/coder_segments_fault/vectors \
	  +verilator+seed+$(SEED) > $(BUILD)/coder_segments_fault/run.log 2>&1; then \
	  echo "the coder bench missed a run word written as 0x00ffffff"; exit 1; \
	fi
	grep -m 1 "00ffffff, expected ffffffff" $(BUILD)/coder_segments_fault/run.log \
	  || { tail -3 $(BUILD)/coder_segments_fault/run.log; echo "the coder bench failed for another reason"; exit 1; }

packetizer-next packetizer-next5: packetizer-next%:
	mkdir -p $(BUILD)/packetizer_next$*
	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BUILD)/packetizer_next$*/obj \
	  --top-module ric_packetizer_next_tb $(if $*,-GLANES=$*) -GSEED=$(SEED) \
	  $(PACKETIZER_FILES) $(RTL)/ric_packetizer.sv ric_packetizer_next_tb.sv
	$(BUILD)/packetizer_next$*/obj/Vric_packetizer_next_tb +verilator+seed+$(SEED)

# The packetizer bench must fail on a packetizer that puts a next-segment write in the open buffer.
packetizer-next-fault:
	rm -rf $(BUILD)/packetizer_next_fault
	mkdir -p $(BUILD)/packetizer_next_fault/rtl
	cp $(RTL)/ric_packetizer.sv $(BUILD)/packetizer_next_fault/rtl/
	patch -s -p1 -d $(BUILD)/packetizer_next_fault < $(ROOT)/tests/cases/packetizer_next_ignored.patch
	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BUILD)/packetizer_next_fault/obj \
	  --top-module ric_packetizer_next_tb -GSEED=$(SEED) \
	  $(PACKETIZER_FILES) $(BUILD)/packetizer_next_fault/rtl/ric_packetizer.sv ric_packetizer_next_tb.sv
	if $(BUILD)/packetizer_next_fault/obj/Vric_packetizer_next_tb +verilator+seed+$(SEED) \
	  > $(BUILD)/packetizer_next_fault/run.log 2>&1; then \
	  echo "the packetizer bench missed a next-segment write in the open buffer"; exit 1; \
	fi
	grep -m 1 "is [0-9a-f]*, expected" $(BUILD)/packetizer_next_fault/run.log \
	  || { tail -3 $(BUILD)/packetizer_next_fault/run.log; echo "the packetizer bench failed for another reason"; exit 1; }

# answers to sign-off's mutant survivors on release 1.6
.PHONY: mutant-packetizer-record mutant-coder-restart

# Mutant 5 inverts record_valid[1] in every cycle that takes no firing, so buffer 1 takes a firing
# while its packet still waits, and that packet goes out with the later firing's flags. The
# packetizer bench must fail on it at a header word. packetizer-next is the same run on the real RTL.
mutant-packetizer-record:
	rm -rf $(BUILD)/mutant_packetizer_record
	mkdir -p $(BUILD)/mutant_packetizer_record/rtl
	cp $(RTL)/ric_packetizer.sv $(BUILD)/mutant_packetizer_record/rtl/
	patch -s -p1 -d $(BUILD)/mutant_packetizer_record < $(ROOT)/tests/cases/mutant_5_record_valid_flipped.patch
	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BUILD)/mutant_packetizer_record/obj \
	  --top-module ric_packetizer_next_tb -GSEED=$(SEED) \
	  $(PACKETIZER_FILES) $(BUILD)/mutant_packetizer_record/rtl/ric_packetizer.sv ric_packetizer_next_tb.sv
	if $(BUILD)/mutant_packetizer_record/obj/Vric_packetizer_next_tb +verilator+seed+$(SEED) \
	  > $(BUILD)/mutant_packetizer_record/run.log 2>&1; then \
	  echo "the packetizer bench missed mutant 5"; exit 1; \
	fi
	grep -m 1 "is 5249[0-9a-f]*, expected 5249" $(BUILD)/mutant_packetizer_record/run.log \
	  || { tail -3 $(BUILD)/mutant_packetizer_record/run.log; echo "the packetizer bench failed mutant 5 for another reason"; exit 1; }

# Mutant 101 leaves C valid when a restart sample loads W, so the next sample takes the word of the
# sample before the restart if it has that context. The coder vectors of seed 16 hold such a sample
# (sample 208, in segment 11), which no seed of CODER_SEEDS does. The bench must pass them on the real
# RTL and fail them on the mutant.
MUTANT_CODER_SEED := 16

mutant-coder-restart:
	rm -rf $(BUILD)/mutant_coder_restart
	mkdir -p $(BUILD)/mutant_coder_restart/rtl
	cp $(RTL)/ric_coder.sv $(BUILD)/mutant_coder_restart/rtl/
	patch -s -p1 -d $(BUILD)/mutant_coder_restart < $(ROOT)/tests/cases/mutant_101_copy_kept_at_restart.patch
	python3 ric_coder_vectors.py --seed $(MUTANT_CODER_SEED) --out $(BUILD)/mutant_coder_restart/vectors

	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps --Mdir $(BUILD)/mutant_coder_restart/real --top-module ric_coder_segments_tb \
	  $(RTL)/ric_prob_pkg.sv $(RTL)/ric_coder.sv $(RTL)/ric_packer.sv ric_coder_segments_tb.sv
	$(BUILD)/mutant_coder_restart/real/Vric_coder_segments_tb +vectors=$(BUILD)/mutant_coder_restart/vectors \
	  +verilator+seed+$(MUTANT_CODER_SEED)

	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps --Mdir $(BUILD)/mutant_coder_restart/mutant --top-module ric_coder_segments_tb \
	  $(RTL)/ric_prob_pkg.sv $(BUILD)/mutant_coder_restart/rtl/ric_coder.sv $(RTL)/ric_packer.sv ric_coder_segments_tb.sv
	if $(BUILD)/mutant_coder_restart/mutant/Vric_coder_segments_tb +vectors=$(BUILD)/mutant_coder_restart/vectors \
	  +verilator+seed+$(MUTANT_CODER_SEED) > $(BUILD)/mutant_coder_restart/run.log 2>&1; then \
	  echo "the coder bench missed mutant 101"; exit 1; \
	fi
	grep -m 1 "segment [0-9]* word [0-9]*: [0-9a-f]*, expected" $(BUILD)/mutant_coder_restart/run.log \
	  || { tail -3 $(BUILD)/mutant_coder_restart/run.log; echo "the coder bench failed mutant 101 for another reason"; exit 1; }

# Mutant 94 pushes the last word of a segment into a full word queue while a write is refused, and
# mutant 99 closes a segment with its clears still waiting. The packer stress bench passes on the real
# RTL (packer-stress) and must fail on each mutant, in its held-write phase and in phase 0.
.PHONY: mutant-packer mutant-packer-94 mutant-packer-99
MUTANT_PACKER_PATCH_94 := mutant_94_final_push_no_room
MUTANT_PACKER_PATCH_99 := mutant_99_old_clears_ignored
MUTANT_PACKER_ERROR_94 := segment [0-9]* word [0-9]* never written
MUTANT_PACKER_ERROR_99 := segment [0-9]* word [0-9]*: ffffffff, expected 00000000

mutant-packer: mutant-packer-94 mutant-packer-99

mutant-packer-94 mutant-packer-99: mutant-packer-%:
	rm -rf $(BUILD)/mutant_packer_$*
	mkdir -p $(BUILD)/mutant_packer_$*/rtl
	cp $(RTL)/ric_packer.sv $(BUILD)/mutant_packer_$*/rtl/
	patch -s -p1 -d $(BUILD)/mutant_packer_$* < $(ROOT)/tests/cases/$(MUTANT_PACKER_PATCH_$*).patch
	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps --Mdir $(BUILD)/mutant_packer_$*/obj --top-module ric_packer_stress_tb -GSEED=$(SEED) \
	  $(BUILD)/mutant_packer_$*/rtl/ric_packer.sv ric_packer_stress_tb.sv
	if $(BUILD)/mutant_packer_$*/obj/Vric_packer_stress_tb +verilator+seed+$(SEED) \
	  > $(BUILD)/mutant_packer_$*/run.log 2>&1; then \
	  echo "the packer stress bench missed mutant $*"; exit 1; \
	fi
	grep -m 1 "$(MUTANT_PACKER_ERROR_$*)" $(BUILD)/mutant_packer_$*/run.log \
	  || { tail -3 $(BUILD)/mutant_packer_$*/run.log; echo "the packer stress bench failed mutant $* for another reason"; exit 1; }
