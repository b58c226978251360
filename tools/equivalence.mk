# equivalence of a layout netlist with the RTL
# The netlist and the job folder take the name of the database's stage, placed by default and final
# under sign-off, so that the verdict names the layout that was checked.
EQUIV_DIR := build/equiv
EQUIV_DATABASE ?= $(BUILD_DIR)/placed.odb
EQUIV_STAGE = $(basename $(notdir $(EQUIV_DATABASE)))
EQUIV_NETLIST ?= $(EQUIV_DIR)/$(EQUIV_STAGE).v
EQUIV_FAULTS := gate clone synth_gate
equivalence_command = RTL_FILES="$(RTL_FILES)" MACRO_LIBS="$(MACRO_LIBS)" CELL_LEF=$(CELL_LEF) \
	tools/equivalence/check_equivalence.sh $(1) $(2) $(BUILD_DIR)/stages $(3)
.PHONY: check-equivalence test-equivalence-check test-equivalence-spare

$(EQUIV_DIR)/$(EQUIV_STAGE).v: $(EQUIV_DATABASE) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_INPUT=$< NETLIST_OUTPUT=$@ $(call layout_command,tests/scan/write_netlist.tcl) \
		> $(EQUIV_DIR)/$(EQUIV_STAGE)_netlist.log 2>&1 || { tail -5 $(EQUIV_DIR)/$(EQUIV_STAGE)_netlist.log; exit 1; }

check-equivalence: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v
	@$(call equivalence_command,$(EQUIV_NETLIST),$(BUILD_DIR)/synth.v,$(EQUIV_DIR)/$(EQUIV_STAGE))

# Each damaged netlist must be found not equivalent in its own job, with the damaged instance among
# the suspects of the job whose log the verdict names: a gate and a clock gate copy in the layout
# netlist, and a gate in the synthesized one.
test-equivalence-check: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v
	@for fault in $(EQUIV_FAULTS); do \
		netlist=$(EQUIV_NETLIST); synth=$(BUILD_DIR)/synth.v; \
		case $$fault in \
			synth_gate) job=rtl; synth=$(EQUIV_DIR)/$$fault.v; \
				instance=$$(python3 tests/cases/equivalence_fault.py gate $(BUILD_DIR)/synth.v $$synth) ;; \
			*) job=layout; netlist=$(EQUIV_DIR)/$$fault.v; \
				instance=$$(python3 tests/cases/equivalence_fault.py $$fault $(EQUIV_NETLIST) $$netlist) ;; \
		esac; \
		test -n "$$instance" || exit 1; \
		if $(call equivalence_command,$$netlist,$$synth,$(EQUIV_DIR)/$$fault) > $(EQUIV_DIR)/$$fault.log 2>&1; then \
			echo "the equivalence check missed the $$fault fault ($$instance)"; exit 1; \
		fi; \
		grep "^FAIL" $(EQUIV_DIR)/$$fault.log; \
		log=$$(sed -n "s/^FAIL equivalence: $$job job, not equivalent, exit 1 (log \(.*\))$$/\1/p" $(EQUIV_DIR)/$$fault.log); \
		if [ -z "$$log" ] || ! grep -qF "suspect: $$instance " "$$log"; then \
			echo "the $$fault fault was not found not equivalent with $$instance among the suspects"; exit 1; \
		fi; \
	done; echo "the equivalence check rejects every fault: $(EQUIV_FAULTS)"

# The check must refuse a layout netlist in which one input of a spare left its tie net, before
# either job runs.
test-equivalence-spare: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v
	@instance=$$(python3 tests/cases/equivalence_fault.py spare $(EQUIV_NETLIST) $(EQUIV_DIR)/spare.v) || exit 1; \
	if $(call equivalence_command,$(EQUIV_DIR)/spare.v,$(BUILD_DIR)/synth.v,$(EQUIV_DIR)/spare) > $(EQUIV_DIR)/spare.log 2>&1; then \
		echo "the equivalence check missed the spare fault ($$instance)"; exit 1; \
	fi; \
	grep -E "^(spare cells|FAIL)" $(EQUIV_DIR)/spare.log; \
	if grep -q "^spare cells: $$instance B is on scan_en" $(EQUIV_DIR)/spare.log; then \
		echo "the equivalence check refuses a spare with an input off its tie net"; \
	else echo "the spare fault failed for another reason than $$instance"; exit 1; fi
