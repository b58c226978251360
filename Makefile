TOP := ric
BUILD_DIR ?= build/ric
MACRO_VIEWS := $(BUILD_DIR)/kit
FLOW_SDC := constraints/ric_flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LIBS := $(SRAMS:%=$(MACRO_VIEWS)/%.lib)
MACRO_LEFS := $(SRAMS:%=$(MACRO_VIEWS)/%.lef)
MACRO_FAST_LIBS := $(SRAMS:%=$(MACRO_VIEWS)/%_fast.lib)
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))

include tools/tools.mk
include tools/simulation.mk

# FLOW_SETTINGS names a release's own settings, which every layout stage reads after the configuration
# files; releases 1.0 to 1.5 have none.
FLOW_SETTINGS ?=
FLOW_COMMON := flow/config.tcl flow/open.tcl $(FLOW_SETTINGS) $(LAYOUT_INPUTS) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS)
HASH_DIR := $(BUILD_DIR)/hash
LOG_DIR := $(BUILD_DIR)/logs

.PHONY: all synth floorplan grid scan global stitch clone repair place cts groute droute balance eco final gds report-clock report-clock-layers test-clock-reports picture-routed check-floorplan test-floorplan-check picture clean FORCE
all: gds

# A stage reruns when the content of its inputs changes. Each hash file is rewritten only when the
# digest differs, so its date moves only then.
define content_hash
$(HASH_DIR)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; cat $(2) | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# Runs a command with its log and adds its wall time to the stage times.
define timed
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s.%N); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
	$(call sdc_miss_check,$(LOG_DIR)/$(1).log) || exit 1; \
	end=$$(date +%s.%N); \
	awk -v stage=$(1) -v start=$$start -v end=$$end 'BEGIN { printf "%s %.1f s\n", stage, end - start }' \
		| tee -a $(BUILD_DIR)/stage_times.txt
endef

# run-time views of the SRAMs
$(eval $(call content_hash,views,flow/macro_views.tcl))
$(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS) &: $(HASH_DIR)/views
	tclsh flow/macro_views.tcl $(MACRO_VIEWS)

# synthesis
$(eval $(call content_hash,synth,$(SYNTH_INPUTS) $(RTL_FILES) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS)))
$(BUILD_DIR)/synth.v: $(HASH_DIR)/synth
	$(call timed,synth,$(synth_command))
synth: $(BUILD_DIR)/synth.v

# layout stages, each from the database of the one before
# PIN_REFERENCE names an earlier floorplan's DEF whose pins the floorplan stage copies; releases
# 1.0 to 1.5 have none.
PIN_REFERENCE ?=
$(eval $(call content_hash,floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(PIN_REFERENCE) $(BUILD_DIR)/synth.v))
$(BUILD_DIR)/floorplan.odb: $(HASH_DIR)/floorplan
	$(call timed,floorplan,$(call layout_command,flow/floorplan.tcl))
floorplan: $(BUILD_DIR)/floorplan.odb

$(eval $(call content_hash,grid,flow/grid.tcl $(FLOW_COMMON) $(BUILD_DIR)/floorplan.odb))
$(BUILD_DIR)/grid.odb: $(HASH_DIR)/grid
	$(call timed,grid,$(call layout_command,flow/grid.tcl))
grid: $(BUILD_DIR)/grid.odb

$(eval $(call content_hash,scan,flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD_DIR)/grid.odb))
$(BUILD_DIR)/scan.odb: $(HASH_DIR)/scan
	$(call timed,scan,$(call layout_command,flow/scan_swap.tcl))
scan: $(BUILD_DIR)/scan.odb

$(eval $(call content_hash,global,flow/global_place.tcl $(FLOW_COMMON) $(BUILD_DIR)/scan.odb))
$(BUILD_DIR)/global.odb: $(HASH_DIR)/global
	$(call timed,global,$(call layout_command,flow/global_place.tcl))
global: $(BUILD_DIR)/global.odb

$(eval $(call content_hash,stitch,flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD_DIR)/global.odb))
$(BUILD_DIR)/stitched.odb: $(HASH_DIR)/stitch
	$(call timed,stitch,$(call layout_command,flow/scan_stitch.tcl))
stitch: $(BUILD_DIR)/stitched.odb

$(eval $(call content_hash,clone,flow/clone_gates.tcl $(FLOW_COMMON) $(BUILD_DIR)/stitched.odb))
$(BUILD_DIR)/cloned.odb: $(HASH_DIR)/clone
	$(call timed,clone,$(call layout_command,flow/clone_gates.tcl))
clone: $(BUILD_DIR)/cloned.odb

$(eval $(call content_hash,repair,flow/repair.tcl $(FLOW_COMMON) $(BUILD_DIR)/cloned.odb))
$(BUILD_DIR)/repaired.odb: $(HASH_DIR)/repair
	$(call timed,repair,$(call layout_command,flow/repair.tcl))
repair: $(BUILD_DIR)/repaired.odb

$(eval $(call content_hash,placed,flow/detail_place.tcl $(FLOW_COMMON) $(BUILD_DIR)/repaired.odb))
$(BUILD_DIR)/placed.odb: $(HASH_DIR)/placed
	$(call timed,placed,$(call layout_command,flow/detail_place.tcl))
place: $(BUILD_DIR)/placed.odb

$(eval $(call content_hash,cts,flow/clock_tree.tcl flow/clock_trace.tcl $(FLOW_COMMON) $(BUILD_DIR)/placed.odb))
$(BUILD_DIR)/cts.odb: $(HASH_DIR)/cts
	$(call timed,cts,$(call layout_command,flow/clock_tree.tcl))
cts: $(BUILD_DIR)/cts.odb

$(eval $(call content_hash,groute,flow/global_route.tcl $(FLOW_COMMON) $(BUILD_DIR)/cts.odb))
$(BUILD_DIR)/groute.odb: $(HASH_DIR)/groute
	$(call timed,groute,$(call layout_command,flow/global_route.tcl))
groute: $(BUILD_DIR)/groute.odb

$(eval $(call content_hash,droute,flow/detail_route.tcl $(FLOW_COMMON) $(BUILD_DIR)/groute.odb))
$(BUILD_DIR)/routed.odb: $(HASH_DIR)/droute
	$(call timed,droute,$(call layout_command,flow/detail_route.tcl))
droute: $(BUILD_DIR)/routed.odb

$(eval $(call content_hash,balance,flow/clock_balance.tcl flow/clock_trace.tcl $(FLOW_COMMON) $(BUILD_DIR)/routed.odb))
$(BUILD_DIR)/balanced.odb: $(HASH_DIR)/balance
	$(call timed,balance,$(call layout_command,flow/clock_balance.tcl))
balance: $(BUILD_DIR)/balanced.odb

# The clock ECO reads the clock layer report in OpenROAD between its rounds.
$(eval $(call content_hash,eco,flow/eco.tcl flow/report_clock_layers.tcl $(FLOW_COMMON) $(BUILD_DIR)/balanced.odb))
$(BUILD_DIR)/eco.odb: $(HASH_DIR)/eco
	$(call timed,eco,$(call layout_command,flow/eco.tcl))
eco: $(BUILD_DIR)/eco.odb

$(eval $(call content_hash,final,flow/finish.tcl $(FLOW_COMMON) $(BUILD_DIR)/eco.odb))
$(BUILD_DIR)/final.odb: $(HASH_DIR)/final
	$(call timed,final,$(call layout_command,flow/finish.tcl))
final: $(BUILD_DIR)/final.odb

# floorplan and scan targets
check-floorplan: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/placed.odb
	@mkdir -p $(LOG_DIR)
	@for stage in floorplan placed; do \
		CHECK_STAGE=$$stage $(call layout_command,flow/check_floorplan.tcl) > $(LOG_DIR)/check_$$stage.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL)" $(LOG_DIR)/check_$$stage.log | sed "s/^/$$stage: /"; \
		test $$status -eq 0 || exit 1; \
	done

# The check must reject a layout with one macro turned, on that macro's orientation, a die moved off
# the origin, on the outline, and one inverter on a scan link, on that chain.
test-floorplan-check: $(BUILD_DIR)/placed.odb
	@mkdir -p $(LOG_DIR)
	@CHECK_EDIT=tests/cases/floorplan_turned_macro.tcl $(call layout_command,flow/check_floorplan.tcl) \
		> $(LOG_DIR)/check_turned_macro.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(LOG_DIR)/check_turned_macro.log; \
	if test $$status -ne 0 && grep -q "^FAIL lane0 orientation" $(LOG_DIR)/check_turned_macro.log; then \
		echo "the floorplan check rejects a turned macro"; \
	else echo "the floorplan check missed a turned macro"; exit 1; fi
	@CHECK_EDIT=tests/cases/floorplan_moved_die.tcl $(call layout_command,flow/check_floorplan.tcl) \
		> $(LOG_DIR)/check_moved_die.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(LOG_DIR)/check_moved_die.log; \
	if test $$status -ne 0 && grep -q "^FAIL outline: die (0.12 0.88)" $(LOG_DIR)/check_moved_die.log; then \
		echo "the floorplan check rejects a moved die"; \
	else echo "the floorplan check missed a moved die"; exit 1; fi
	@CHECK_EDIT=tests/cases/floorplan_chain_inverter.tcl $(call layout_command,flow/check_floorplan.tcl) \
		> $(LOG_DIR)/check_chain_inverter.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(LOG_DIR)/check_chain_inverter.log; \
	if test $$status -ne 0 && grep -q "^FAIL chain 0: .*inverted link" $(LOG_DIR)/check_chain_inverter.log; then \
		echo "the floorplan check rejects an inverted scan link"; \
	else echo "the floorplan check missed an inverted scan link"; exit 1; fi

# scan and X checks
CHECK_DIR := build/checks
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_DATABASE ?= $(if $(wildcard $(BUILD_DIR)/final.odb),$(BUILD_DIR)/final.odb,$(BUILD_DIR)/placed.odb)
SCAN_NETLIST ?= $(SCAN_DIR)/layout.v
SCAN_FAULTS := cut enable clock
XPROP_DIR := $(CHECK_DIR)/xprop
.PHONY: check-scan test-scan-check check-xprop test-xprop-check

$(SCAN_DIR)/layout.v: $(SCAN_DATABASE) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_INPUT=$< NETLIST_OUTPUT=$@ $(call layout_command,tests/scan/write_netlist.tcl) \
		> $(SCAN_DIR)/layout_netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/layout_netlist.log; exit 1; }

check-scan: $(SCAN_NETLIST)
	@GATE_SIMULATE="$(gate_simulate)" tests/scan/check_scan.sh $(SCAN_NETLIST) $(SCAN_DIR)/layout

# The scan check must reject a cut chain, a flop without scan enable and a flop on the other clock.
test-scan-check: $(SCAN_NETLIST)
	@for fault in $(SCAN_FAULTS); do \
		python3 tests/cases/scan_fault.py $$fault $(SCAN_NETLIST) $(SCAN_DIR)/$$fault.v || exit 1; \
		if GATE_SIMULATE="$(gate_simulate)" tests/scan/check_scan.sh $(SCAN_DIR)/$$fault.v $(SCAN_DIR)/$$fault \
			> $(SCAN_DIR)/$$fault.log 2>&1; then \
			echo "the scan check missed the $$fault fault"; exit 1; \
		fi; \
		grep -m 1 "^FAIL" $(SCAN_DIR)/$$fault.log; grep "^FAIL scan shift:" $(SCAN_DIR)/$$fault.log; \
	done; echo "the scan check rejects every fault: $(SCAN_FAULTS)"

check-xprop:
	@$(call xprop_command,$(XPROP_DIR)/rtl)

# The X check must reject the RTL with the skid count of the input stage left without reset.
test-xprop-check:
	@rm -rf $(XPROP_DIR)/without_reset
	@mkdir -p $(XPROP_DIR)/without_reset
	@cp --parents $(RTL_FILES) $(XPROP_DIR)/without_reset
	@patch -s -p1 -d $(XPROP_DIR)/without_reset < tests/cases/xprop_skid_count_without_reset.patch
	@if $(call xprop_command,$(XPROP_DIR)/without_reset/run,$(XPROP_DIR)/without_reset) \
		> $(XPROP_DIR)/without_reset.log 2>&1; then \
		echo "the X check missed the skid count without reset"; exit 1; \
	fi; \
	grep -E "ns: |^FAIL" $(XPROP_DIR)/without_reset.log | head -3; \
	echo "the X check rejects the skid count without reset"

# packer queue proof
# A copy of the packer that also writes queue entry 2 at every push is checked against the packer
# itself, both driven by one coder with free inputs. The bench can't catch that change, so the proof
# must show that no port of the packer sees it.
FORMAL_DIR := $(CHECK_DIR)/formal
.PHONY: check-packer-queue test-packer-queue-check
packer_queue_proof = rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1) && \
	cp rtl/ric_prob_pkg.sv rtl/ric_coder.sv rtl/ric_packer.sv tests/proofs/packer_queue.sv tests/proofs/packer_queue.sby \
		$(FORMAL_DIR)/$(1)/ && \
	cp rtl/ric_packer.sv $(FORMAL_DIR)/$(1)/ric_packer_mutant.sv && \
	patch -s -d $(FORMAL_DIR)/$(1) ric_packer_mutant.sv < tests/cases/packer_queue_$(1)_written.patch && \
	(cd $(FORMAL_DIR)/$(1) && sby -f packer_queue.sby $(2) > sby.log 2>&1)

check-packer-queue:
	@$(call packer_queue_proof,entry2) || { grep -E "summary|ERROR" $(FORMAL_DIR)/entry2/sby.log | tail -8; \
		echo "FAIL packer queue: the extra write of entry 2 is not proved unseen"; exit 1; }
	@grep -E "successful proof|reached cover" $(FORMAL_DIR)/entry2/sby.log
	@echo "the extra write of entry 2 changes no port of the packer"

# The proof must reject an extra write of entry 1, which overwrites an entry still held.
test-packer-queue-check:
	@if $(call packer_queue_proof,entry1,prove); then \
		echo "the packer queue proof missed the extra write of entry 1"; exit 1; \
	fi; \
	if grep -q "returned FAIL for basecase" $(FORMAL_DIR)/entry1/sby.log; then \
		grep -m 2 "failed assertion" $(FORMAL_DIR)/entry1/sby.log; \
		echo "the packer queue proof rejects the extra write of entry 1"; \
	else grep -E "summary|ERROR" $(FORMAL_DIR)/entry1/sby.log | tail -5; \
		echo "the packer queue proof gave no counterexample for entry 1"; exit 1; fi

# region assertion
# The packetizer's write_in_region assertion must fire on the bound run with the region cut to 48
# words, below that run's longest segment of 53.
REGION_DIR := $(CHECK_DIR)/region
KIT_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	-v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
.PHONY: test-region-assertion
test-region-assertion:
	@rm -rf $(REGION_DIR)
	@mkdir -p $(REGION_DIR)
	@cp --parents $(RTL_FILES) $(REGION_DIR)
	@patch -s -p1 -d $(REGION_DIR) < tests/cases/packetizer_short_region.patch
	@verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ric_tb \
		--Mdir $(REGION_DIR)/obj -DFUNCTIONAL -DUNIT_DELAY= $(KIT_CELL_MODELS) $(addprefix $(REGION_DIR)/,$(RTL_FILES)) \
		tb/models/*.v $(BENCH_FILES) > $(REGION_DIR)/build.log 2>&1 || { tail -5 $(REGION_DIR)/build.log; exit 1; }
	@if $(REGION_DIR)/obj/Vric_tb +test=bound +period_ns=12.5 > $(REGION_DIR)/bound.log 2>&1; then \
		echo "the region assertion missed a segment longer than its region"; exit 1; \
	fi; \
	if grep -q "Assertion failed in ric_tb.dut.u_packetizer.write_in_region" $(REGION_DIR)/bound.log; then \
		grep -m 1 "Assertion failed" $(REGION_DIR)/bound.log; \
		echo "the region assertion fires on a segment longer than its region"; \
	else tail -5 $(REGION_DIR)/bound.log; \
		echo "the bound run failed without the region assertion"; exit 1; fi

# clock gate rules
# The testbench runs with probes bound to every clock gate cell and buffer macro, which hold the
# gates to the specification's rules. Sign-off's runs of the bench may not reach inside the design,
# so these runs stand beside them.
GATE_DIR := $(CHECK_DIR)/gates
GATE_RUNS := registers workload backpressure
GATE_FAULTS := lane_held_open row_opened_early side_held_open
.PHONY: check-gates test-gates-check
check-gates:
	@BENCH_COMPILE="$(call bench_compile,ric_tb,$(GATE_DIR)/rtl/obj)" tests/gates/check_gates.sh . $(GATE_DIR)/rtl $(GATE_RUNS)

# The rules must reject a lane gate held open, the row-buffer gate opened a cycle early and packet
# buffer gate B held open, each patched into a copy of the RTL.
test-gates-check:
	@for fault in $(GATE_FAULTS); do \
		case $$fault in \
			lane_held_open) expected="lane 0 clock gate passed an edge after the last packet header";; \
			row_opened_early) expected="row buffer clock gate passed an edge without a read";; \
			side_held_open) expected="packet buffer B clock gate passed an edge with no access";; \
		esac; \
		rm -rf $(GATE_DIR)/$$fault; mkdir -p $(GATE_DIR)/$$fault; \
		cp --parents $(RTL_FILES) $(GATE_DIR)/$$fault; \
		patch -s -p1 -d $(GATE_DIR)/$$fault < tests/cases/gate_$$fault.patch || exit 1; \
		if BENCH_COMPILE="$(call bench_compile,ric_tb,$(GATE_DIR)/$$fault/run/obj)" \
			tests/gates/check_gates.sh $(GATE_DIR)/$$fault $(GATE_DIR)/$$fault/run registers \
			> $(GATE_DIR)/$$fault.log 2>&1; then \
			echo "the gate rules missed $$fault"; exit 1; \
		fi; \
		grep -m 1 "$$expected" $(GATE_DIR)/$$fault.log \
			|| { tail -3 $(GATE_DIR)/$$fault.log; echo "the gate rules failed $$fault for another reason"; exit 1; }; \
	done; echo "the gate rules reject every fault: $(GATE_FAULTS)"

# lane gate proof
# pack_valid in a lane's gate enable is covered by its other terms in every state that segments of 16
# samples or more reach (the input stage deals 64), so sign-off's mutant that drops it changes
# nothing. The proof turns the clock gate into clock enables and leaves the state memory's read data
# free.
lane_gate_proof = rm -rf $(FORMAL_DIR)/lane_gate_$(1) && mkdir -p $(FORMAL_DIR) && \
	(cd tests/proofs && sby -f -d $(abspath $(FORMAL_DIR))/lane_gate_$(1) lane_gate.sby $(1)) \
		> $(FORMAL_DIR)/lane_gate_$(1).log 2>&1
.PHONY: check-lane-gate test-lane-gate-check
check-lane-gate:
	@$(call lane_gate_proof,reach) || { grep -E "summary|ERROR" $(FORMAL_DIR)/lane_gate_reach.log | tail -5; \
		echo "FAIL lane gate: pack_valid was not reached"; exit 1; }
	@$(call lane_gate_proof,prove) || { grep -E "summary|ERROR" $(FORMAL_DIR)/lane_gate_prove.log | tail -5; \
		echo "FAIL lane gate: pack_valid is not proved covered"; exit 1; }
	@grep -h -E "reached cover|DONE" $(FORMAL_DIR)/lane_gate_reach.log $(FORMAL_DIR)/lane_gate_prove.log
	@echo "pack_valid adds nothing to the lane's gate enable"

# The proof must reject the claim that the other terms cover pack_valid without open_segments.
test-lane-gate-check:
	@if $(call lane_gate_proof,wrong); then \
		echo "the lane gate proof missed the enable without open_segments"; exit 1; \
	fi; \
	if grep -q "DONE (FAIL" $(FORMAL_DIR)/lane_gate_wrong.log; then \
		grep -m 1 "failed assertion" $(FORMAL_DIR)/lane_gate_wrong.log; \
		echo "the lane gate proof rejects the enable without open_segments"; \
	else grep -E "summary|ERROR" $(FORMAL_DIR)/lane_gate_wrong.log | tail -5; \
		echo "the lane gate proof gave no counterexample"; exit 1; fi

# GDS
$(eval $(call content_hash,gds,flow/gds.py $(BUILD_DIR)/final.odb))
$(BUILD_DIR)/final.gds: $(HASH_DIR)/gds
	$(call timed,gds,BUILD_DIR=$(BUILD_DIR) MACRO_VIEWS=$(MACRO_VIEWS) $(PYTHON_EXE) flow/gds.py)
	@tail -1 $(LOG_DIR)/gds.log
gds: $(BUILD_DIR)/final.gds

# hand-off views
# Every view is written from the final database, the timing views one corner a session, and the static
# drop at the strap ends is reported beside them. The check then reads the views back in OpenROAD: each
# netlist against the kit's own views with the parasitics and constraints of a corner, and the abstract
# with the timing views under a top that joins every port. The timing reports are made in OpenROAD
# from the final DEF with the hand-off's SPEF and constraints, one mode and corner a session, and the
# check reads each back for its sections.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_TIMING := func/ss_100C_1v60 func/tt_025C_1v80 func/ff_n40C_1v95 shift/ss_100C_1v60 shift/ff_n40C_1v95
HANDOFF_SCRIPTS := flow/handoff_setup.tcl flow/handoff_views.tcl flow/handoff_sdc.tcl flow/handoff_model.tcl flow/handoff_ir.tcl flow/handoff_timing.tcl
HANDOFF_CHECKS := flow/handoff_check.tcl flow/handoff_check_macro.tcl flow/handoff_check_timing.tcl flow/handoff_check_gds.py
handoff_steps = $(call layout_command,flow/handoff_views.tcl) \
	&& for mode in func shift; do HANDOFF_MODE=$$mode $(call layout_command,flow/handoff_sdc.tcl) || exit 1; done \
	&& for corner in $(HANDOFF_CORNERS); do HANDOFF_CORNER=$$corner $(call layout_command,flow/handoff_model.tcl) || exit 1; done \
	&& $(call layout_command,flow/handoff_ir.tcl) \
	&& for run in $(HANDOFF_TIMING); do \
		HANDOFF_MODE=$${run%/*} HANDOFF_CORNER=$${run\#*/} $(handoff_check) flow/handoff_timing.tcl || exit 1; done
handoff_check = BUILD_DIR=$(BUILD_DIR) MACRO_VIEWS=$(MACRO_VIEWS) openroad -no_init -exit
.PHONY: handoff handoff-chain test-handoff-check

$(eval $(call content_hash,handoff,$(HANDOFF_SCRIPTS) flow/report_clock_layers.tcl flow/config.tcl tools/tools.mk $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds $(HANDOFF_REPORTS)))
$(HANDOFF_DIR)/SHA256SUMS: $(HASH_DIR)/handoff
	@rm -rf $(HANDOFF_DIR) $(BUILD_DIR)/handoff_work
	@mkdir -p $(HANDOFF_DIR)
	@cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/ric.gds
	$(call timed,handoff,( $(handoff_steps) ))
	@$(MAKE) --no-print-directory report-clock-layers -o $(BUILD_DIR)/final.odb
	@cp $(BUILD_DIR)/reports/clock_layers.rpt $(HANDOFF_DIR)/ric_clock_layers.rpt
	@for report in $(HANDOFF_REPORTS); do cp $$report $(HANDOFF_DIR)/ric_$$(basename $$report) || exit 1; done
	@cd $(HANDOFF_DIR) && sha256sum ric.* ric_* > SHA256SUMS

# The netlist sessions take the functional mode at every corner, and the shift mode on the power-aware
# netlist at the typical corner. A report is kept only when every session passes.
handoff_check_run = $(2) $(handoff_check) $(3) > $(LOG_DIR)/handoff_check_$(1).log 2>&1 || status=1; \
	$(call sdc_miss_check,$(LOG_DIR)/handoff_check_$(1).log) || { echo "FAIL $(1): constraints that match nothing"; status=1; }; \
	grep -E "^(PASS|FAIL|func|shift|lef pins)" $(LOG_DIR)/handoff_check_$(1).log >> $@.new || status=1;
$(BUILD_DIR)/reports/handoff_check.rpt: $(HANDOFF_DIR)/SHA256SUMS $(HANDOFF_CHECKS)
	@mkdir -p $(@D) $(LOG_DIR)
	@rm -f $@ $@.new; status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check_run,$(corner)_func,HANDOFF_CORNER=$(corner) HANDOFF_MODE=func,flow/handoff_check.tcl)) \
	$(call handoff_check_run,tt_025C_1v80_shift,HANDOFF_CORNER=tt_025C_1v80 HANDOFF_MODE=shift HANDOFF_NETLIST=ric_pg.v,flow/handoff_check.tcl) \
	$(call handoff_check_run,macro,,flow/handoff_check_macro.tcl) \
	$(call handoff_check_run,timing,HANDOFF_TIMING="$(HANDOFF_TIMING)",flow/handoff_check_timing.tcl) \
	BUILD_DIR=$(BUILD_DIR) $(PYTHON_EXE) flow/handoff_check_gds.py > $(LOG_DIR)/handoff_check_gds.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)" $(LOG_DIR)/handoff_check_gds.log >> $@.new || status=1; \
	cat $@.new; if test $$status -eq 0; then mv $@.new $@; else rm -f $@.new; exit 1; fi

# Release 1.7's views, and those of releases 1.0 to 1.5 from their chain of ECOs.
handoff: slew-handoff
handoff-chain: $(BUILD_DIR)/reports/handoff_check.rpt eco-handoff power-handoff spare-handoff metal-handoff error-handoff

# The check must reject a SPEF without the net of one port, an abstract without one pin, a timing
# report with one section emptied and another dropped, and a GDS without the label of one pin.
test-handoff-check: $(HANDOFF_DIR)/SHA256SUMS
	@mkdir -p $(LOG_DIR)
	@CHECK_EDIT=tests/cases/handoff_spef_without_net.tcl HANDOFF_CORNER=tt_025C_1v80 HANDOFF_MODE=func \
		$(handoff_check) flow/handoff_check.tcl > $(LOG_DIR)/check_spef_without_net.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(LOG_DIR)/check_spef_without_net.log; \
	if test $$status -ne 0 && grep -q "^FAIL parasitics .* 1 without parasitics (dsp_ready)" $(LOG_DIR)/check_spef_without_net.log; then \
		echo "the hand-off check rejects a SPEF without a net"; \
	else echo "the hand-off check missed a SPEF without a net"; exit 1; fi
	@CHECK_EDIT=tests/cases/handoff_lef_without_pin.tcl \
		$(handoff_check) flow/handoff_check_macro.tcl > $(LOG_DIR)/check_lef_without_pin.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(LOG_DIR)/check_lef_without_pin.log; \
	if test $$status -ne 0 && grep -q "^FAIL lef .* missing irq" $(LOG_DIR)/check_lef_without_pin.log; then \
		echo "the hand-off check rejects an abstract without a pin"; \
	else echo "the hand-off check missed an abstract without a pin"; exit 1; fi
	@CHECK_EDIT=tests/cases/handoff_timing_without_section.tcl HANDOFF_TIMING="$(HANDOFF_TIMING)" \
		$(handoff_check) flow/handoff_check_timing.tcl > $(LOG_DIR)/check_timing_without_section.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(LOG_DIR)/check_timing_without_section.log; \
	if test $$status -ne 0 && grep -q "^FAIL timing func ss_100C_1v60: section hold clk is empty" $(LOG_DIR)/check_timing_without_section.log \
		&& grep -q "^FAIL timing func ss_100C_1v60: section coder loop is missing" $(LOG_DIR)/check_timing_without_section.log; then \
		echo "the hand-off check rejects a timing report with an empty and a missing section"; \
	else echo "the hand-off check missed an empty or missing section of a timing report"; exit 1; fi
	@$(PYTHON_EXE) tests/cases/handoff_gds_without_label.py $(HANDOFF_DIR)/ric.gds $(BUILD_DIR)/handoff_work/without_label.gds
	@HANDOFF_GDS=$(BUILD_DIR)/handoff_work/without_label.gds BUILD_DIR=$(BUILD_DIR) $(PYTHON_EXE) flow/handoff_check_gds.py \
		> $(LOG_DIR)/check_gds_without_label.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(LOG_DIR)/check_gds_without_label.log; \
	if test $$status -ne 0 && grep -q "^FAIL gds labels: .* missing irq," $(LOG_DIR)/check_gds_without_label.log; then \
		echo "the hand-off check rejects a GDS without a pin label"; \
	else echo "the hand-off check missed a GDS without a pin label"; exit 1; fi

# clock reports
# Both read the final DEF in OpenROAD. The clock report times every sink of each clock at the slow
# and the fast corner; the layer report checks the routes of the clock nets above the leaves.
clock_report = BUILD_DIR=$(BUILD_DIR) MACRO_VIEWS=$(MACRO_VIEWS) REPORT_DEF=$(BUILD_DIR)/final.def openroad -no_init -exit
report-clock: $(BUILD_DIR)/final.odb
	@mkdir -p $(BUILD_DIR)/reports
	@status=0; for corner in slow fast; do \
		REPORT_CORNER=$$corner $(clock_report) flow/report_clock.tcl > $(LOG_DIR)/report_clock_$$corner.log 2>&1 || status=1; \
		grep -E "^(via resistances|clock tree|clk|pclk|  |PASS|FAIL)" $(LOG_DIR)/report_clock_$$corner.log | tee $(BUILD_DIR)/reports/clock_$$corner.rpt; \
	done; exit $$status

report-clock-layers: $(BUILD_DIR)/final.odb
	@mkdir -p $(BUILD_DIR)/reports
	@$(clock_report) flow/report_clock_layers.tcl > $(LOG_DIR)/report_clock_layers.log 2>&1; status=$$?; \
	sed -n '/^clock layer report/,$$p' $(LOG_DIR)/report_clock_layers.log > $(BUILD_DIR)/reports/clock_layers.rpt; \
	grep -E "^(PASS|FAIL) [0-9]+ clock nets|^FAIL setup" $(BUILD_DIR)/reports/clock_layers.rpt \
		|| tail -5 $(LOG_DIR)/report_clock_layers.log; exit $$status

# Each report must reject its bad cases: a heavy trunk net, a heavy branch net, a met2 wire on the
# trunk, and another net's wire 0.3 um from the trunk.
test-clock-reports: $(BUILD_DIR)/final.odb
	@CHECK_EDIT=tests/cases/clock_heavy_trunk.tcl REPORT_CORNER=slow $(clock_report) flow/report_clock.tcl \
		> $(LOG_DIR)/check_heavy_trunk.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(LOG_DIR)/check_heavy_trunk.log; \
	if test $$status -ne 0 && grep -q "^FAIL clk slow insertion delay" $(LOG_DIR)/check_heavy_trunk.log; then \
		echo "the clock report rejects a heavy trunk"; \
	else echo "the clock report missed a heavy trunk"; exit 1; fi
	@CHECK_EDIT=tests/cases/clock_loaded_branch.tcl REPORT_CORNER=slow $(clock_report) flow/report_clock.tcl \
		> $(LOG_DIR)/check_loaded_branch.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(LOG_DIR)/check_loaded_branch.log; \
	if test $$status -ne 0 && grep -qE "^FAIL clk slow network slew: .* at clk_(branch_lane2_1/X|group_lane2_1_)" $(LOG_DIR)/check_loaded_branch.log; then \
		echo "the clock report rejects a heavy branch"; \
	else echo "the clock report missed a heavy branch"; exit 1; fi
	@CHECK_EDIT=tests/cases/clock_met2_trunk.tcl $(clock_report) flow/report_clock_layers.tcl \
		> $(LOG_DIR)/check_met2_trunk.log 2>&1; \
	status=$$?; grep -E "^FAIL clk_trunk_1_out" $(LOG_DIR)/check_met2_trunk.log; \
	if test $$status -ne 0 && grep -q "^FAIL clk_trunk_1_out: met2 wire" $(LOG_DIR)/check_met2_trunk.log; then \
		echo "the clock layer report rejects a met2 wire on the trunk"; \
	else echo "the clock layer report missed a met2 wire on the trunk"; exit 1; fi
	@CHECK_EDIT=tests/cases/clock_close_neighbour.tcl $(clock_report) flow/report_clock_layers.tcl \
		> $(LOG_DIR)/check_close_neighbour.log 2>&1; \
	status=$$?; grep -E "^FAIL clk_trunk_1_out" $(LOG_DIR)/check_close_neighbour.log; \
	if test $$status -ne 0 && grep -q "^FAIL clk_trunk_1_out: met3 spacing 0.300 um to close_neighbour" $(LOG_DIR)/check_close_neighbour.log; then \
		echo "the clock layer report rejects another net 0.3 um from the trunk"; \
	else echo "the clock layer report missed another net 0.3 um from the trunk"; exit 1; fi

# picture
picture: $(BUILD_DIR)/placed.odb
	BUILD_DIR=$(BUILD_DIR) MACRO_VIEWS=$(MACRO_VIEWS) PICTURE_DEF=$(BUILD_DIR)/placed.def \
	PICTURE_FILE=$(abspath doc/img/placed.png) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit -gui flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# unit tests of the RTL's modules
UNIT_DIR := build/unit
.PHONY: unit
unit:
	$(MAKE) -C tests/unit all BUILD=$(abspath $(UNIT_DIR))/front
	$(MAKE) -C tests/unit -f system.mk all
	mkdir -p $(UNIT_DIR)/coder
	BUILD_DIR=$(abspath $(UNIT_DIR))/coder tests/unit/run_ric_coder.sh

# continuous integration
# Three lanes side by side for release 1.6: the sign-off command's lock, design, bench, coverage and
# mutants checks in one, the models' and the unit tests in another, and the flow of the patched RTL
# through placement with its own checks in the third. Each lane's steps run in order and stop the lane
# on a failure; each lane's output is printed whole when it ends, and the last line counts the steps.
# The lanes of releases 1.0 to 1.5 ran at 74045e5 and are left out.
CI_BENCH_STEPS := ci-fixes-signoff
CI_UNIT_STEPS := ci-model ci-unit ci-fixes-model fixes-unit
CI_FLOW_STEPS := ci-fixes-flow ci-fixes-equivalence ci-fixes-early ci-fixes-checks
CI_STEPS := $(CI_UNIT_STEPS) $(CI_FLOW_STEPS) $(CI_BENCH_STEPS)
.PHONY: ci ci-lane-bench ci-lane-unit ci-lane-flow $(CI_STEPS) ci-signoff ci-eco ci-metal ci-flow ci-equivalence ci-early ci-checks
ci:
	$(MAKE) fixes-tree
	$(MAKE) -j3 --output-sync=recurse ci-lane-bench ci-lane-unit ci-lane-flow
	@echo "$(words $(CI_STEPS)) passed, 0 failed"
ci-lane-bench:
	$(MAKE) $(CI_BENCH_STEPS)
ci-lane-unit:
	$(MAKE) $(CI_UNIT_STEPS)
ci-lane-flow:
	$(MAKE) $(CI_FLOW_STEPS)

ci-model:
	python3 model/gen_tables.py --check
	python3 -m unittest -q

ci-unit: unit check-packer-queue test-packer-queue-check test-region-assertion check-gates test-gates-check \
	check-lane-gate test-lane-gate-check

ci-signoff:
	signoff run signoff/ric.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 8

# releases 1.1 to 1.3: the patched model's tests, the ECO configuration's lock, design and bench
# checks, the int_rate run on two wrong versions of the patched RTL, and the power and spare ECO
# configurations' lock and design checks
ci-eco:
	$(MAKE) eco-tree
	cd $(ECO_TREE) && python3 -m unittest -q
	signoff run signoff/ric_eco.toml --only lock,design,bench --out build/signoff-ci-eco -j 8
	$(MAKE) test-int-rate-runs
	signoff run signoff/ric_power.toml --only lock,design --out build/signoff-ci-power -j 8
	signoff run signoff/ric_spare.toml --only lock,design --out build/signoff-ci-spare -j 8

# release 1.4: the model's tests with both patches, the metal configuration's lock, design and bench
# checks, and the registers run on release 1.3's RTL and two wrong versions of release 1.4's
ci-metal:
	$(MAKE) metal-tree
	cd $(METAL_TREE) && python3 -m unittest -q
	signoff run signoff/ric_metal.toml --only lock,design,bench --out build/signoff-ci-metal -j 8
	$(MAKE) test-ro-error-runs

ci-flow:
	$(MAKE) place check-floorplan test-floorplan-check

ci-equivalence: ci-flow
	$(MAKE) check-equivalence

ci-early: ci-flow
	signoff run signoff/ric.toml --early $(BUILD_DIR)/placed.def --out build/signoff-early -j 8

ci-checks: ci-flow
	$(MAKE) check-scan test-scan-check check-xprop test-xprop-check

# The routed picture is cut to a palette of 32 colors to stay small in the repository.
picture-routed: $(BUILD_DIR)/final.odb
	BUILD_DIR=$(BUILD_DIR) MACRO_VIEWS=$(MACRO_VIEWS) PICTURE_DEF=$(BUILD_DIR)/final.def \
	PICTURE_FILE=$(abspath $(BUILD_DIR)/routed.png) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit -gui flow/picture_routed.tcl > $(LOG_DIR)/picture_routed.log 2>&1
	convert $(BUILD_DIR)/routed.png -colors 32 PNG8:doc/img/routed.png

# supply feed points
# Sign-off feeds each rail at both ends of its met5 straps, as listed in signoff/ric.sources.toml.
# The check fails when that list no longer matches the final layout's supply pins.
.PHONY: supply-sources check-sources
supply-sources: $(BUILD_DIR)/final.odb
	python3 flow/power_sources.py $(BUILD_DIR)/final.def signoff/ric.sources.toml

check-sources: $(BUILD_DIR)/final.odb
	@python3 flow/power_sources.py $(BUILD_DIR)/final.def signoff/ric.sources.toml --check

# sign-off
# Release 1.7, the clock slew ECO on release 1.6, from synthesis to GDS, and release 1.0's synthesis,
# floorplan and grid, whose pins and outline releases 1.6 and 1.7 keep, then the sign-off command on
# release 1.7 with the project's own checks of its layout and patched RTL beside it. Every step runs,
# and the target fails if any of them failed. SIGNOFF_FLAGS go to the run of the sign-off command.
.PHONY: signoff signoff-chain
signoff: grid slew-gds slew-spare-report
	@mkdir -p build/signoff
	@rm -f $(SLEW_SIGNOFF_OUT).status
	@( signoff run signoff/ric_slew.toml --out $(SLEW_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		> $(SLEW_SIGNOFF_OUT).log 2>&1; echo $$? > $(SLEW_SIGNOFF_OUT).status ) & run=$$!; \
	status=0; \
	for check in $(SLEW_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	wait $$run; \
	cat $(SLEW_SIGNOFF_OUT).log; \
	test "$$(cat $(SLEW_SIGNOFF_OUT).status)" = 0 || { echo "FAIL sign-off of $(SLEW_SIGNOFF_OUT)"; status=1; }; \
	exit $$status

# sign-off of the chain
# Release 1.0 from synthesis to GDS, the ECO of release 1.1 on it, the power ECO of release 1.2 on
# that, the spare ECO of release 1.3 on that, the metal ECO of release 1.4 on that and the all-layer
# ECO of release 1.5 on that, then the sign-off command on the six configurations, three at a time,
# each with its own output folder, and the project's own checks on the six layouts beside them. The
# clock gate rules and the two proofs run on the RTL. The band checks of releases 1.4 and 1.5 wait for
# the sign-off reports that they compare. Every
# step runs, and the target fails if any of them failed. SIGNOFF_FLAGS go to every run of the
# sign-off command, and the flags named after a configuration (METAL_SIGNOFF_FLAGS for ric_metal) to
# its run alone. Releases 1.0 to 1.5 were signed off with this target at 74045e5.
SIGNOFF_OUT := build/signoff/ric
ECO_SIGNOFF_OUT := build/signoff/ric_eco
POWER_SIGNOFF_OUT := build/signoff/ric_power
SPARE_SIGNOFF_OUT := build/signoff/ric_spare
METAL_SIGNOFF_OUT := build/signoff/ric_metal
ERROR_SIGNOFF_OUT := build/signoff/ric_error
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?=
POWER_SIGNOFF_FLAGS ?=
SPARE_SIGNOFF_FLAGS ?=
METAL_SIGNOFF_FLAGS ?=
ERROR_SIGNOFF_FLAGS ?=
# A pool of three runs keeps the machine's memory in hand: five at once, beside the hand-off, ran it
# out in the layout vs schematic and routing checks. Each run takes five jobs.
SIGNOFF_RUNS ?= 3
SIGNOFF_JOBS ?= 5
OWN_CHECKS := check-sources check-floorplan check-scan check-xprop report-clock report-clock-layers check-equivalence \
	check-gates check-lane-gate check-packer-queue
signoff_item = "$(strip $(1) $(2) $(3))"
signoff_configurations = $(call signoff_item,ric_error,$(ERROR_SIGNOFF_OUT),$(ERROR_SIGNOFF_FLAGS)) \
	$(call signoff_item,ric_metal,$(METAL_SIGNOFF_OUT),$(METAL_SIGNOFF_FLAGS)) \
	$(call signoff_item,ric_spare,$(SPARE_SIGNOFF_OUT),$(SPARE_SIGNOFF_FLAGS)) \
	$(call signoff_item,ric_power,$(POWER_SIGNOFF_OUT),$(POWER_SIGNOFF_FLAGS)) \
	$(call signoff_item,ric_eco,$(ECO_SIGNOFF_OUT),$(ECO_SIGNOFF_FLAGS)) $(call signoff_item,ric,$(SIGNOFF_OUT))
signoff-chain: gds eco-gds power-gds spare-gds spare-report metal-tree metal-synth metal-gds metal-spare-report metal-mask-report \
	error-tree error-synth error-gds error-spare-report error-mask-report
	@mkdir -p build/signoff
	@rm -f $(addsuffix .status,$(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT) $(POWER_SIGNOFF_OUT) $(SPARE_SIGNOFF_OUT) $(METAL_SIGNOFF_OUT) \
		$(ERROR_SIGNOFF_OUT))
	@( printf '%s\n' $(signoff_configurations) | xargs -P $(SIGNOFF_RUNS) -L 1 sh -c \
		'name=$$0 out=$$1; shift; signoff run signoff/$$name.toml --out $$out -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) "$$@" > $$out.log 2>&1; \
		echo $$? > $$out.status' ) & pool=$$!; \
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check SCAN_DATABASE=$(BUILD_DIR)/final.odb \
			EQUIV_DATABASE=$(BUILD_DIR)/final.odb || { echo "FAIL $$check"; status=1; }; \
	done; \
	for check in $(ECO_OWN_CHECKS) $(POWER_OWN_CHECKS) $(SPARE_OWN_CHECKS) $(filter-out metal-check-band,$(METAL_OWN_CHECKS)) \
		$(filter-out error-check-band,$(ERROR_OWN_CHECKS)); do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	wait $$pool; \
	for out in $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT) $(POWER_SIGNOFF_OUT) $(SPARE_SIGNOFF_OUT) $(METAL_SIGNOFF_OUT) $(ERROR_SIGNOFF_OUT); do \
		cat $$out.log; test "$$(cat $$out.status)" = 0 || { echo "FAIL sign-off of $$out"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory metal-check-band || { echo "FAIL metal-check-band"; status=1; }; \
	$(MAKE) --no-print-directory error-check-band || { echo "FAIL error-check-band"; status=1; }; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

include tools/equivalence.mk

# release 1.1
# The ECO's RTL, reference model and testbench are release 1.0's with the patches in eco/ applied,
# in a copy under build/ that also holds the model's test cases. rtl/, tb/ and model/ stay as released.
ECO_TREE := build/eco
ECO_PATCHES := $(sort $(wildcard eco/int_rate_*.patch))
.PHONY: eco-tree
$(eval $(call content_hash,eco_tree,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py tests/cases/*))))
$(ECO_TREE)/applied: $(HASH_DIR)/eco_tree
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)/tests
	@cp -r rtl tb model $(ECO_TREE)/
	@cp -r tests/cases $(ECO_TREE)/tests/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	@touch $@
eco-tree: $(ECO_TREE)/applied

# ECO stages
# The patched RTL is synthesized as release 1.0 was. The changed registers' cones are then copied
# into release 1.0's final database, room is made for them, they are placed and joined to the scan
# chain and clock tree, the touched nets are routed again and the new nets are repaired on their
# extracted routes. Release 1.0's clock spacing and finish stages follow unchanged, in the ECO's own
# build folder, and each stage saves a database.
ECO_BUILD := build/ric_eco
ECO_RTL := $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_SCOPE := u_regs. u_cdc.
ECO_COMMON := flow/config.tcl flow/eco_config.tcl flow/open.tcl $(LAYOUT_INPUTS) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS)
ECO_START := $(BUILD_DIR)/final.odb
eco_layout = mkdir -p $(ECO_BUILD)/logs && ECO_START=$(ECO_START) $(call layout_command,$(1))
.PHONY: eco-synth eco-patch eco-place eco-route eco-final eco-gds
$(ECO_BUILD)/synth.v: private BUILD_DIR := $(ECO_BUILD)
$(ECO_BUILD)/synth.v: private RTL_FILES := $(ECO_RTL)
$(ECO_BUILD)/%.odb: private BUILD_DIR := $(ECO_BUILD)

# The patched RTL follows from the patches and the released RTL, whose content the hash takes.
$(eval $(call content_hash,eco_synth,$(SYNTH_INPUTS) $(ECO_PATCHES) $(RTL_FILES) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS)))
$(ECO_BUILD)/synth.v: $(HASH_DIR)/eco_synth | $(ECO_TREE)/applied
	@mkdir -p $(ECO_BUILD)
	$(call timed,eco_synth,$(synth_command))
eco-synth: $(ECO_BUILD)/synth.v

eco_cones_options = --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS)) \
	--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(addprefix --scope ,$(ECO_SCOPE))
$(eval $(call content_hash,eco_cones,flow/eco_cones.py $(BUILD_DIR)/synth.v $(ECO_BUILD)/synth.v $(BUILD_DIR)/final.def))
$(ECO_BUILD)/cones.tcl: $(HASH_DIR)/eco_cones
	python3 flow/eco_cones.py $(BUILD_DIR)/synth.v $(ECO_BUILD)/synth.v $(BUILD_DIR)/final.def $@ $(eco_cones_options)

$(eval $(call content_hash,eco_patch,flow/eco_patch.tcl $(ECO_COMMON) $(ECO_BUILD)/cones.tcl $(BUILD_DIR)/final.odb))
$(ECO_BUILD)/patched.odb: $(HASH_DIR)/eco_patch
	$(call timed,eco_patch,$(call eco_layout,flow/eco_patch.tcl))
eco-patch: $(ECO_BUILD)/patched.odb

$(eval $(call content_hash,eco_room,flow/eco_room.tcl $(ECO_COMMON) $(ECO_BUILD)/patched.odb))
$(ECO_BUILD)/room.odb: $(HASH_DIR)/eco_room
	$(call timed,eco_room,$(call eco_layout,flow/eco_room.tcl))

$(eval $(call content_hash,eco_place,flow/eco_place.tcl $(ECO_COMMON) $(ECO_BUILD)/room.odb))
$(ECO_BUILD)/eco_placed.odb: $(HASH_DIR)/eco_place
	$(call timed,eco_place,$(call eco_layout,flow/eco_place.tcl))

$(eval $(call content_hash,eco_scan,flow/eco_scan.tcl $(ECO_COMMON) $(ECO_BUILD)/cones.tcl $(ECO_BUILD)/eco_placed.odb))
$(ECO_BUILD)/joined.odb: $(HASH_DIR)/eco_scan
	$(call timed,eco_scan,$(call eco_layout,flow/eco_scan.tcl))
eco-place: $(ECO_BUILD)/joined.odb

$(eval $(call content_hash,eco_route,flow/eco_route.tcl $(ECO_COMMON) $(ECO_BUILD)/joined.odb))
$(ECO_BUILD)/eco_routed.odb: $(HASH_DIR)/eco_route
	$(call timed,eco_route,$(call eco_layout,flow/eco_route.tcl))
eco-route: $(ECO_BUILD)/eco_routed.odb

$(eval $(call content_hash,eco_repair,flow/eco_repair.tcl $(ECO_COMMON) $(ECO_BUILD)/eco_routed.odb))
$(ECO_BUILD)/eco_repaired.odb: $(HASH_DIR)/eco_repair
	$(call timed,eco_repair,$(call eco_layout,flow/eco_repair.tcl))

$(eval $(call content_hash,eco_antennas,flow/eco_antennas.tcl $(ECO_COMMON) $(ECO_BUILD)/eco_repaired.odb))
$(ECO_BUILD)/balanced.odb: $(HASH_DIR)/eco_antennas
	$(call timed,eco_antennas,$(call eco_layout,flow/eco_antennas.tcl))

# release 1.0's clock spacing and finish stages, unchanged
$(eval $(call content_hash,eco_spacing,flow/eco.tcl flow/report_clock_layers.tcl $(ECO_COMMON) $(ECO_BUILD)/balanced.odb))
$(ECO_BUILD)/eco.odb: $(HASH_DIR)/eco_spacing
	$(call timed,eco_spacing,$(call eco_layout,flow/eco.tcl))

$(eval $(call content_hash,eco_final,flow/finish.tcl $(ECO_COMMON) $(ECO_BUILD)/eco.odb))
$(ECO_BUILD)/final.odb: $(HASH_DIR)/eco_final
	$(call timed,eco_final,$(call eco_layout,flow/finish.tcl))
eco-final: $(ECO_BUILD)/final.odb

$(eval $(call content_hash,eco_gds,flow/gds.py $(ECO_BUILD)/final.odb))
$(ECO_BUILD)/final.gds: $(HASH_DIR)/eco_gds
	$(call timed,eco_gds,BUILD_DIR=$(ECO_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) $(PYTHON_EXE) flow/gds.py)
eco-gds: $(ECO_BUILD)/final.gds

# checks of the ECO layout
# The project's own checks of release 1.0, run again on the ECO's final database and on the patched
# RTL. The sub-makes take the ECO's build folder and are told not to remake its database. The
# floorplan check reads the stage that holds the chains, which for the ECO is its final database.
ECO_CHECK_DIR := build/checks/eco
eco_make = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) ECO_START=$(ECO_START) \
	-o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.def -o $(ECO_BUILD)/final.gds -o $(ECO_BUILD)/synth.v \
	$(addprefix -o ,$(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS))
ECO_OWN_CHECKS := eco-check-frozen eco-check-sources eco-check-floorplan eco-check-scan eco-check-xprop eco-report-clock \
	eco-report-clock-layers eco-check-equivalence eco-check-gates
.PHONY: eco-checks $(ECO_OWN_CHECKS) test-eco-frozen-check test-eco-cones test-int-rate-runs
eco-checks: $(ECO_OWN_CHECKS)

# The committed [frozen] table must list what the ECO stages report as added, swept and moved.
eco-check-frozen: $(ECO_BUILD)/final.odb
	@python3 flow/eco_frozen.py $(ECO_BUILD) $(BUILD_DIR)/final.def signoff/ric_eco.frozen.toml --check

# The check must reject a table without the first swept cell.
test-eco-frozen-check: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	@sed '0,/^  "_/{/^  "_/d}' signoff/ric_eco.frozen.toml > $(ECO_CHECK_DIR)/frozen_without_cell.toml
	@if python3 flow/eco_frozen.py $(ECO_BUILD) $(BUILD_DIR)/final.def $(ECO_CHECK_DIR)/frozen_without_cell.toml --check; then \
		echo "the frozen table check missed a table without a swept cell"; exit 1; \
	fi; echo "the frozen table check rejects a table without a swept cell"

# The cone search must report a register of the changed modules whose next state a planted fault
# changes: two inputs of the gate that drives its D pin are swapped.
ECO_FAULT_REGISTER := u_regs.ctrl_interval[5]$$_DFFE_PP0P_
test-eco-cones: $(ECO_BUILD)/synth.v
	@mkdir -p $(ECO_CHECK_DIR)
	@python3 tests/cases/eco_cones_fault.py $(ECO_BUILD)/synth.v $(ECO_CHECK_DIR)/fault_synth.v '$(ECO_FAULT_REGISTER)'
	@python3 flow/eco_cones.py $(BUILD_DIR)/synth.v $(ECO_CHECK_DIR)/fault_synth.v $(BUILD_DIR)/final.def \
		$(ECO_CHECK_DIR)/fault_cones.tcl $(eco_cones_options) > $(ECO_CHECK_DIR)/fault_cones.log
	@if grep -qF '$(ECO_FAULT_REGISTER)' $(ECO_CHECK_DIR)/fault_cones.log; then \
		grep "solver found" $(ECO_CHECK_DIR)/fault_cones.log; echo "the cone search reports the planted fault"; \
	else echo "the cone search missed the planted fault"; exit 1; fi

# The new bench runs must fail on two wrong versions of the patched RTL: a rule on the new count's
# low bits alone, and a SHIFT that is judged a cycle late after a write.
INT_RATE_FAULTS := new_bits late_shift
test-int-rate-runs: $(ECO_TREE)/applied
	@for fault in $(INT_RATE_FAULTS); do \
		folder=$(ECO_CHECK_DIR)/int_rate_$$fault; rm -rf $$folder; mkdir -p $$folder; \
		cp -r $(ECO_TREE)/rtl $$folder/; \
		patch -s -p1 -d $$folder < tests/cases/int_rate_$$fault.patch || exit 1; \
		$(call bench_compile,ric_tb,$$folder/obj) $(KIT_CELL_MODELS) $(addprefix $$folder/,$(RTL_FILES)) tb/models/*.v \
			$(addprefix $(ECO_TREE)/,$(BENCH_FILES)) > $$folder/build.log 2>&1 || { tail -5 $$folder/build.log; exit 1; }; \
		$$folder/obj/ric_tb +test=int_rate +pclk_ns=400 +period_ns=12.5 > $$folder/int_rate.log 2>&1; \
		if grep -q "^BENCH PASS" $$folder/int_rate.log && ! grep -q "BENCH FAIL" $$folder/int_rate.log; then \
			echo "the int_rate run missed the $$fault fault"; exit 1; \
		fi; grep -m 1 -E "ERROR|FAIL" $$folder/int_rate.log; \
	done; echo "the int_rate run rejects every fault: $(INT_RATE_FAULTS)"

eco-frozen-table: $(ECO_BUILD)/final.odb
	python3 flow/eco_frozen.py $(ECO_BUILD) $(BUILD_DIR)/final.def signoff/ric_eco.frozen.toml

eco-check-sources: $(ECO_BUILD)/final.odb
	@$(eco_make) check-sources

eco-check-floorplan: $(ECO_BUILD)/final.odb
	@ln -sf final.odb $(ECO_BUILD)/placed.odb
	@mkdir -p $(ECO_BUILD)/logs
	@CHECK_STAGE=placed $(call layout_command,flow/check_floorplan.tcl) > $(ECO_BUILD)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(ECO_BUILD)/logs/check_placed.log | sed "s/^/eco final: /"; exit $$status
eco-check-floorplan: private BUILD_DIR := $(ECO_BUILD)

eco-check-scan: $(ECO_BUILD)/final.odb
	@$(eco_make) check-scan SCAN_DIR=$(ECO_CHECK_DIR)/scan SCAN_DATABASE=$(ECO_BUILD)/final.odb

eco-check-xprop: $(ECO_TREE)/applied
	@$(MAKE) --no-print-directory check-xprop RTL_FILES="$(ECO_RTL)" XPROP_DIR=$(ECO_CHECK_DIR)/xprop

eco-report-clock: $(ECO_BUILD)/final.odb
	@$(eco_make) report-clock

eco-report-clock-layers: $(ECO_BUILD)/final.odb
	@$(eco_make) report-clock-layers

eco-check-equivalence: $(ECO_BUILD)/final.odb $(ECO_BUILD)/synth.v
	@$(eco_make) check-equivalence RTL_FILES="$(ECO_RTL)" EQUIV_DATABASE=$(ECO_BUILD)/final.odb EQUIV_DIR=build/equiv_eco

# The clock gates sit in modules that the patch leaves alone; the runs that do not read ID take the
# patched RTL with the bench of release 1.0.
eco-check-gates: $(ECO_TREE)/applied
	@BENCH_COMPILE="$(call bench_compile,ric_tb,$(ECO_CHECK_DIR)/gates/obj)" \
		tests/gates/check_gates.sh $(ECO_TREE) $(ECO_CHECK_DIR)/gates workload backpressure

# hand-off views of the ECO layout, written and read back as release 1.0's are
.PHONY: eco-handoff
eco-handoff: $(ECO_BUILD)/final.gds
	@$(eco_make) $(ECO_BUILD)/reports/handoff_check.rpt

# The routed picture of the README shows the latest release, the ECO's layout.
.PHONY: eco-picture-routed
eco-picture-routed: $(ECO_BUILD)/final.odb
	@$(eco_make) picture-routed

# release 1.2
# The power ECO resizes release 1.1's clock network in place on its final database: the list stage
# chooses each clock cell's size on the extracted start, the resize stage swaps the masters in place,
# and the route, balance and hold stages route again only the nets that they touch. Release 1.0's
# clock spacing and finish stages follow unchanged, in the power ECO's own build folder.
POWER_BUILD := build/ric_power
POWER_START := $(ECO_BUILD)/final.odb
POWER_COMMON := flow/config.tcl flow/power_config.tcl flow/open.tcl $(FLOW_SETTINGS) $(LAYOUT_INPUTS) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS)
power_layout = mkdir -p $(POWER_BUILD)/logs && POWER_START=$(POWER_START) $(call layout_command,$(1))
.PHONY: power-list power-resize power-route power-final power-gds
$(POWER_BUILD)/%.odb: private BUILD_DIR := $(POWER_BUILD)
$(POWER_BUILD)/power_list.tsv: private BUILD_DIR := $(POWER_BUILD)

$(eval $(call content_hash,power_list,flow/power_list.tcl $(POWER_COMMON) $(POWER_START)))
$(POWER_BUILD)/power_list.tsv: $(HASH_DIR)/power_list
	$(call timed,power_list,$(call power_layout,flow/power_list.tcl))
power-list: $(POWER_BUILD)/power_list.tsv

$(eval $(call content_hash,power_resize,flow/power_resize.tcl $(POWER_COMMON) $(POWER_BUILD)/power_list.tsv $(POWER_START)))
$(POWER_BUILD)/resized.odb: $(HASH_DIR)/power_resize
	$(call timed,power_resize,$(call power_layout,flow/power_resize.tcl))
power-resize: $(POWER_BUILD)/resized.odb

$(eval $(call content_hash,power_route,flow/power_route.tcl $(POWER_COMMON) $(POWER_BUILD)/resized.odb))
$(POWER_BUILD)/power_routed.odb: $(HASH_DIR)/power_route
	$(call timed,power_route,$(call power_layout,flow/power_route.tcl))
power-route: $(POWER_BUILD)/power_routed.odb

$(eval $(call content_hash,power_balance,flow/power_balance.tcl flow/clock_trace.tcl $(POWER_COMMON) $(POWER_BUILD)/power_routed.odb))
$(POWER_BUILD)/power_balanced.odb: $(HASH_DIR)/power_balance
	$(call timed,power_balance,$(call power_layout,flow/power_balance.tcl))

$(eval $(call content_hash,power_hold,flow/power_hold.tcl $(POWER_COMMON) $(POWER_BUILD)/power_balanced.odb))
$(POWER_BUILD)/power_held.odb: $(HASH_DIR)/power_hold
	$(call timed,power_hold,$(call power_layout,flow/power_hold.tcl))

$(eval $(call content_hash,power_antennas,flow/power_antennas.tcl $(POWER_COMMON) $(POWER_BUILD)/power_held.odb))
$(POWER_BUILD)/balanced.odb: $(HASH_DIR)/power_antennas
	$(call timed,power_antennas,$(call power_layout,flow/power_antennas.tcl))

# release 1.0's clock spacing and finish stages, unchanged
$(eval $(call content_hash,power_spacing,flow/eco.tcl flow/report_clock_layers.tcl $(POWER_COMMON) $(POWER_BUILD)/balanced.odb))
$(POWER_BUILD)/eco.odb: $(HASH_DIR)/power_spacing
	$(call timed,power_spacing,$(call power_layout,flow/eco.tcl))

$(eval $(call content_hash,power_final,flow/finish.tcl $(POWER_COMMON) $(POWER_BUILD)/eco.odb))
$(POWER_BUILD)/final.odb: $(HASH_DIR)/power_final
	$(call timed,power_final,$(call power_layout,flow/finish.tcl))
power-final: $(POWER_BUILD)/final.odb

$(eval $(call content_hash,power_gds,flow/gds.py $(POWER_BUILD)/final.odb))
$(POWER_BUILD)/final.gds: $(HASH_DIR)/power_gds
	$(call timed,power_gds,BUILD_DIR=$(POWER_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) $(PYTHON_EXE) flow/gds.py)
power-gds: $(POWER_BUILD)/final.gds

# power estimate
# The start's power by class, before and after the list's sizes, at the typical corner with the
# activity of release 1.1's sign-off workload. It reads that run's activity and stops without it.
POWER_ACTIVITY ?= build/signoff/ric_eco/activity/activity.tcl
.PHONY: power-estimate
power-estimate: $(POWER_BUILD)/power_list.tsv
	@POWER_DEF=$(ECO_BUILD)/final.def POWER_SPEF=$(POWER_BUILD)/start_typical.spef POWER_ACTIVITY=$(POWER_ACTIVITY) \
		POWER_LISTS="$(POWER_BUILD)/power_list.tsv $(POWER_LISTS_MORE)" POWER_REPORT=$(POWER_BUILD)/reports/power_estimate$(POWER_ESTIMATE_NAME).rpt \
		BUILD_DIR=$(POWER_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) openroad -no_init -exit flow/power_estimate.tcl \
		> $(POWER_BUILD)/logs/power_estimate$(POWER_ESTIMATE_NAME).log 2>&1 \
		|| { tail -5 $(POWER_BUILD)/logs/power_estimate$(POWER_ESTIMATE_NAME).log; exit 1; }
	@cat $(POWER_BUILD)/reports/power_estimate$(POWER_ESTIMATE_NAME).rpt

# checks of the power ECO's layout
# The project's own checks of release 1.0, run again on the power ECO's final database. Its RTL is
# release 1.1's patched RTL, whose X check and clock gate rules are the ECO's. The equivalence check
# compares the final netlist with release 1.1's synthesized netlist and patched RTL.
POWER_CHECK_DIR := build/checks/power
power_make = $(MAKE) --no-print-directory BUILD_DIR=$(POWER_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) ECO_START=$(ECO_START) \
	-o $(POWER_BUILD)/final.odb -o $(POWER_BUILD)/final.def -o $(POWER_BUILD)/final.gds \
	-o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/synth.v $(addprefix -o ,$(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS))
POWER_OWN_CHECKS := power-check-frozen power-check-sources power-check-floorplan power-check-scan eco-check-xprop \
	power-report-clock power-report-clock-layers power-check-equivalence eco-check-gates
.PHONY: power-checks power-check-frozen test-power-frozen-check test-power-places-check power-check-sources power-check-floorplan \
	power-check-scan power-report-clock power-report-clock-layers power-check-equivalence power-frozen-table
power-checks: $(POWER_OWN_CHECKS)

# The committed [frozen] table must list the cells that the clock spacing stage moved.
power-check-frozen: $(POWER_BUILD)/final.odb
	@python3 flow/power_frozen.py $(POWER_BUILD) $(ECO_BUILD)/final.def signoff/ric_power.frozen.toml --check

# The check must reject a table without the first moved cell.
test-power-frozen-check: $(POWER_BUILD)/final.odb
	@mkdir -p $(POWER_CHECK_DIR)
	@sed '0,/^  "/{/^  "/d}' signoff/ric_power.frozen.toml > $(POWER_CHECK_DIR)/frozen_without_cell.toml
	@if python3 flow/power_frozen.py $(POWER_BUILD) $(ECO_BUILD)/final.def $(POWER_CHECK_DIR)/frozen_without_cell.toml --check; then \
		echo "the frozen table check missed a table without a moved cell"; exit 1; \
	fi; echo "the frozen table check rejects a table without a moved cell"

# The route stage must stop before routing when a legalization under the tie cells' padding, with no
# cell locked, has moved start cells.
test-power-places-check: $(POWER_BUILD)/resized.odb
	@rm -rf $(BUILD_DIR); mkdir -p $(BUILD_DIR)
	@ln -s $(abspath $(POWER_BUILD))/resized.odb $(abspath $(POWER_BUILD))/power_touched.txt $(BUILD_DIR)/
	@if CHECK_EDIT=tests/cases/power_unlocked_legalization.tcl $(call layout_command,flow/power_route.tcl) \
		> $(BUILD_DIR)/route.log 2>&1; then \
		echo "the route stage missed start cells moved by an unlocked legalization"; exit 1; \
	fi; \
	if grep -m 1 "start cells changed before the route" $(BUILD_DIR)/route.log; then \
		echo "the route stage stops when start cells moved"; \
	else tail -5 $(BUILD_DIR)/route.log; echo "the route stage failed for another reason"; exit 1; fi
test-power-places-check: private BUILD_DIR := $(POWER_CHECK_DIR)/places

power-frozen-table: $(POWER_BUILD)/final.odb
	python3 flow/power_frozen.py $(POWER_BUILD) $(ECO_BUILD)/final.def signoff/ric_power.frozen.toml

power-check-sources: $(POWER_BUILD)/final.odb
	@$(power_make) check-sources

power-check-floorplan: $(POWER_BUILD)/final.odb
	@ln -sf final.odb $(POWER_BUILD)/placed.odb
	@mkdir -p $(POWER_BUILD)/logs
	@CHECK_STAGE=placed $(call layout_command,flow/check_floorplan.tcl) > $(POWER_BUILD)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(POWER_BUILD)/logs/check_placed.log | sed "s/^/power final: /"; exit $$status
power-check-floorplan: private BUILD_DIR := $(POWER_BUILD)

power-check-scan: $(POWER_BUILD)/final.odb
	@$(power_make) check-scan SCAN_DIR=$(POWER_CHECK_DIR)/scan SCAN_DATABASE=$(POWER_BUILD)/final.odb

power-report-clock: $(POWER_BUILD)/final.odb
	@$(power_make) report-clock

power-report-clock-layers: $(POWER_BUILD)/final.odb
	@$(power_make) report-clock-layers

power-check-equivalence: $(POWER_BUILD)/final.odb $(ECO_BUILD)/synth.v
	@$(eco_make) -o $(POWER_BUILD)/final.odb check-equivalence RTL_FILES="$(ECO_RTL)" EQUIV_DATABASE=$(POWER_BUILD)/final.odb \
		EQUIV_DIR=build/equiv_power

# hand-off views of the power ECO's layout, written and read back as release 1.0's are
.PHONY: power-handoff power-picture-routed
power-handoff: $(POWER_BUILD)/final.gds
	@$(power_make) $(POWER_BUILD)/reports/handoff_check.rpt

# The routed picture of the README shows the latest release, the power ECO's layout.
power-picture-routed: $(POWER_BUILD)/final.odb
	@$(power_make) picture-routed

# release 1.3
# The spare ECO adds clusters of spare cells, every input tied, to release 1.2's final database. The
# plan stage splits the placed logic into regions and finds each cluster's window, the place stage
# clears the windows and places the spares with every start cell locked, and the route stage routes
# only the tie nets. Release 1.0's clock spacing and finish stages follow unchanged, in the spare
# ECO's own build folder.
SPARE_BUILD := build/ric_spare
SPARE_START := $(POWER_BUILD)/final.odb
SPARE_COMMON := flow/config.tcl flow/power_config.tcl flow/spare_config.tcl flow/open.tcl $(FLOW_SETTINGS) $(LAYOUT_INPUTS) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS)
spare_layout = mkdir -p $(SPARE_BUILD)/logs $(SPARE_BUILD)/reports && SPARE_START=$(SPARE_START) $(call layout_command,$(1))
.PHONY: spare-plan spare-place spare-route spare-final spare-gds spare-report
$(SPARE_BUILD)/%.odb: private BUILD_DIR := $(SPARE_BUILD)
$(SPARE_BUILD)/spare_plan.tsv: private BUILD_DIR := $(SPARE_BUILD)
$(SPARE_BUILD)/reports/spare_report.rpt: private BUILD_DIR := $(SPARE_BUILD)

$(eval $(call content_hash,spare_plan,flow/spare_dump.tcl flow/spare_plan.py $(SPARE_COMMON) $(SPARE_START)))
$(SPARE_BUILD)/spare_plan.tsv: $(HASH_DIR)/spare_plan
	$(call timed,spare_dump,$(call spare_layout,flow/spare_dump.tcl))
	$(call timed,spare_plan,python3 flow/spare_plan.py $(SPARE_BUILD)/start $@ $(SPARE_BUILD)/reports/spare_plan.rpt)
spare-plan: $(SPARE_BUILD)/spare_plan.tsv

$(eval $(call content_hash,spare_place,flow/spare_place.tcl $(SPARE_COMMON) $(SPARE_BUILD)/spare_plan.tsv $(SPARE_START)))
$(SPARE_BUILD)/spare_placed.odb: $(HASH_DIR)/spare_place
	$(call timed,spare_place,$(call spare_layout,flow/spare_place.tcl))
spare-place: $(SPARE_BUILD)/spare_placed.odb

$(eval $(call content_hash,spare_route,flow/spare_route.tcl $(SPARE_COMMON) $(SPARE_BUILD)/spare_placed.odb))
$(SPARE_BUILD)/balanced.odb: $(HASH_DIR)/spare_route
	$(call timed,spare_route,$(call spare_layout,flow/spare_route.tcl))
spare-route: $(SPARE_BUILD)/balanced.odb

# release 1.0's clock spacing and finish stages, unchanged
$(eval $(call content_hash,spare_spacing,flow/eco.tcl flow/report_clock_layers.tcl $(SPARE_COMMON) $(SPARE_BUILD)/balanced.odb))
$(SPARE_BUILD)/eco.odb: $(HASH_DIR)/spare_spacing
	$(call timed,spare_spacing,$(call spare_layout,flow/eco.tcl))

$(eval $(call content_hash,spare_final,flow/finish.tcl $(SPARE_COMMON) $(SPARE_BUILD)/eco.odb))
$(SPARE_BUILD)/final.odb: $(HASH_DIR)/spare_final
	$(call timed,spare_final,$(call spare_layout,flow/finish.tcl))
spare-final: $(SPARE_BUILD)/final.odb

$(eval $(call content_hash,spare_gds,flow/gds.py $(SPARE_BUILD)/final.odb))
$(SPARE_BUILD)/final.gds: $(HASH_DIR)/spare_gds
	$(call timed,spare_gds,BUILD_DIR=$(SPARE_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) $(PYTHON_EXE) flow/gds.py)
spare-gds: $(SPARE_BUILD)/final.gds

# spare report
# Every cluster with its region, centre and tie net, the nearest leaf input of each clock that its
# region needs with the driver's slew room at the typical corner, the farthest register and the
# stuck-at faults that the tied spares leave untestable.
$(eval $(call content_hash,spare_report,flow/spare_report.tcl $(SPARE_COMMON) $(SPARE_BUILD)/spare_plan.tsv $(SPARE_BUILD)/final.odb))
$(SPARE_BUILD)/reports/spare_report.rpt: $(HASH_DIR)/spare_report
	$(call timed,spare_report,$(call spare_layout,flow/spare_report.tcl))
spare-report: $(SPARE_BUILD)/reports/spare_report.rpt

# checks of the spare ECO's layout
# The project's own checks of release 1.0, run again on the spare ECO's final database, with release
# 1.1's X check and clock gate rules, and the spare report's check. The equivalence check compares
# the final netlist with release 1.1's synthesized netlist and patched RTL.
SPARE_CHECK_DIR := build/checks/spare
spare_make = $(MAKE) --no-print-directory BUILD_DIR=$(SPARE_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) ECO_START=$(ECO_START) \
	-o $(SPARE_BUILD)/final.odb -o $(SPARE_BUILD)/final.def -o $(SPARE_BUILD)/final.gds \
	-o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/synth.v -o $(POWER_BUILD)/final.odb -o $(POWER_BUILD)/final.def -o $(POWER_BUILD)/final.gds \
	$(addprefix -o ,$(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS))
SPARE_OWN_CHECKS := spare-check-frozen spare-check-sources spare-check-floorplan spare-check-scan eco-check-xprop \
	spare-report-clock spare-report-clock-layers spare-check-equivalence eco-check-gates spare-check
.PHONY: spare-checks spare-check-frozen test-spare-frozen-check spare-check-sources spare-check-floorplan spare-check-scan \
	spare-report-clock spare-report-clock-layers spare-check-equivalence spare-frozen-table
spare-checks: $(SPARE_OWN_CHECKS)

# The committed [frozen] table must except the spares by their pattern and list the cells that the
# clock spacing stage moved.
spare-check-frozen: $(SPARE_BUILD)/reports/spare_report.rpt
	@python3 flow/spare_frozen.py $(SPARE_BUILD) $(POWER_BUILD)/final.def signoff/ric_spare.frozen.toml --check

# The check must reject a table without the spare pattern.
test-spare-frozen-check: $(SPARE_BUILD)/reports/spare_report.rpt
	@mkdir -p $(SPARE_CHECK_DIR)
	@grep -v '"spare_\*"' signoff/ric_spare.frozen.toml > $(SPARE_CHECK_DIR)/frozen_without_spares.toml
	@if python3 flow/spare_frozen.py $(SPARE_BUILD) $(POWER_BUILD)/final.def $(SPARE_CHECK_DIR)/frozen_without_spares.toml --check; then \
		echo "the frozen table check missed a table without the spare pattern"; exit 1; \
	fi; echo "the frozen table check rejects a table without the spare pattern"

spare-frozen-table: $(SPARE_BUILD)/reports/spare_report.rpt
	python3 flow/spare_frozen.py $(SPARE_BUILD) $(POWER_BUILD)/final.def signoff/ric_spare.frozen.toml

spare-check-sources: $(SPARE_BUILD)/final.odb
	@$(spare_make) check-sources

spare-check-floorplan: $(SPARE_BUILD)/final.odb
	@ln -sf final.odb $(SPARE_BUILD)/placed.odb
	@mkdir -p $(SPARE_BUILD)/logs
	@CHECK_STAGE=placed $(call layout_command,flow/check_floorplan.tcl) > $(SPARE_BUILD)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(SPARE_BUILD)/logs/check_placed.log | sed "s/^/spare final: /"; exit $$status
spare-check-floorplan: private BUILD_DIR := $(SPARE_BUILD)

spare-check-scan: $(SPARE_BUILD)/final.odb
	@$(spare_make) check-scan SCAN_DIR=$(SPARE_CHECK_DIR)/scan SCAN_DATABASE=$(SPARE_BUILD)/final.odb

spare-report-clock: $(SPARE_BUILD)/final.odb
	@$(spare_make) report-clock

spare-report-clock-layers: $(SPARE_BUILD)/final.odb
	@$(spare_make) report-clock-layers

spare-check-equivalence: $(SPARE_BUILD)/final.odb $(ECO_BUILD)/synth.v
	@$(eco_make) -o $(SPARE_BUILD)/final.odb check-equivalence RTL_FILES="$(ECO_RTL)" EQUIV_DATABASE=$(SPARE_BUILD)/final.odb \
		EQUIV_DIR=build/equiv_spare

# the spare report's check and the bad inputs of the spare rules
SPARE_TESTS := test-spare-frozen-check test-spare-check test-spare-floorplan-check test-spare-scan-check test-spare-equivalence-check
.PHONY: spare-check spare-tests $(SPARE_TESTS)
spare-tests: $(SPARE_TESTS)

# The spare check reads the final DEF with the cell LEF beside the report: every spare input on its
# cluster's tie net, the clusters and their centres, every register's reach to a centre and the
# clock sources that each cluster needs.
spare-check: $(SPARE_BUILD)/reports/spare_report.rpt
	@python3 flow/spare_check.py $(SPARE_BUILD)/final.def $(CELL_LEF) $(SPARE_BUILD)/reports/spare_report.rpt

# The check must reject the layout with one spare input taken off its tie net, on that pin, and the
# layout and report without the cluster whose loss leaves a register farthest out, on the reach and
# the served registers alone: any other failure must be one that the check gives on the layout itself.
test-spare-check: $(SPARE_BUILD)/reports/spare_report.rpt
	@mkdir -p $(SPARE_CHECK_DIR)
	@python3 flow/spare_check.py $(SPARE_BUILD)/final.def $(CELL_LEF) $(SPARE_BUILD)/reports/spare_report.rpt \
		> $(SPARE_CHECK_DIR)/layout.log 2>&1; \
	grep "^FAIL" $(SPARE_CHECK_DIR)/layout.log > $(SPARE_CHECK_DIR)/layout_failures.txt; \
	pin=$$(python3 tests/cases/spare_floating_input.py $(SPARE_BUILD)/final.def $(SPARE_CHECK_DIR)/floating_input.def) || exit 1; \
	if python3 flow/spare_check.py $(SPARE_CHECK_DIR)/floating_input.def $(CELL_LEF) $(SPARE_BUILD)/reports/spare_report.rpt \
		> $(SPARE_CHECK_DIR)/floating_input.log 2>&1; then \
		echo "the spare check missed $$pin off its tie net"; exit 1; \
	fi; \
	if grep "^FAIL spare ties: $$pin is on no net" $(SPARE_CHECK_DIR)/floating_input.log; then \
		echo "the spare check rejects a spare input off its tie net"; \
	else grep "^FAIL" $(SPARE_CHECK_DIR)/floating_input.log; echo "the spare check failed $$pin for another reason"; exit 1; fi; \
	loss=$$(python3 tests/cases/spare_deleted_cluster.py $(SPARE_BUILD)/final.def $(CELL_LEF) $(SPARE_BUILD)/reports/spare_report.rpt \
		$(SPARE_CHECK_DIR)/deleted_cluster.def $(SPARE_CHECK_DIR)/deleted_cluster.rpt) || exit 1; \
	if python3 flow/spare_check.py $(SPARE_CHECK_DIR)/deleted_cluster.def $(CELL_LEF) $(SPARE_CHECK_DIR)/deleted_cluster.rpt \
		> $(SPARE_CHECK_DIR)/deleted_cluster.log 2>&1; then \
		echo "the spare check missed the loss of $$loss"; exit 1; \
	fi; \
	grep -m 1 "^FAIL reach: " $(SPARE_CHECK_DIR)/deleted_cluster.log || { echo "the loss of $$loss failed no reach"; exit 1; }; \
	if grep "^FAIL" $(SPARE_CHECK_DIR)/deleted_cluster.log | grep -vE "^FAIL (reach|served registers): " \
		| grep -vxF -f $(SPARE_CHECK_DIR)/layout_failures.txt; then \
		echo "the loss of $$loss failed more than the reach"; exit 1; \
	fi; echo "the spare check rejects the loss of $$loss, on the reach"

# The floorplan check must reject a spare flop whose clock pin left its tie net for a register's
# clock net.
test-spare-floorplan-check: $(SPARE_BUILD)/final.odb
	@mkdir -p $(SPARE_BUILD)/logs
	@ln -sf final.odb $(SPARE_BUILD)/placed.odb
	@CHECK_EDIT=tests/cases/floorplan_spare_clock.tcl CHECK_STAGE=placed $(call layout_command,flow/check_floorplan.tcl) \
		> $(SPARE_BUILD)/logs/check_spare_clock.log 2>&1; \
	status=$$?; grep -E "CLK moved|^FAIL chain coverage" $(SPARE_BUILD)/logs/check_spare_clock.log; \
	if test $$status -ne 0 && grep -q "^FAIL chain coverage: .*, off: spare_" $(SPARE_BUILD)/logs/check_spare_clock.log; then \
		echo "the floorplan check rejects a spare flop on a clock net"; \
	else echo "the floorplan check missed a spare flop on a clock net"; exit 1; fi
test-spare-floorplan-check: private BUILD_DIR := $(SPARE_BUILD)

# Release 1.0's scan faults, and a spare flop moved to a register's clock net while on no chain.
test-spare-scan-check: $(SPARE_BUILD)/final.odb
	@$(spare_make) test-scan-check SCAN_DIR=$(SPARE_CHECK_DIR)/scan SCAN_DATABASE=$(SPARE_BUILD)/final.odb \
		SCAN_FAULTS="cut enable clock spare_clock"

# The equivalence check must refuse a netlist with one spare input moved off its tie net.
test-spare-equivalence-check: $(SPARE_BUILD)/final.odb $(ECO_BUILD)/synth.v
	@$(eco_make) -o $(SPARE_BUILD)/final.odb test-equivalence-spare RTL_FILES="$(ECO_RTL)" \
		EQUIV_DATABASE=$(SPARE_BUILD)/final.odb EQUIV_DIR=build/equiv_spare

# hand-off views of the spare ECO's layout, written and read back as release 1.0's are, with the
# spare report, from which the chip team makes a later metal-only change
.PHONY: spare-handoff spare-picture-routed
spare-handoff: $(SPARE_BUILD)/final.gds $(SPARE_BUILD)/reports/spare_report.rpt
	@$(spare_make) $(SPARE_BUILD)/reports/handoff_check.rpt HANDOFF_REPORTS=$(SPARE_BUILD)/reports/spare_report.rpt

# The routed picture of the README shows the latest release, the spare ECO's layout, and a copy of
# it marks each cluster of spares with a ring.
spare-picture-routed: $(SPARE_BUILD)/final.odb $(SPARE_BUILD)/reports/spare_report.rpt
	@$(spare_make) picture-routed
	python3 flow/spare_picture.py $(SPARE_BUILD)/routed.png $(SPARE_BUILD)/reports/spare_report.rpt $(SPARE_BUILD)/final.def \
		doc/img/spares.png

# release 1.4
# The metal ECO connects release 1.3's spare cells in metal and vias alone. Its RTL, reference model
# and testbench are release 1.1's tree with the patches of release 1.4 applied after release 1.1's, in
# a copy of their own, and the patched RTL is synthesized as release 1.0 was, for sign-off's
# comparison.
METAL_TREE := build/eco_metal
METAL_PATCHES := $(sort $(wildcard eco/ro_error_*.patch))
METAL_BUILD := build/ric_metal
METAL_RTL := $(addprefix $(METAL_TREE)/,$(RTL_FILES))
.PHONY: metal-tree metal-synth
$(eval $(call content_hash,metal_tree,$(ECO_PATCHES) $(METAL_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py tests/cases/*))))
$(METAL_TREE)/applied: $(HASH_DIR)/metal_tree
	@rm -rf $(METAL_TREE)
	@mkdir -p $(METAL_TREE)/tests
	@cp -r rtl tb model $(METAL_TREE)/
	@cp -r tests/cases $(METAL_TREE)/tests/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -s -p1 -d $(METAL_TREE) < $$patch || exit 1; done
	@touch $@
metal-tree: $(METAL_TREE)/applied

$(METAL_BUILD)/synth.v: private BUILD_DIR := $(METAL_BUILD)
$(METAL_BUILD)/synth.v: private RTL_FILES := $(METAL_RTL)
$(eval $(call content_hash,metal_synth,$(SYNTH_INPUTS) $(ECO_PATCHES) eco/ro_error_rtl.patch $(RTL_FILES) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS)))
$(METAL_BUILD)/synth.v: $(HASH_DIR)/metal_synth | $(METAL_TREE)/applied
	@mkdir -p $(METAL_BUILD)
	$(call timed,metal_synth,$(synth_command))
metal-synth: $(METAL_BUILD)/synth.v

# The registers run must pass on release 1.4's RTL and fail on release 1.3's and on two wrong versions
# of release 1.4's: a read-only error on every register offset below 8 (addresses below 0x020), and ID
# bit 0 set outside the paddr[11:6] gate. The four benches are built and run side by side.
RO_ERROR_FAULTS := low_offsets id_ungated
RO_ERROR_VERSIONS := 1.4 1.3 $(RO_ERROR_FAULTS)
.PHONY: test-ro-error-runs
test-ro-error-runs: $(METAL_TREE)/applied
	@for version in $(RO_ERROR_VERSIONS); do \
		folder=$(METAL_CHECK_DIR)/ro_error_$$version; rm -rf $$folder; mkdir -p $$folder; \
		case $$version in \
			1.4) rtl="$(METAL_RTL)";; \
			1.3) cp -r rtl $$folder/; patch -s -p1 -d $$folder < eco/int_rate_rtl.patch || exit 1; \
				rtl="$(addprefix $$folder/,$(RTL_FILES))";; \
			*) cp -r $(METAL_TREE)/rtl $$folder/; \
				patch -s -p1 -d $$folder < tests/cases/ro_error_$$version.patch || exit 1; \
				rtl="$(addprefix $$folder/,$(RTL_FILES))";; \
		esac; \
		( $(call bench_compile,ric_tb,$$folder/obj) $(KIT_CELL_MODELS) $$rtl tb/models/*.v \
			$(addprefix $(METAL_TREE)/,$(BENCH_FILES)) > $$folder/build.log 2>&1 \
			&& timeout 120 $$folder/obj/ric_tb +test=registers +period_ns=12.5 > $$folder/registers.log 2>&1; \
			echo $$? > $$folder/status ) & \
	done; wait; \
	for version in $(RO_ERROR_VERSIONS); do \
		folder=$(METAL_CHECK_DIR)/ro_error_$$version; \
		test -s $$folder/obj/ric_tb || { tail -5 $$folder/build.log; echo "the bench of $$version did not build"; exit 1; }; \
		if test $$version = 1.4; then \
			if test "$$(cat $$folder/status)" = 0 && grep -q "^BENCH PASS" $$folder/registers.log && ! grep -q "BENCH FAIL" $$folder/registers.log; then \
				echo "the registers run passes on release 1.4's RTL"; \
			else grep -m 3 -E "ERROR|FAIL" $$folder/registers.log; echo "the registers run fails on release 1.4's RTL"; exit 1; fi; \
		elif grep -q "^BENCH FAIL" $$folder/registers.log; then \
			grep -m 1 "ERROR" $$folder/registers.log; \
		else tail -3 $$folder/registers.log; echo "the registers run missed $$version or did not finish"; exit 1; fi; \
	done; echo "the registers run rejects release 1.3's RTL and every fault: $(RO_ERROR_FAULTS)"

# metal ECO stages
# The change list moves spare pins off their tie nets and joins them to the register file's logic on
# release 1.3's final database. Only the nets that it touches are routed again, with every other
# wire held. The route stage keeps its result only when the rule check, the clock layer report and
# the touched nets' slews and loads pass. No cell is added, moved or resized, so fill and supplies
# stay as they are and the routed database is the final one.
METAL_START := $(SPARE_BUILD)/final.odb
METAL_COMMON := flow/config.tcl flow/power_config.tcl flow/metal_config.tcl flow/open.tcl eco/metal_changes.tsv \
	$(LAYOUT_INPUTS) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS)
metal_layout = mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/reports && $(2) METAL_START=$(METAL_START) $(call layout_command,$(1))
METAL_ROUTE_EDIT ?=
.PHONY: metal-edit metal-route metal-final metal-gds test-metal-route-clock
$(METAL_BUILD)/%.odb: private BUILD_DIR := $(METAL_BUILD)

$(eval $(call content_hash,metal_edit,flow/metal_edit.tcl flow/metal_loads.tcl $(METAL_COMMON) $(METAL_START)))
$(METAL_BUILD)/edited.odb: $(HASH_DIR)/metal_edit
	$(call timed,metal_edit,$(call metal_layout,flow/metal_edit.tcl))
	$(call timed,metal_loads_before,$(call metal_layout,flow/metal_loads.tcl,LOADS_DATABASE=$(METAL_START) \
		LOADS_OUTPUT=$(METAL_BUILD)/reports/loads_before.tsv))
metal-edit: $(METAL_BUILD)/edited.odb

$(eval $(call content_hash,metal_route,flow/metal_route.tcl flow/metal_loads.tcl flow/metal_loads.py flow/report_clock_layers.tcl \
	$(METAL_COMMON) $(METAL_BUILD)/edited.odb))
$(METAL_BUILD)/routed.odb: $(HASH_DIR)/metal_route
	@rm -f $@ $(METAL_BUILD)/routed.def
	$(call timed,metal_route,$(call metal_layout,flow/metal_route.tcl,ROUTE_EDIT=$(METAL_ROUTE_EDIT)))
	@BUILD_DIR=$(METAL_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) REPORT_DEF=$(METAL_BUILD)/route_trial.def \
		openroad -no_init -exit flow/report_clock_layers.tcl > $(LOG_DIR)/metal_clock_layers.log 2>&1; status=$$?; \
	sed -n '/^clock layer report/,$$p' $(LOG_DIR)/metal_clock_layers.log > $(METAL_BUILD)/reports/metal_clock_layers.rpt; \
	grep -E "^FAIL" $(METAL_BUILD)/reports/metal_clock_layers.rpt | head -5; \
	grep -E "^(PASS|FAIL) [0-9]+ clock nets" $(METAL_BUILD)/reports/metal_clock_layers.rpt || tail -5 $(LOG_DIR)/metal_clock_layers.log; \
	if test $$status -ne 0; then echo "the route stage stops: the clock layer report fails on the routed layout"; exit 1; fi
	$(call timed,metal_loads_after,$(call metal_layout,flow/metal_loads.tcl,LOADS_DATABASE=$(METAL_BUILD)/route_trial.odb \
		LOADS_OUTPUT=$(METAL_BUILD)/reports/loads_after.tsv LOADS_TIMING=$(METAL_BUILD)/reports/metal_timing.tsv))
	@python3 flow/metal_loads.py $(METAL_BUILD)/reports/loads_before.tsv $(METAL_BUILD)/reports/loads_after.tsv \
		$(METAL_BUILD)/reports/metal_loads.rpt eco/metal_changes.tsv \
		|| { echo "the route stage stops: a touched net is past its limit or was not measured"; exit 1; }
	@mv $(METAL_BUILD)/route_trial.def $(METAL_BUILD)/routed.def
	@mv $(METAL_BUILD)/route_trial.odb $@
metal-route: $(METAL_BUILD)/routed.odb

$(eval $(call content_hash,metal_final,$(METAL_BUILD)/routed.odb $(METAL_BUILD)/routed.def))
$(METAL_BUILD)/final.odb: $(HASH_DIR)/metal_final
	@cp $(METAL_BUILD)/routed.def $(METAL_BUILD)/final.def
	@cp $(METAL_BUILD)/routed.odb $@
metal-final: $(METAL_BUILD)/final.odb

$(eval $(call content_hash,metal_gds,flow/gds.py $(METAL_BUILD)/final.odb))
$(METAL_BUILD)/final.gds: $(HASH_DIR)/metal_gds
	$(call timed,metal_gds,BUILD_DIR=$(METAL_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) $(PYTHON_EXE) flow/gds.py)
metal-gds: $(METAL_BUILD)/final.gds

# The route stage must stop when a touched net's wire lies beside an upper clock wire at less than
# its double spacing: a planted met4 wire of metal_error on the next track.
METAL_CHECK_DIR := build/checks/metal
test-metal-route-clock: $(METAL_BUILD)/edited.odb
	@rm -rf $(METAL_CHECK_DIR)/route && mkdir -p $(METAL_CHECK_DIR)/route/reports
	@cp $(METAL_BUILD)/edited.odb $(METAL_BUILD)/metal_nets.txt $(METAL_CHECK_DIR)/route/
	@cp $(METAL_BUILD)/reports/loads_before.tsv $(METAL_CHECK_DIR)/route/reports/
	@if $(MAKE) --no-print-directory METAL_BUILD=$(METAL_CHECK_DIR)/route LOG_DIR=$(METAL_CHECK_DIR)/route/logs \
		METAL_ROUTE_EDIT=tests/cases/metal_wire_beside_clock.tcl \
		-o $(METAL_CHECK_DIR)/route/edited.odb $(METAL_CHECK_DIR)/route/routed.odb > $(METAL_CHECK_DIR)/route.log 2>&1; then \
		echo "the route stage missed a wire beside a clock wire"; exit 1; \
	fi; \
	grep -hE "^planted|^FAIL .*metal_error|stage stops" $(METAL_CHECK_DIR)/route/logs/metal_route.log $(METAL_CHECK_DIR)/route.log; \
	if grep -q "^FAIL .*spacing .* to metal_error" $(METAL_CHECK_DIR)/route.log \
		&& grep -q "the route stage stops: the clock layer report fails" $(METAL_CHECK_DIR)/route.log \
		&& test ! -e $(METAL_CHECK_DIR)/route/routed.odb; then \
		echo "the route stage stops on a wire beside a clock wire"; \
	else echo "the route stage failed for another reason"; exit 1; fi

# checks of the metal ECO's layout
# The project's own checks of release 1.0, run again on the metal ECO's final database, with the X
# check and clock gate rules on the RTL with both patches, the spare check against the change list
# and the mask change report. The equivalence check compares the final netlist with the synthesized
# netlist and the RTL of both patches.
metal_make = $(MAKE) --no-print-directory BUILD_DIR=$(METAL_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) ECO_START=$(ECO_START) \
	-o $(METAL_BUILD)/final.odb -o $(METAL_BUILD)/final.def -o $(METAL_BUILD)/final.gds -o $(METAL_BUILD)/synth.v \
	-o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/synth.v -o $(SPARE_BUILD)/final.odb -o $(SPARE_BUILD)/final.def \
	-o $(SPARE_BUILD)/final.gds -o $(SPARE_BUILD)/spare_plan.tsv -o $(SPARE_BUILD)/reports/spare_report.rpt \
	-o $(POWER_BUILD)/final.odb -o $(POWER_BUILD)/final.def -o $(POWER_BUILD)/final.gds \
	-o $(METAL_BUILD)/reports/spare_report.rpt -o $(METAL_BUILD)/reports/mask_changes.rpt \
	$(addprefix -o ,$(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS))
METAL_OWN_CHECKS := metal-check-sources metal-check-floorplan metal-check-scan metal-check-xprop metal-report-clock \
	metal-report-clock-layers metal-check-equivalence metal-check-gates metal-spare-check metal-mask-report metal-check-band
.PHONY: metal-checks $(METAL_OWN_CHECKS) test-metal-check-band
metal-checks: $(METAL_OWN_CHECKS)

# Setup and hold slack, clk latency and skew in sign-off's runs of releases 1.3 and 1.4 must agree
# within 20 ps; the check must reject a report whose setup slack moved by 50 ps.
metal-check-band:
	@python3 flow/metal_band.py $(SPARE_SIGNOFF_OUT)/report.json $(METAL_SIGNOFF_OUT)/report.json 0.020 \
		$(SPARE_BUILD)/final.def $(METAL_BUILD)/final.def

test-metal-check-band:
	@mkdir -p $(METAL_CHECK_DIR)
	@python3 tests/cases/band_shifted_report.py $(METAL_SIGNOFF_OUT)/report.json $(METAL_CHECK_DIR)/shifted_report.json
	@if python3 flow/metal_band.py $(SPARE_SIGNOFF_OUT)/report.json $(METAL_CHECK_DIR)/shifted_report.json 0.020 \
		$(SPARE_BUILD)/final.def $(METAL_BUILD)/final.def \
		> $(METAL_CHECK_DIR)/band.log; then echo "the band check missed a setup slack 50 ps off"; exit 1; fi; \
	grep "^FAIL band setup slack" $(METAL_CHECK_DIR)/band.log && echo "the band check rejects a setup slack 50 ps off"

metal-check-sources: $(METAL_BUILD)/final.odb
	@$(metal_make) check-sources

metal-check-floorplan: $(METAL_BUILD)/final.odb
	@ln -sf final.odb $(METAL_BUILD)/placed.odb
	@mkdir -p $(METAL_BUILD)/logs
	@CHECK_STAGE=placed $(call layout_command,flow/check_floorplan.tcl) > $(METAL_BUILD)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(METAL_BUILD)/logs/check_placed.log | sed "s/^/metal final: /"; exit $$status
metal-check-floorplan: private BUILD_DIR := $(METAL_BUILD)

metal-check-scan: $(METAL_BUILD)/final.odb
	@$(metal_make) check-scan SCAN_DIR=$(METAL_CHECK_DIR)/scan SCAN_DATABASE=$(METAL_BUILD)/final.odb

metal-check-xprop: $(METAL_TREE)/applied
	@$(MAKE) --no-print-directory check-xprop RTL_FILES="$(METAL_RTL)" XPROP_DIR=$(METAL_CHECK_DIR)/xprop

metal-report-clock: $(METAL_BUILD)/final.odb
	@$(metal_make) report-clock

metal-report-clock-layers: $(METAL_BUILD)/final.odb
	@$(metal_make) report-clock-layers

# The clock gates sit in modules that neither patch touches; the runs that do not read ID take the
# RTL with both patches and the bench of release 1.0.
metal-check-gates: $(METAL_TREE)/applied
	@BENCH_COMPILE="$(call bench_compile,ric_tb,$(METAL_CHECK_DIR)/gates/obj)" \
		tests/gates/check_gates.sh $(METAL_TREE) $(METAL_CHECK_DIR)/gates workload backpressure

# mask change report of release 1.4
# Each layer of release 1.4's GDS is compared with release 1.3's as its mask is made, and any layer
# below mcon that differs fails the report. A failing report is left as mask_changes.rpt.new.
MASK_CHECK_DIR := $(METAL_CHECK_DIR)/mask
.PHONY: metal-mask-report test-mask-report
$(eval $(call content_hash,metal_mask,flow/mask_compare.py $(SPARE_BUILD)/final.gds $(METAL_BUILD)/final.gds))
$(METAL_BUILD)/reports/mask_changes.rpt: $(HASH_DIR)/metal_mask
	@mkdir -p $(@D)
	@rm -f $@
	@$(PYTHON_EXE) flow/mask_compare.py $(SPARE_BUILD)/final.gds $(METAL_BUILD)/final.gds $@.new
	@mv $@.new $@
metal-mask-report: $(METAL_BUILD)/reports/mask_changes.rpt
	@tail -1 $<

# The report must fail a copy of release 1.3's GDS with one poly shape of a placed cell enlarged, and
# a copy with one diff shape enlarged in a cell placed once, each on that layer alone, and pass release
# 1.3's GDS against itself.
test-mask-report: $(SPARE_BUILD)/final.gds
	@mkdir -p $(MASK_CHECK_DIR)
	@rm -f $(MASK_CHECK_DIR)/*.rpt
	@$(PYTHON_EXE) tests/cases/mask_changed_base.py $(SPARE_BUILD)/final.gds $(MASK_CHECK_DIR)/poly.gds $(MASK_CHECK_DIR)/diff.gds
	@for layer in poly diff; do \
		if $(PYTHON_EXE) flow/mask_compare.py $(SPARE_BUILD)/final.gds $(MASK_CHECK_DIR)/$$layer.gds $(MASK_CHECK_DIR)/$$layer.rpt \
			> $(MASK_CHECK_DIR)/$$layer.log 2>&1; then \
			echo "the mask change report missed the enlarged $$layer shape"; exit 1; \
		fi; \
		tail -1 $(MASK_CHECK_DIR)/$$layer.log; \
		if ! tail -1 $(MASK_CHECK_DIR)/$$layer.rpt | grep -qx "FAIL mask changes: base layer $$layer\.drawing [0-9]*/[0-9]* differs"; then \
			echo "the mask change report failed the $$layer copy for another reason"; exit 1; \
		fi; \
	done
	@if $(PYTHON_EXE) flow/mask_compare.py $(SPARE_BUILD)/final.gds $(SPARE_BUILD)/final.gds $(MASK_CHECK_DIR)/same.rpt \
		> $(MASK_CHECK_DIR)/same.log 2>&1 && tail -1 $(MASK_CHECK_DIR)/same.rpt | grep -qx "PASS mask changes: 0 metal .*"; then \
		tail -1 $(MASK_CHECK_DIR)/same.rpt; \
	else tail -3 $(MASK_CHECK_DIR)/same.log; echo "the mask change report fails release 1.3's GDS against itself"; exit 1; fi
	@echo "the mask change report rejects an enlarged poly shape and an enlarged diff shape, and passes a GDS against itself"

# equivalence, spare report and spare check of release 1.4
# The equivalence check compares the final netlist with release 1.4's synthesized netlist and patched
# RTL. The used spares of the change list stay in the netlist, with their cluster's tie cell while it
# drives one of them.
METAL_CHANGES := eco/metal_changes.tsv
METAL_EQUIV_DIR := build/equiv_metal
METAL_EQUIV_DATABASE ?= $(METAL_BUILD)/final.odb
METAL_EQUIV_NETLIST = $(METAL_EQUIV_DIR)/$(basename $(notdir $(METAL_EQUIV_DATABASE))).v
.PHONY: metal-check-equivalence test-equivalence-used-spare metal-spare-report metal-spare-check test-metal-spare-check

metal-check-equivalence: $(METAL_EQUIV_DATABASE) $(METAL_BUILD)/synth.v
	@$(metal_make) check-equivalence RTL_FILES="$(METAL_RTL)" EQUIV_DATABASE=$(METAL_EQUIV_DATABASE) EQUIV_DIR=$(METAL_EQUIV_DIR)

# The cluster's unused xor2 takes the place of a used inverter with B on the tie cell's HI, which keeps
# the logic: the check must pass and keep the tie cell. With B on LO the xor2 is a buffer, and the layout
# job must fail with the xor2 among the suspects.
test-equivalence-used-spare: private BUILD_DIR := $(METAL_BUILD)
test-equivalence-used-spare: private RTL_FILES := $(METAL_RTL)
test-equivalence-used-spare: $(METAL_EQUIV_DATABASE) $(METAL_BUILD)/synth.v
	@$(metal_make) -s EQUIV_DATABASE=$(METAL_EQUIV_DATABASE) EQUIV_DIR=$(METAL_EQUIV_DIR) $(METAL_EQUIV_NETLIST)
	@instance=$$(python3 tests/cases/equivalence_used_spare.py hi $(METAL_EQUIV_NETLIST) $(METAL_EQUIV_DIR)/used_spare_hi.v) || exit 1; \
	if ! $(call equivalence_command,$(METAL_EQUIV_DIR)/used_spare_hi.v,$(METAL_BUILD)/synth.v,$(METAL_EQUIV_DIR)/used_spare_hi) \
		> $(METAL_EQUIV_DIR)/used_spare_hi.log 2>&1; then \
		grep -E "^(spare cells|FAIL)" $(METAL_EQUIV_DIR)/used_spare_hi.log; \
		echo "the equivalence check fails $$instance with B on the tie cell's HI"; exit 1; \
	fi; \
	grep -E "^(spare cells: cluster|PASS)" $(METAL_EQUIV_DIR)/used_spare_hi.log; \
	if ! grep -q "^spare cells: cluster .* keeps .*$$instance.*$${instance%_xor2}_tie;" $(METAL_EQUIV_DIR)/used_spare_hi.log; then \
		echo "the equivalence check passed $$instance without keeping its tie cell"; exit 1; \
	fi; \
	python3 tests/cases/equivalence_used_spare.py lo $(METAL_EQUIV_NETLIST) $(METAL_EQUIV_DIR)/used_spare_lo.v > /dev/null || exit 1; \
	if $(call equivalence_command,$(METAL_EQUIV_DIR)/used_spare_lo.v,$(METAL_BUILD)/synth.v,$(METAL_EQUIV_DIR)/used_spare_lo) \
		> $(METAL_EQUIV_DIR)/used_spare_lo.log 2>&1; then \
		echo "the equivalence check missed $$instance with B on LO"; exit 1; \
	fi; \
	grep -E "^(confirm: Verdict|FAIL)" $(METAL_EQUIV_DIR)/used_spare_lo.log; \
	if grep -q "^FAIL equivalence: layout job, not equivalent, exit 1 " $(METAL_EQUIV_DIR)/used_spare_lo.log \
		&& grep -qF "suspect: $$instance " $(METAL_EQUIV_DIR)/used_spare_lo/confirm/run.log; then \
		echo "the equivalence check keeps $$instance on the tie cell's HI and finds it not equivalent on LO"; \
	else echo "$$instance with B on LO was not found not equivalent with it among the suspects"; exit 1; fi

# spare report of release 1.4
# Release 1.3's report on the metal ECO's final layout, with release 1.3's plan for the regions and
# needs, and a row for each spare of the change list with the nets of its pins.
$(METAL_BUILD)/reports/spare_report.rpt: private BUILD_DIR := $(METAL_BUILD)
$(eval $(call content_hash,metal_spare_report,flow/spare_report.tcl $(SPARE_COMMON) $(METAL_CHANGES) $(SPARE_BUILD)/spare_plan.tsv $(METAL_BUILD)/final.odb))
$(METAL_BUILD)/reports/spare_report.rpt: $(HASH_DIR)/metal_spare_report
	@mkdir -p $(@D)
	$(call timed,metal_spare_report,SPARE_PLAN=$(SPARE_BUILD)/spare_plan.tsv SPARE_CHANGES=$(METAL_CHANGES) \
		$(call layout_command,flow/spare_report.tcl))
metal-spare-report: $(METAL_BUILD)/reports/spare_report.rpt

# Release 1.3's spare check on the final DEF, with the change list: each spare that it names has the
# nets of its pin rows, every other spare stays on its tie net, and the report's rows of the used
# spares agree.
metal-spare-check: $(METAL_BUILD)/reports/spare_report.rpt
	@python3 flow/spare_check.py $(METAL_BUILD)/final.def $(CELL_LEF) $(METAL_BUILD)/reports/spare_report.rpt $(METAL_CHANGES)

# The check must reject the layout with two moved inputs of a used spare swapped, on those pins, and
# with a spare off the change list moved from its tie net onto a used spare's output net, on that
# pin: any other failure must be one that the check gives on the layout itself.
test-metal-spare-check: $(METAL_BUILD)/reports/spare_report.rpt
	@mkdir -p $(METAL_CHECK_DIR)/spare
	@python3 flow/spare_check.py $(METAL_BUILD)/final.def $(CELL_LEF) $(METAL_BUILD)/reports/spare_report.rpt $(METAL_CHANGES) \
		> $(METAL_CHECK_DIR)/spare/layout.log 2>&1; \
	grep "^FAIL" $(METAL_CHECK_DIR)/spare/layout.log > $(METAL_CHECK_DIR)/spare/layout_failures.txt; \
	for fault in swapped unlisted; do \
		pin=$$(python3 tests/cases/spare_changed_pin.py $$fault $(METAL_BUILD)/final.def $(METAL_CHANGES) \
			$(METAL_CHECK_DIR)/spare/$$fault.def) || exit 1; \
		if python3 flow/spare_check.py $(METAL_CHECK_DIR)/spare/$$fault.def $(CELL_LEF) $(METAL_BUILD)/reports/spare_report.rpt \
			$(METAL_CHANGES) > $(METAL_CHECK_DIR)/spare/$$fault.log 2>&1; then \
			echo "the spare check missed $$pin ($$fault)"; exit 1; \
		fi; \
		case $$fault in \
			swapped) expected="^FAIL used spares: $$pin is on net .*, the change list gives net " ;; \
			unlisted) expected="^FAIL spare ties: $$pin is on net .*, not spare_[0-9]+_lo$$" ;; \
		esac; \
		if ! grep -E "$$expected" $(METAL_CHECK_DIR)/spare/$$fault.log; then \
			grep "^FAIL" $(METAL_CHECK_DIR)/spare/$$fault.log; echo "the spare check failed $$pin ($$fault) for another reason"; exit 1; \
		fi; \
		if grep "^FAIL" $(METAL_CHECK_DIR)/spare/$$fault.log | grep -vE "^FAIL (used spares|spare ties): " \
			| grep -vxF -f $(METAL_CHECK_DIR)/spare/layout_failures.txt; then \
			echo "$$pin ($$fault) failed more than the spare's pins"; exit 1; \
		fi; \
	done; echo "the spare check rejects a used spare's pin off its listed net and a spare off the list leaving its tie net"

# hand-off views of the metal ECO's layout, written and read back as release 1.0's are, with the
# spare report and the mask change report. Nothing changes at the pins, so the abstract must equal
# release 1.3's.
.PHONY: metal-handoff metal-picture-routed
metal-handoff: $(METAL_BUILD)/final.gds $(METAL_BUILD)/reports/spare_report.rpt $(METAL_BUILD)/reports/mask_changes.rpt spare-handoff
	@$(metal_make) $(METAL_BUILD)/reports/handoff_check.rpt \
		HANDOFF_REPORTS="$(METAL_BUILD)/reports/spare_report.rpt $(METAL_BUILD)/reports/mask_changes.rpt"
	@if cmp -s $(SPARE_BUILD)/handoff/ric.lef $(METAL_BUILD)/handoff/ric.lef; then \
		echo "PASS abstract: release 1.4's ric.lef equals release 1.3's"; \
	else echo "FAIL abstract: release 1.4's ric.lef differs from release 1.3's"; exit 1; fi

# The routed picture of the README shows the latest release, the metal ECO's layout.
metal-picture-routed: $(METAL_BUILD)/final.odb
	@$(metal_make) picture-routed

# release 1.5
# The bus error interrupt is an all-layer ECO on release 1.4's layout. Its RTL, reference model and
# testbench are release 1.1's tree with the patches of releases 1.4 and 1.5 applied in that order, in
# a copy of their own, and the patched RTL is synthesized as release 1.0 was, for the cone step and
# sign-off's comparison.
ERROR_TREE := build/eco_error
ERROR_PATCHES := $(sort $(wildcard eco/bus_error_*.patch))
ERROR_BUILD := build/ric_error
ERROR_RTL := $(addprefix $(ERROR_TREE)/,$(RTL_FILES))
ERROR_CHECK_DIR := build/checks/error
.PHONY: error-tree error-synth
$(eval $(call content_hash,error_tree,$(ECO_PATCHES) $(METAL_PATCHES) $(ERROR_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py tests/cases/*))))
$(ERROR_TREE)/applied: $(HASH_DIR)/error_tree
	@rm -rf $(ERROR_TREE)
	@mkdir -p $(ERROR_TREE)/tests
	@cp -r rtl tb model $(ERROR_TREE)/
	@cp -r tests/cases $(ERROR_TREE)/tests/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(ERROR_PATCHES); do patch -s -p1 -d $(ERROR_TREE) < $$patch || exit 1; done
	@touch $@
error-tree: $(ERROR_TREE)/applied

$(ERROR_BUILD)/synth.v: private BUILD_DIR := $(ERROR_BUILD)
$(ERROR_BUILD)/synth.v: private RTL_FILES := $(ERROR_RTL)
$(eval $(call content_hash,error_synth,$(SYNTH_INPUTS) $(ECO_PATCHES) eco/ro_error_rtl.patch eco/bus_error_rtl.patch $(RTL_FILES) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS)))
$(ERROR_BUILD)/synth.v: $(HASH_DIR)/error_synth | $(ERROR_TREE)/applied
	@mkdir -p $(ERROR_BUILD)
	$(call timed,error_synth,$(synth_command))
error-synth: $(ERROR_BUILD)/synth.v

# spare count of release 1.5
# The loads of the nets that the change's terms read, on release 1.4's final layout at the slow
# corner, and the least spare cells of each term. The count ran before any edit and found that the
# spares in reach could not build the change in metal alone.
ERROR_REACH_NETS := net7079 _15224_ _15221_ _15220_ net6991 _20102_ eco_net_33164 eco_net_33155 eco_net_33153 \
	eco_net_33170 eco_net_33168
.PHONY: error-count
$(ERROR_BUILD)/reports/error_count.rpt: private BUILD_DIR := $(ERROR_BUILD)
$(eval $(call content_hash,error_count,flow/error_reach.tcl flow/error_count.py $(METAL_COMMON) $(METAL_BUILD)/final.odb \
	$(METAL_BUILD)/reports/spare_report.rpt))
$(ERROR_BUILD)/reports/error_count.rpt: $(HASH_DIR)/error_count
	@mkdir -p $(@D)
	$(call timed,error_reach,REACH_DATABASE=$(METAL_BUILD)/final.odb REACH_OUTPUT=$(ERROR_BUILD)/reports/error_loads.tsv \
		REACH_NETS="$(ERROR_REACH_NETS)" $(call layout_command,flow/error_reach.tcl))
	$(call timed,error_count,python3 flow/error_count.py $(ERROR_BUILD)/reports/error_loads.tsv \
		$(METAL_BUILD)/reports/spare_report.rpt $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		$@ --jobs 8)
error-count: $(ERROR_BUILD)/reports/error_count.rpt
	@grep -E "^(beyond|least)" $<

# The registers run must pass on release 1.5's RTL and fail on release 1.4's and on two wrong versions
# of release 1.5's: ERROR set by every write instead of by an error response, and irq not gated by
# INT_ENABLE bit 2. The four benches are built and run side by side.
BUS_ERROR_FAULTS := any_write irq_ungated
BUS_ERROR_VERSIONS := 1.5 1.4 $(BUS_ERROR_FAULTS)
.PHONY: test-bus-error-runs ci-error
test-bus-error-runs: $(ERROR_TREE)/applied
	@for version in $(BUS_ERROR_VERSIONS); do \
		folder=$(ERROR_CHECK_DIR)/bus_error_$$version; rm -rf $$folder; mkdir -p $$folder; \
		case $$version in \
			1.5) rtl="$(ERROR_RTL)";; \
			1.4) cp -r rtl $$folder/; \
				for patch in eco/int_rate_rtl.patch eco/ro_error_rtl.patch; do patch -s -p1 -d $$folder < $$patch || exit 1; done; \
				rtl="$(addprefix $$folder/,$(RTL_FILES))";; \
			*) cp -r $(ERROR_TREE)/rtl $$folder/; \
				patch -s -p1 -d $$folder < tests/cases/bus_error_$$version.patch || exit 1; \
				rtl="$(addprefix $$folder/,$(RTL_FILES))";; \
		esac; \
		( $(call bench_compile,ric_tb,$$folder/obj) $(KIT_CELL_MODELS) $$rtl tb/models/*.v \
			$(addprefix $(ERROR_TREE)/,$(BENCH_FILES)) > $$folder/build.log 2>&1 \
			&& timeout 120 $$folder/obj/ric_tb +test=registers +period_ns=12.5 > $$folder/registers.log 2>&1; \
			echo $$? > $$folder/status ) & \
	done; wait; \
	for version in $(BUS_ERROR_VERSIONS); do \
		folder=$(ERROR_CHECK_DIR)/bus_error_$$version; \
		test -s $$folder/obj/ric_tb || { tail -5 $$folder/build.log; echo "the bench of $$version did not build"; exit 1; }; \
		if test $$version = 1.5; then \
			if test "$$(cat $$folder/status)" = 0 && grep -q "^BENCH PASS" $$folder/registers.log && ! grep -q "BENCH FAIL" $$folder/registers.log; then \
				echo "the registers run passes on release 1.5's RTL"; \
			else grep -m 3 -E "ERROR|FAIL" $$folder/registers.log; echo "the registers run fails on release 1.5's RTL"; exit 1; fi; \
		elif grep -q "^BENCH FAIL" $$folder/registers.log; then \
			grep -m 1 "ERROR" $$folder/registers.log; \
		else tail -3 $$folder/registers.log; echo "the registers run missed $$version or did not finish"; exit 1; fi; \
	done; echo "the registers run rejects release 1.4's RTL and every fault: $(BUS_ERROR_FAULTS)"

# release 1.5: the model's tests with the three releases' patches, the configuration's lock, design and
# bench checks, the registers run on release 1.4's RTL and two wrong versions of release 1.5's, the
# spare count's own evaluation of a wrong circuit and the fit of the terms in too small a pool
ci-error:
	$(MAKE) error-tree
	cd $(ERROR_TREE) && python3 -m unittest -q
	signoff run signoff/ric_error.toml --only lock,design,bench --out build/signoff-ci-error -j 8
	$(MAKE) test-bus-error-runs
	$(MAKE) test-error-count test-error-fit

# release 1.5 as an all-layer ECO: the cone step on release 1.4's layout netlist, the ECO stages and
# their checks, and the bad-input tests of the count and the stages
include mk/error_cones.mk mk/error_eco.mk mk/error_tests.mk mk/error_spares.mk mk/error_mask.mk mk/error_fit.mk

# release 1.6 as a new layout of the patched RTL, with release 1.2's power stages and release 1.3's
# spare stages on it, and its checks
include mk/fixes_layout.mk mk/fixes_checks.mk mk/slew_layout.mk mk/slew_checks.mk
