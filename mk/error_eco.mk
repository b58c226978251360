# release 1.5

# ECO stages
# The changed cones are copied into release 1.4's final database, room is planned for them and for
# a second spare cluster of the register file, the new flops join the pclk tree, the scan chain and
# the APB reset, and only the touched nets and the held nets that cross a new cell are routed. The
# repair stage buffers the new nets, and release 1.0's finish stage fills the window again.
ERROR_START := $(METAL_BUILD)/final.odb
ERROR_COMMON := flow/config.tcl flow/power_config.tcl flow/metal_config.tcl flow/spare_config.tcl flow/error_config.tcl \
	flow/open.tcl $(LAYOUT_INPUTS) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS)
error_layout = mkdir -p $(ERROR_BUILD)/logs $(ERROR_BUILD)/reports && $(2) ERROR_START=$(ERROR_START) $(call layout_command,$(1))
ERROR_PATCH_EDIT ?=
ERROR_ROUTE_EDIT ?=
.PHONY: error-patch error-plan error-place error-route error-repair error-final error-gds
$(ERROR_BUILD)/%.odb $(ERROR_BUILD)/error_plan.tsv $(ERROR_BUILD)/final.gds: private BUILD_DIR := $(ERROR_BUILD)
$(ERROR_BUILD)/%.odb $(ERROR_BUILD)/error_plan.tsv $(ERROR_BUILD)/final.gds: private LOG_DIR := $(ERROR_BUILD)/logs

$(eval $(call content_hash,error_patch,flow/error_patch.tcl $(ERROR_COMMON) $(ERROR_BUILD)/cones.tcl $(ERROR_START)))
$(ERROR_BUILD)/patched.odb: $(HASH_DIR)/error_patch
	$(call timed,error_patch,$(call error_layout,flow/error_patch.tcl,PATCH_EDIT=$(ERROR_PATCH_EDIT)))
error-patch: $(ERROR_BUILD)/patched.odb

$(eval $(call content_hash,error_plan,flow/error_leaves.tcl flow/error_dump.tcl flow/error_plan.py $(ERROR_COMMON) \
	$(ERROR_BUILD)/patched.odb))
$(ERROR_BUILD)/error_plan.tsv: $(HASH_DIR)/error_plan
	$(call timed,error_leaves,$(call error_layout,flow/error_leaves.tcl))
	$(call timed,error_dump,$(call error_layout,flow/error_dump.tcl))
	$(call timed,error_plan,python3 flow/error_plan.py $(ERROR_BUILD)/plan $@ $(ERROR_BUILD)/reports/error_plan.rpt)
error-plan: $(ERROR_BUILD)/error_plan.tsv

$(eval $(call content_hash,error_place,flow/error_place.tcl $(ERROR_COMMON) $(ERROR_BUILD)/error_plan.tsv $(ERROR_BUILD)/patched.odb))
$(ERROR_BUILD)/placed_cells.odb: $(HASH_DIR)/error_place
	$(call timed,error_place,$(call error_layout,flow/error_place.tcl))

$(eval $(call content_hash,error_scan,flow/error_scan.tcl $(ERROR_COMMON) $(ERROR_BUILD)/cones.tcl $(ERROR_BUILD)/placed_cells.odb))
$(ERROR_BUILD)/joined.odb: $(HASH_DIR)/error_scan
	$(call timed,error_scan,$(call error_layout,flow/error_scan.tcl))
error-place: $(ERROR_BUILD)/joined.odb

$(eval $(call content_hash,error_route,flow/error_route.tcl flow/error_routing.tcl $(ERROR_COMMON) $(ERROR_BUILD)/joined.odb))
$(ERROR_BUILD)/routed.odb: $(HASH_DIR)/error_route
	@rm -f $@
	$(call timed,error_route,$(call error_layout,flow/error_route.tcl,ROUTE_EDIT=$(ERROR_ROUTE_EDIT)))
error-route: $(ERROR_BUILD)/routed.odb

$(eval $(call content_hash,error_repair,flow/error_repair.tcl flow/error_routing.tcl $(ERROR_COMMON) $(ERROR_BUILD)/routed.odb))
$(ERROR_BUILD)/eco.odb: $(HASH_DIR)/error_repair
	$(call timed,error_repair,$(call error_layout,flow/error_repair.tcl))
error-repair: $(ERROR_BUILD)/eco.odb

# release 1.0's finish stage, unchanged
$(eval $(call content_hash,error_final,flow/finish.tcl $(ERROR_COMMON) $(ERROR_BUILD)/eco.odb))
$(ERROR_BUILD)/final.odb: $(HASH_DIR)/error_final
	$(call timed,error_final,$(call error_layout,flow/finish.tcl))
error-final: $(ERROR_BUILD)/final.odb

$(eval $(call content_hash,error_gds,flow/gds.py $(ERROR_BUILD)/final.odb))
$(ERROR_BUILD)/final.gds: $(HASH_DIR)/error_gds
	$(call timed,error_gds,BUILD_DIR=$(ERROR_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) $(PYTHON_EXE) flow/gds.py)
error-gds: $(ERROR_BUILD)/final.gds

# timing of release 1.5 against release 1.4
# The clock arrival of every pclk register on both layouts, and the slack at the data, scan and reset
# pins of the changed and new registers and of the new scan links' ends, at both corners.
ERROR_TIMING := $(ERROR_BUILD)/reports/timing
error_timing = $(call timed,$(1),TIMING_DATABASE=$(2) TIMING_OUTPUT=$(ERROR_TIMING)/$(3) \
	TIMING_CONES=$(ERROR_BUILD)/reports/error_cones.rpt TIMING_SCAN=$(ERROR_BUILD)/reports/error_scan.rpt \
	$(call layout_command,flow/error_timing.tcl))
.PHONY: error-timing
$(ERROR_BUILD)/reports/error_timing.rpt: private BUILD_DIR := $(ERROR_BUILD)
$(ERROR_BUILD)/reports/error_timing.rpt: private LOG_DIR := $(ERROR_BUILD)/logs
$(eval $(call content_hash,error_timing,flow/error_timing.tcl flow/error_arrival.py $(ERROR_COMMON) $(ERROR_START) \
	$(ERROR_BUILD)/final.odb $(ERROR_BUILD)/reports/error_cones.rpt $(ERROR_BUILD)/reports/error_scan.rpt))
$(ERROR_BUILD)/reports/error_timing.rpt: $(HASH_DIR)/error_timing
	@mkdir -p $(ERROR_TIMING)
	$(call error_timing,error_timing_before,$(ERROR_START),before)
	$(call error_timing,error_timing_after,$(ERROR_BUILD)/final.odb,after)
	@rm -f $@
	@python3 flow/error_arrival.py $(ERROR_TIMING)/before $(ERROR_TIMING)/after $@.new
	@mv $@.new $@
error-timing: $(ERROR_BUILD)/reports/error_timing.rpt
	@grep -E "^(pclk|worst|registers|PASS|FAIL)" $<

# checks of release 1.5's layout
# The project's own checks of release 1.0, run again on release 1.5's final database, with the X
# check and clock gate rules on the RTL with the three patch sets. The equivalence check compares the
# final netlist with release 1.5's synthesized netlist and patched RTL.
ERROR_SIGNOFF_OUT := build/signoff/ric_error
error_make = $(MAKE) --no-print-directory BUILD_DIR=$(ERROR_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) ECO_START=$(ECO_START) \
	-o $(ERROR_BUILD)/final.odb -o $(ERROR_BUILD)/final.def -o $(ERROR_BUILD)/final.gds -o $(ERROR_BUILD)/synth.v \
	-o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/synth.v -o $(SPARE_BUILD)/final.odb -o $(SPARE_BUILD)/final.def \
	-o $(SPARE_BUILD)/final.gds -o $(SPARE_BUILD)/spare_plan.tsv -o $(SPARE_BUILD)/reports/spare_report.rpt \
	-o $(POWER_BUILD)/final.odb -o $(POWER_BUILD)/final.def -o $(POWER_BUILD)/final.gds \
	-o $(METAL_BUILD)/final.odb -o $(METAL_BUILD)/final.def -o $(METAL_BUILD)/final.gds -o $(METAL_BUILD)/synth.v \
	-o $(METAL_BUILD)/reports/spare_report.rpt -o $(METAL_BUILD)/reports/mask_changes.rpt \
	-o $(ERROR_BUILD)/reports/spare_report.rpt -o $(ERROR_BUILD)/reports/mask_changes.rpt \
	$(addprefix -o ,$(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS))
ERROR_OWN_CHECKS := error-check-frozen error-check-sources error-check-floorplan error-check-scan error-check-xprop \
	error-report-clock error-report-clock-layers error-check-equivalence error-check-gates error-timing error-spare-check \
	error-mask-report error-check-band
.PHONY: error-checks $(ERROR_OWN_CHECKS) error-frozen-table test-error-frozen-check
error-checks: $(ERROR_OWN_CHECKS)

# The committed [frozen] table must list what the stages report as added and removed.
error-check-frozen: $(ERROR_BUILD)/final.odb
	@python3 flow/error_frozen.py $(ERROR_BUILD) $(METAL_BUILD)/final.def signoff/ric_error.frozen.toml --check

error-frozen-table: $(ERROR_BUILD)/final.odb
	python3 flow/error_frozen.py $(ERROR_BUILD) $(METAL_BUILD)/final.def signoff/ric_error.frozen.toml

# The check must reject a table without the first removed cell.
test-error-frozen-check: $(ERROR_BUILD)/final.odb
	@mkdir -p $(ERROR_CHECK_DIR)
	@sed '0,/^  "_/{/^  "_/d}' signoff/ric_error.frozen.toml > $(ERROR_CHECK_DIR)/frozen_without_cell.toml
	@if cmp -s signoff/ric_error.frozen.toml $(ERROR_CHECK_DIR)/frozen_without_cell.toml; then \
		echo "the test table lacks no cell"; exit 1; fi
	@if python3 flow/error_frozen.py $(ERROR_BUILD) $(METAL_BUILD)/final.def $(ERROR_CHECK_DIR)/frozen_without_cell.toml --check; then \
		echo "the frozen table check missed a table without a removed cell"; exit 1; \
	fi; echo "the frozen table check rejects a table without a removed cell"

# Setup and hold slack, clk latency and skew in sign-off's runs of releases 1.4 and 1.5 must agree
# within 20 ps.
error-check-band:
	@python3 flow/metal_band.py $(METAL_SIGNOFF_OUT)/report.json $(ERROR_SIGNOFF_OUT)/report.json 0.020 \
		$(METAL_BUILD)/final.def $(ERROR_BUILD)/final.def

error-check-sources: $(ERROR_BUILD)/final.odb
	@$(error_make) check-sources

error-check-floorplan: $(ERROR_BUILD)/final.odb
	@ln -sf final.odb $(ERROR_BUILD)/placed.odb
	@mkdir -p $(ERROR_BUILD)/logs
	@CHECK_STAGE=placed $(call layout_command,flow/check_floorplan.tcl) > $(ERROR_BUILD)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(ERROR_BUILD)/logs/check_placed.log | sed "s/^/error final: /"; exit $$status
error-check-floorplan: private BUILD_DIR := $(ERROR_BUILD)

error-check-scan: $(ERROR_BUILD)/final.odb
	@$(error_make) check-scan SCAN_DIR=$(ERROR_CHECK_DIR)/scan SCAN_DATABASE=$(ERROR_BUILD)/final.odb

error-check-xprop: $(ERROR_TREE)/applied
	@$(MAKE) --no-print-directory check-xprop RTL_FILES="$(ERROR_RTL)" XPROP_DIR=$(ERROR_CHECK_DIR)/xprop

error-report-clock: $(ERROR_BUILD)/final.odb
	@$(error_make) report-clock

error-report-clock-layers: $(ERROR_BUILD)/final.odb
	@$(error_make) report-clock-layers

error-check-equivalence: $(ERROR_BUILD)/final.odb $(ERROR_BUILD)/synth.v
	@$(error_make) check-equivalence RTL_FILES="$(ERROR_RTL)" EQUIV_DATABASE=$(ERROR_BUILD)/final.odb EQUIV_DIR=build/equiv_error

# The clock gates sit in modules that no patch touches; the runs that do not read ID take the RTL
# with the three patch sets and the bench of release 1.0.
error-check-gates: $(ERROR_TREE)/applied
	@BENCH_COMPILE="$(call bench_compile,ric_tb,$(ERROR_CHECK_DIR)/gates/obj)" \
		tests/gates/check_gates.sh $(ERROR_TREE) $(ERROR_CHECK_DIR)/gates workload backpressure

# bad-input tests of the stages
# The patch stage must stop on a copy's name that the start layout already holds. The route stage
# must route again, as a crossing net, an untouched net whose held met1 wire runs over a new flop.
# The shift simulation must fail on a chain list that leaves the new flops out of chain 7, the
# pclk chain. The
# timing check must fail a leaf slew over release 1.2's limit.
.PHONY: test-error-patch-name test-error-route-crossing test-error-scan-list test-error-timing-check
test-error-patch-name: private BUILD_DIR := $(ERROR_CHECK_DIR)/patch
test-error-route-crossing: private BUILD_DIR := $(ERROR_CHECK_DIR)/route
test-error-patch-name: $(ERROR_BUILD)/cones.tcl
	@rm -rf $(ERROR_CHECK_DIR)/patch && mkdir -p $(ERROR_CHECK_DIR)/patch
	@cp $(ERROR_BUILD)/cones.tcl $(ERROR_CHECK_DIR)/patch/
	@if ERROR_START=$(ERROR_START) PATCH_EDIT=tests/cases/error_taken_name.tcl \
		$(call layout_command,flow/error_patch.tcl) > $(ERROR_CHECK_DIR)/patch/patch.log 2>&1; then \
		echo "the patch stage missed a taken name"; exit 1; \
	fi; grep -E "^planted|already holds" $(ERROR_CHECK_DIR)/patch/patch.log | head -2; \
	if grep -q "the layout already holds an instance named err_" $(ERROR_CHECK_DIR)/patch/patch.log \
		&& test ! -e $(ERROR_CHECK_DIR)/patch/patched.odb; then echo "the patch stage stops on a taken name"; \
	else echo "the patch stage failed for another reason"; exit 1; fi

test-error-route-crossing: $(ERROR_BUILD)/joined.odb
	@rm -rf $(ERROR_CHECK_DIR)/route && mkdir -p $(ERROR_CHECK_DIR)/route/reports
	@cp $(ERROR_BUILD)/joined.odb $(ERROR_BUILD)/error_touched.txt $(ERROR_BUILD)/error_new_cells.txt \
		$(ERROR_BUILD)/error_cluster_cells.txt $(ERROR_CHECK_DIR)/route/
	@ROUTE_EDIT=tests/cases/error_wire_over_flop.tcl \
		$(call layout_command,flow/error_route.tcl) > $(ERROR_CHECK_DIR)/route/route.log 2>&1 \
		|| { tail -5 $(ERROR_CHECK_DIR)/route/route.log; echo "the route stage failed with the planted wire"; exit 1; }
	@net=$$(sed -n 's/^planted a met1 wire of \(.*\) across .*/\1/p' $(ERROR_CHECK_DIR)/route/route.log); \
	test -n "$$net" || { echo "no wire was planted"; exit 1; }; \
	if grep -qx "crossing $$net" $(ERROR_BUILD)/reports/error_route.rpt; then \
		echo "$$net crosses a new cell without the planted wire"; exit 1; fi; \
	if grep -qx "crossing $$net" $(ERROR_CHECK_DIR)/route/reports/error_route.rpt; then \
		echo "the route stage routes $$net again as a crossing net, with its wire over the new flop gone"; \
	else echo "the route stage missed the planted wire of $$net"; exit 1; fi

test-error-scan-list:
	@test -s $(ERROR_CHECK_DIR)/scan/layout/scan_chains.svh || { echo "no chain list: run make error-check-scan"; exit 1; }
	@rm -rf $(ERROR_CHECK_DIR)/scan_list && mkdir -p $(ERROR_CHECK_DIR)/scan_list
	@awk -v new=$$(grep -c "^joined" $(ERROR_BUILD)/reports/error_scan.rpt) \
		'/^function automatic int chain_length/ { inside = 1 } /^endfunction/ { inside = 0 } \
		inside && $$1 == "7:" { sub(/[0-9]+;/, ($$3 - new) ";"); changed = 1 } { print } END { exit !changed }' \
		$(ERROR_CHECK_DIR)/scan/layout/scan_chains.svh > $(ERROR_CHECK_DIR)/scan_list/scan_chains.svh \
		|| { echo "the chain list has no chain 7"; exit 1; }
	@sed 's|^+incdir+.*|+incdir+$(ERROR_CHECK_DIR)/scan_list|' $(ERROR_CHECK_DIR)/scan/layout/files.f > $(ERROR_CHECK_DIR)/scan_list/files.f
	@grep "    7: return" $(ERROR_CHECK_DIR)/scan_list/scan_chains.svh | head -1
	@if timeout 600 $(gate_simulate) -f $(ERROR_CHECK_DIR)/scan_list/files.f --top scan_tb > $(ERROR_CHECK_DIR)/scan_list/shift.log 2>&1 \
		&& grep -q "^PASS scan shift" $(ERROR_CHECK_DIR)/scan_list/shift.log; then \
		echo "the shift simulation passed a chain list without the new flops"; exit 1; \
	fi; grep -m 2 -E "^chain 7|^FAIL" $(ERROR_CHECK_DIR)/scan_list/shift.log; \
	echo "the shift simulation fails on a chain list that leaves the new flops out"

test-error-timing-check: $(ERROR_BUILD)/reports/error_timing.rpt
	@rm -rf $(ERROR_CHECK_DIR)/timing && mkdir -p $(ERROR_CHECK_DIR)/timing
	@cp $(ERROR_TIMING)/before.* $(ERROR_TIMING)/after.* $(ERROR_CHECK_DIR)/timing/
	@awk 'BEGIN { OFS = "\t" } { $$3 = 0.140; print }' FS='\t' $(ERROR_TIMING)/after.leaves.tsv > $(ERROR_CHECK_DIR)/timing/after.leaves.tsv
	@if python3 flow/error_arrival.py $(ERROR_CHECK_DIR)/timing/before $(ERROR_CHECK_DIR)/timing/after \
		$(ERROR_CHECK_DIR)/timing/timing.rpt > $(ERROR_CHECK_DIR)/timing/timing.log; then \
		echo "the timing check missed a leaf slew of 140 ps"; exit 1; \
	fi; grep "^FAIL" $(ERROR_CHECK_DIR)/timing/timing.log; \
	if grep -q "^FAIL timing: leaf .* slew 0.14 ns typical" $(ERROR_CHECK_DIR)/timing/timing.log; then \
		echo "the timing check rejects a leaf slew of 140 ps"; else echo "the timing check failed for another reason"; exit 1; fi

# hand-off views of release 1.5, written and read back as release 1.0's are, with the spare report
# and the mask change report. The pins do not change, so the abstract must equal release 1.4's.
.PHONY: error-handoff error-picture-routed
error-handoff: $(ERROR_BUILD)/final.gds $(ERROR_BUILD)/reports/spare_report.rpt $(ERROR_BUILD)/reports/mask_changes.rpt metal-handoff
	@$(error_make) $(ERROR_BUILD)/reports/handoff_check.rpt \
		HANDOFF_REPORTS="$(ERROR_BUILD)/reports/spare_report.rpt $(ERROR_BUILD)/reports/mask_changes.rpt"
	@if cmp -s $(METAL_BUILD)/handoff/ric.lef $(ERROR_BUILD)/handoff/ric.lef; then \
		echo "PASS abstract: release 1.5's ric.lef equals release 1.4's"; \
	else echo "FAIL abstract: release 1.5's ric.lef differs from release 1.4's"; exit 1; fi

# The routed picture of the README shows the latest release.
error-picture-routed: $(ERROR_BUILD)/final.odb
	@$(error_make) picture-routed
