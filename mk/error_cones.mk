# release 1.5

# cone step on release 1.4's layout
# Release 1.4's used spares exist only in its layout, so the cones are compared with the netlist
# written from its final database. The step leaves out the tied spares and the scan ports, pairs
# registers after the scan swap, and names its copies err_ apart from release 1.1's eco_ copies in
# that database.
ERROR_SCOPE := u_regs.
ERROR_SCAN_PORTS := scan_in scan_en scan_out
error_cones_options = --lef $(CELL_LEF) $(addprefix --lef ,$(MACRO_LEFS)) \
	--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(addprefix --scope ,$(ERROR_SCOPE)) --prefix err_ --layout-netlist $(addprefix --scan-port ,$(ERROR_SCAN_PORTS))
.PHONY: error-start error-cones test-error-cones test-eco-cones-unchanged
$(ERROR_BUILD)/start.v $(ERROR_BUILD)/cones.tcl $(ERROR_BUILD)/reports/error_cones.rpt: private BUILD_DIR := $(ERROR_BUILD)

$(eval $(call content_hash,error_start,tests/scan/write_netlist.tcl $(METAL_BUILD)/final.odb))
$(ERROR_BUILD)/start.v: $(HASH_DIR)/error_start
	$(call timed,error_start,NETLIST_INPUT=$(METAL_BUILD)/final.odb NETLIST_OUTPUT=$@ \
		$(call layout_command,tests/scan/write_netlist.tcl))
error-start: $(ERROR_BUILD)/start.v

$(eval $(call content_hash,error_cones,flow/eco_cones.py $(ERROR_BUILD)/start.v $(ERROR_BUILD)/synth.v $(METAL_BUILD)/final.def))
$(ERROR_BUILD)/cones.tcl $(ERROR_BUILD)/reports/error_cones.rpt &: $(HASH_DIR)/error_cones
	@mkdir -p $(ERROR_BUILD)/reports
	$(call timed,error_cones,python3 flow/eco_cones.py $(ERROR_BUILD)/start.v $(ERROR_BUILD)/synth.v \
		$(METAL_BUILD)/final.def $(ERROR_BUILD)/cones.tcl $(error_cones_options) \
		--report $(ERROR_BUILD)/reports/error_cones.rpt)
error-cones: $(ERROR_BUILD)/cones.tcl
	@grep -E "^(register inputs|added registers|copied cells|layout cells)" $(ERROR_BUILD)/reports/error_cones.rpt

# The cone step on the layout netlist must report a register of ric_regs whose next state a planted
# fault changes, and only in the faulty run: two inputs of the gate that drives its D pin are swapped
# in release 1.5's synthesized netlist.
ERROR_FAULT_REGISTER := u_regs.ctrl_interval[5]$$_DFFE_PP0P_
test-error-cones: $(ERROR_BUILD)/cones.tcl
	@mkdir -p $(ERROR_CHECK_DIR)
	@python3 tests/cases/eco_cones_fault.py $(ERROR_BUILD)/synth.v $(ERROR_CHECK_DIR)/fault_synth.v '$(ERROR_FAULT_REGISTER)'
	@python3 flow/eco_cones.py $(ERROR_BUILD)/start.v $(ERROR_CHECK_DIR)/fault_synth.v $(METAL_BUILD)/final.def \
		$(ERROR_CHECK_DIR)/fault_cones.tcl $(error_cones_options) --report $(ERROR_CHECK_DIR)/fault_cones.rpt \
		> $(ERROR_CHECK_DIR)/fault_cones.log
	@if grep -qF '$(ERROR_FAULT_REGISTER) D changed' $(ERROR_BUILD)/reports/error_cones.rpt; then \
		echo 'the cone step reports $(ERROR_FAULT_REGISTER) without the fault'; exit 1; \
	fi
	@if grep -qF '$(ERROR_FAULT_REGISTER) D changed' $(ERROR_CHECK_DIR)/fault_cones.rpt; then \
		grep "^register inputs" $(ERROR_CHECK_DIR)/fault_cones.rpt; echo "the cone step reports the planted fault"; \
	else echo "the cone step missed the planted fault"; exit 1; fi

# Release 1.1's cone list, written again by the current script, must match the digest of the list
# that release 1.1 was built from. It is written from release 1.1's own input paths, which its first
# line names, so the whole file is compared. The same list with the copies renamed must not match.
ECO_CONES_DIGEST := tests/cases/eco_cones_release_1_1.sha256
test-eco-cones-unchanged: $(ECO_BUILD)/synth.v
	@mkdir -p $(ERROR_CHECK_DIR)
	@digest=$$(cut -d " " -f 1 $(ECO_CONES_DIGEST)); test -n "$$digest" || exit 1; \
	for list in release_1_1 renamed; do \
		case $$list in release_1_1) prefix=;; renamed) prefix="--prefix renamed_";; esac; \
		python3 flow/eco_cones.py $(BUILD_DIR)/synth.v $(ECO_BUILD)/synth.v $(BUILD_DIR)/final.def \
			$(ERROR_CHECK_DIR)/eco_cones_$$list.tcl $(eco_cones_options) $$prefix \
			> $(ERROR_CHECK_DIR)/eco_cones_$$list.log || exit 1; \
		sha256sum < $(ERROR_CHECK_DIR)/eco_cones_$$list.tcl | cut -d " " -f 1 > $(ERROR_CHECK_DIR)/eco_cones_$$list.sha256; \
	done; \
	if test "$$(cat $(ERROR_CHECK_DIR)/eco_cones_release_1_1.sha256)" != "$$digest"; then \
		echo "release 1.1's cone list changed: $(ERROR_CHECK_DIR)/eco_cones_release_1_1.tcl"; exit 1; \
	fi; \
	if test "$$(cat $(ERROR_CHECK_DIR)/eco_cones_renamed.sha256)" = "$$digest"; then \
		echo "the digest comparison missed the renamed copies"; exit 1; \
	fi; echo "release 1.1's cone list is unchanged, and the list with renamed copies differs"
