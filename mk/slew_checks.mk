# checks of release 1.7's layout
# The project's own checks of release 1.6, run on the clock slew ECO's final layout. The RTL is
# release 1.6's, so the X check and the gate rules are release 1.6's runs. The equivalence check
# compares the ECO's final netlist with release 1.6's synthesis and the patched RTL. The frozen
# table must list the start cells that the ECO's stages report as moved.
SLEW_CHECK_DIR := build/checks/slew
SLEW_SIGNOFF_OUT := build/signoff/ric_slew
slew_final_make = $(MAKE) --no-print-directory BUILD_DIR=$(SLEW_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) LAYOUT_THREADS=$(FIXES_THREADS) \
	-o $(SLEW_BUILD)/final.odb -o $(SLEW_BUILD)/final.def -o $(SLEW_BUILD)/final.gds $(fixes_views)
SLEW_OWN_CHECKS := slew-check-frozen slew-check-sources slew-check-floorplan slew-check-scan fixes-check-xprop fixes-check-gates \
	slew-report-clock slew-report-clock-layers slew-check-equivalence slew-spare-check
.PHONY: slew-checks $(SLEW_OWN_CHECKS) slew-frozen-table slew-handoff
slew-checks: $(SLEW_OWN_CHECKS)

slew-check-frozen:
	@python3 flow/slew_frozen.py $(SLEW_BUILD) $(FIXES_SPARE)/final.def signoff/ric_slew.frozen.toml --check

slew-frozen-table:
	python3 flow/slew_frozen.py $(SLEW_BUILD) $(FIXES_SPARE)/final.def signoff/ric_slew.frozen.toml

slew-check-sources:
	@$(slew_final_make) check-sources

slew-check-floorplan: private BUILD_DIR := $(SLEW_BUILD)
slew-check-floorplan:
	@ln -sf final.odb $(SLEW_BUILD)/placed.odb
	@mkdir -p $(SLEW_BUILD)/logs
	@CHECK_STAGE=placed LAYOUT_THREADS=$(FIXES_THREADS) $(call layout_command,flow/check_floorplan.tcl) \
		> $(SLEW_BUILD)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(SLEW_BUILD)/logs/check_placed.log | sed "s/^/final: /"; exit $$status

# The sub-make takes the final database as old, so the netlist written from it is removed first.
slew-check-scan:
	@rm -f $(SLEW_CHECK_DIR)/scan/layout.v
	@$(slew_final_make) check-scan SCAN_DIR=$(SLEW_CHECK_DIR)/scan SCAN_DATABASE=$(SLEW_BUILD)/final.odb

slew-report-clock:
	@$(slew_final_make) report-clock

slew-report-clock-layers:
	@$(slew_final_make) report-clock-layers

slew-check-equivalence:
	@$(fixes_synth_make) check-equivalence EQUIV_DATABASE=$(SLEW_BUILD)/final.odb EQUIV_DIR=build/equiv_slew

slew-spare-check:
	@python3 flow/spare_check.py $(SLEW_BUILD)/final.def $(CELL_LEF) $(SLEW_BUILD)/reports/spare_report.rpt

# bad inputs of the checks on release 1.7
# The clock reports must reject their bad cases on the ECO's layout, and the frozen table check a
# table without its first moved cell.
SLEW_TESTS := test-slew-clock-reports test-slew-frozen-check
.PHONY: slew-tests $(SLEW_TESTS)
slew-tests: $(SLEW_TESTS)

test-slew-clock-reports:
	@$(slew_final_make) test-clock-reports

test-slew-frozen-check:
	@mkdir -p $(SLEW_CHECK_DIR)
	@sed '0,/^  "/{/^  "/d}' signoff/ric_slew.frozen.toml > $(SLEW_CHECK_DIR)/frozen_without_cell.toml
	@if python3 flow/slew_frozen.py $(SLEW_BUILD) $(FIXES_SPARE)/final.def $(SLEW_CHECK_DIR)/frozen_without_cell.toml --check; then \
		echo "the frozen table check missed a table without a moved cell"; exit 1; \
	fi; echo "the frozen table check rejects a table without a moved cell"

# hand-off views of release 1.7, written and read back as release 1.6's are, with its spare report
slew-handoff: slew-gds slew-spare-report
	@$(slew_final_make) $(SLEW_BUILD)/reports/handoff_check.rpt HANDOFF_REPORTS=$(SLEW_BUILD)/reports/spare_report.rpt

# The routed picture of the README shows release 1.7's final layout.
.PHONY: slew-picture-routed
slew-picture-routed: slew-gds
	@mkdir -p $(SLEW_BUILD)/logs
	@$(slew_final_make) picture-routed
