# checks of release 1.6's layout
# The project's own checks of release 1.0, run on release 1.6's final layout and on the patched RTL
# with its own bench, and release 1.3's spare check. The floorplan check reads the base run's
# floorplan and placement and the final database, which holds the chains and the spares. The
# equivalence check compares the final netlist with the patched synthesis and RTL. The sub-makes
# take the final layout's folder, or the base run's for the synthesized netlist, and are told not to
# remake their databases.
FIXES_CHECK_DIR := build/checks/fixes
FIXES_SIGNOFF_OUT := build/signoff/ric_fixes
fixes_final_make = $(MAKE) --no-print-directory BUILD_DIR=$(FIXES_SPARE) MACRO_VIEWS=$(MACRO_VIEWS) LAYOUT_THREADS=$(FIXES_THREADS) \
	-o $(FIXES_SPARE)/final.odb -o $(FIXES_SPARE)/final.def -o $(FIXES_SPARE)/final.gds $(fixes_views)
fixes_synth_make = $(fixes_base_make) -o $(FIXES_BUILD)/synth.v
FIXES_OWN_CHECKS := fixes-check-sources fixes-check-floorplan fixes-check-scan fixes-check-xprop fixes-check-gates \
	fixes-report-clock fixes-report-clock-layers fixes-check-equivalence fixes-spare-check
.PHONY: fixes-checks $(FIXES_OWN_CHECKS) fixes-handoff
fixes-checks: $(FIXES_OWN_CHECKS)

fixes-check-sources:
	@$(fixes_final_make) check-sources

fixes-check-floorplan: private BUILD_DIR := $(FIXES_SPARE)
fixes-check-floorplan:
	@$(fixes_base_make) -o $(FIXES_BUILD)/floorplan.odb -o $(FIXES_BUILD)/placed.odb check-floorplan
	@ln -sf final.odb $(FIXES_SPARE)/placed.odb
	@mkdir -p $(FIXES_SPARE)/logs
	@CHECK_STAGE=placed LAYOUT_THREADS=$(FIXES_THREADS) $(call layout_command,flow/check_floorplan.tcl) \
		> $(FIXES_SPARE)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(FIXES_SPARE)/logs/check_placed.log | sed "s/^/final: /"; exit $$status

# The sub-make takes the final database as old, so the netlist written from it is removed first, or
# the check would read the netlist of an earlier layout.
fixes-check-scan:
	@rm -f $(FIXES_CHECK_DIR)/scan/layout.v
	@$(fixes_final_make) check-scan SCAN_DIR=$(FIXES_CHECK_DIR)/scan SCAN_DATABASE=$(FIXES_SPARE)/final.odb

fixes-check-xprop: $(FIXES_TREE)/applied
	@$(MAKE) --no-print-directory check-xprop RTL_FILES="$(FIXES_RTL)" XPROP_DIR=$(FIXES_CHECK_DIR)/xprop

# The rule runs take the patched RTL with the tree's bench, whose registers run knows release 1.6's
# registers.
fixes-check-gates: $(FIXES_TREE)/applied
	@GATE_DESIGN=$(FIXES_DESIGN) BENCH_COMPILE="$(call bench_compile,ric_tb,$(FIXES_CHECK_DIR)/gates/obj)" \
		tests/gates/check_gates.sh . $(FIXES_CHECK_DIR)/gates $(GATE_RUNS)

fixes-report-clock:
	@$(fixes_final_make) report-clock

fixes-report-clock-layers:
	@$(fixes_final_make) report-clock-layers

fixes-check-equivalence:
	@$(fixes_synth_make) check-equivalence EQUIV_DATABASE=$(FIXES_SPARE)/final.odb EQUIV_DIR=build/equiv_fixes

# Every spare input on its cluster's tie net, the clusters and their centres, every register's reach
# to a centre and the clock sources that each cluster needs, on the final DEF beside the report.
fixes-spare-check:
	@python3 flow/spare_check.py $(FIXES_SPARE)/final.def $(CELL_LEF) $(FIXES_SPARE)/reports/spare_report.rpt

# bad inputs of the checks on release 1.6
# Release 1.0's and 1.3's bad inputs, on release 1.6's layouts and patched RTL. The X check's and the
# gate rules' faults are patched into a copy of the patched RTL.
FIXES_TESTS := test-fixes-floorplan-check test-fixes-scan-check test-fixes-xprop-check test-fixes-gates-check \
	test-fixes-clock-reports test-fixes-equivalence-check test-fixes-spare-check test-fixes-pin-copy
.PHONY: fixes-tests $(FIXES_TESTS)
fixes-tests: $(FIXES_TESTS)

# The floorplan stage must stop when the reference floorplan lacks one of the block's pins.
test-fixes-pin-copy: private BUILD_DIR := $(FIXES_CHECK_DIR)/pin_copy
test-fixes-pin-copy: fixes-synth floorplan
	@rm -rf $(BUILD_DIR) && mkdir -p $(BUILD_DIR)
	@python3 tests/cases/def_without_pin.py $(FIXES_PIN_REFERENCE) clk $(BUILD_DIR)/reference.def
	@if NETLIST=$(FIXES_BUILD)/synth.v PIN_REFERENCE=$(BUILD_DIR)/reference.def FLOW_SETTINGS=$(FIXES_SETTINGS) \
		$(call layout_command,flow/floorplan.tcl) > $(BUILD_DIR)/floorplan.log 2>&1; then \
		echo "the floorplan stage took a reference without clk"; exit 1; fi
	@grep -q "copy_pins: the pins of $(BUILD_DIR)/reference.def differ from the block's" $(BUILD_DIR)/floorplan.log \
		|| { tail -3 $(BUILD_DIR)/floorplan.log; echo "the floorplan stage failed for another reason"; exit 1; }
	@echo "the floorplan stage refuses a reference without clk"

test-fixes-floorplan-check:
	@$(fixes_base_make) -o $(FIXES_BUILD)/placed.odb test-floorplan-check

test-fixes-scan-check:
	@$(fixes_final_make) test-scan-check SCAN_DIR=$(FIXES_CHECK_DIR)/scan SCAN_DATABASE=$(FIXES_SPARE)/final.odb \
		SCAN_FAULTS="cut enable clock spare_clock"

test-fixes-xprop-check: private RTL_FILES := $(FIXES_RTL)
test-fixes-xprop-check: $(FIXES_TREE)/applied
	@rm -rf $(FIXES_CHECK_DIR)/xprop_without_reset
	@mkdir -p $(FIXES_CHECK_DIR)/xprop_without_reset
	@cp --parents $(FIXES_RTL) $(FIXES_CHECK_DIR)/xprop_without_reset
	@patch -s -p1 -d $(FIXES_CHECK_DIR)/xprop_without_reset/$(FIXES_TREE) < tests/cases/xprop_skid_count_without_reset.patch
	@if $(call xprop_command,$(FIXES_CHECK_DIR)/xprop_without_reset/run,$(FIXES_CHECK_DIR)/xprop_without_reset) \
		> $(FIXES_CHECK_DIR)/xprop_without_reset.log 2>&1; then \
		echo "the X check missed the skid count without reset"; exit 1; \
	fi; \
	grep -E "ns: |^FAIL" $(FIXES_CHECK_DIR)/xprop_without_reset.log | head -3; \
	echo "the X check rejects the skid count without reset"

test-fixes-gates-check: $(FIXES_TREE)/applied
	@for fault in $(GATE_FAULTS); do \
		case $$fault in \
			lane_held_open) expected="lane 0 clock gate passed an edge after the last packet header";; \
			row_opened_early) expected="row buffer clock gate passed an edge without a read";; \
			side_held_open) expected="packet buffer B clock gate passed an edge with no access";; \
		esac; \
		folder=$(FIXES_CHECK_DIR)/gates_$$fault; rm -rf $$folder; mkdir -p $$folder; \
		cp --parents $(FIXES_RTL) $$folder; \
		patch -s -p1 -d $$folder/$(FIXES_TREE) < tests/cases/gate_$$fault.patch || exit 1; \
		if GATE_DESIGN=$(FIXES_DESIGN) BENCH_COMPILE="$(call bench_compile,ric_tb,$$folder/run/obj)" \
			tests/gates/check_gates.sh $$folder $$folder/run registers > $$folder.log 2>&1; then \
			echo "the gate rules missed $$fault"; exit 1; \
		fi; \
		grep -m 1 "$$expected" $$folder.log \
			|| { tail -3 $$folder.log; echo "the gate rules failed $$fault for another reason"; exit 1; }; \
	done; echo "the gate rules reject every fault: $(GATE_FAULTS)"

test-fixes-clock-reports:
	@$(fixes_final_make) test-clock-reports

test-fixes-equivalence-check:
	@$(fixes_synth_make) test-equivalence-check test-equivalence-spare EQUIV_DATABASE=$(FIXES_SPARE)/final.odb \
		EQUIV_DIR=build/equiv_fixes

test-fixes-spare-check:
	@$(fixes_chain_make) -o $(FIXES_POWER)/final.odb -o $(FIXES_SPARE)/final.odb -o $(FIXES_SPARE)/reports/spare_report.rpt \
		test-spare-check SPARE_CHECK_DIR=$(FIXES_CHECK_DIR)/spare

# hand-off views of release 1.6, written and read back as release 1.0's are, with the spare report
fixes-handoff: fixes-gds fixes-spare-report
	@$(fixes_final_make) $(FIXES_SPARE)/reports/handoff_check.rpt HANDOFF_REPORTS=$(FIXES_SPARE)/reports/spare_report.rpt

# continuous integration of release 1.6
# The sign-off command's checks of the sources, the patched model's tests, and the flow of the patched
# RTL through placement with the floorplan check, the equivalence of the placed netlist, the early
# sign-off checks on the placed DEF, and the scan and X checks, with their bad inputs.
.PHONY: ci-fixes-signoff ci-fixes-model ci-fixes-flow ci-fixes-equivalence ci-fixes-early ci-fixes-checks
ci-fixes-signoff:
	$(MAKE) fixes-tree
	signoff run signoff/ric_fixes.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-fixes -j 8

ci-fixes-model:
	$(MAKE) fixes-tree
	cd $(FIXES_TREE) && python3 -m unittest -q

ci-fixes-flow:
	$(MAKE) fixes-place
	$(fixes_base_make) -o $(FIXES_BUILD)/floorplan.odb -o $(FIXES_BUILD)/placed.odb check-floorplan test-floorplan-check

ci-fixes-equivalence: ci-fixes-flow
	$(fixes_base_make) -o $(FIXES_BUILD)/placed.odb check-equivalence EQUIV_DIR=build/equiv_fixes

ci-fixes-early: ci-fixes-flow
	signoff run signoff/ric_fixes.toml --early $(FIXES_BUILD)/placed.def --out build/signoff-early-fixes -j 8

ci-fixes-checks: ci-fixes-flow
	$(fixes_base_make) -o $(FIXES_BUILD)/placed.odb check-scan test-scan-check SCAN_DIR=$(FIXES_CHECK_DIR)/scan_placed \
		SCAN_DATABASE=$(FIXES_BUILD)/placed.odb
	$(MAKE) fixes-check-xprop test-fixes-xprop-check

# unit tests of release 1.6
# The crossing bench with its bad input, the packer's stress bench with three broken packers, and the
# coder and packetizer benches that keep words by segment and index, each with a bad input, all on the
# patched RTL.
FIXES_UNIT_DIR := build/unit_fixes
FIXES_UNIT_TARGETS := cdc cdc-fault packer-stress packer-stress-faults coder-segments coder-segments-fault \
	packetizer-next packetizer-next5 packetizer-next-fault
# answers to sign-off's mutant survivors on release 1.6's RTL
FIXES_UNIT_TARGETS += mutant-packer-94 mutant-packer-99 mutant-packetizer-record mutant-coder-restart
.PHONY: fixes-unit
fixes-unit: $(FIXES_TREE)/applied
	$(MAKE) -C tests/unit $(FIXES_UNIT_TARGETS) RTL=$(abspath $(FIXES_TREE))/rtl BUILD=$(abspath $(FIXES_UNIT_DIR))

# The routed picture of the README shows release 1.6's final layout.
.PHONY: fixes-picture-routed
fixes-picture-routed: fixes-gds
	@mkdir -p $(FIXES_SPARE)/logs
	@$(fixes_final_make) picture-routed
