# spare report and spare check of release 1.5

# spare report
# Release 1.3's plan and the new cluster's lines of the ECO plan give the regions and needs of every
# cluster. The change list names the spares that stay in use, and the patch report the spares that
# the patch freed, which the report lists and counts as free.
ERROR_CHANGES := eco/error_spares.tsv
ERROR_SPARE_PLAN := $(ERROR_BUILD)/spare_plan.tsv
.PHONY: error-spare-report error-spare-check test-error-spare-check

$(ERROR_SPARE_PLAN): $(SPARE_BUILD)/spare_plan.tsv $(ERROR_BUILD)/error_plan.tsv
	@awk -F '\t' 'FNR == NR { if ($$1 == "cluster") planned[$$2] = 1; print; next } \
		$$1 == "cluster" && planned[$$2] { print "cluster " $$2 " is in both plans" > "/dev/stderr"; exit 1 } \
		$$1 ~ /^(cluster|cell|need)$$/' $^ > $@.new
	@mv $@.new $@

$(ERROR_BUILD)/reports/spare_report.rpt: private BUILD_DIR := $(ERROR_BUILD)
$(ERROR_BUILD)/reports/spare_report.rpt: private LOG_DIR := $(ERROR_BUILD)/logs
$(eval $(call content_hash,error_spare_report,flow/spare_report.tcl $(SPARE_COMMON) $(ERROR_CHANGES) $(ERROR_SPARE_PLAN) \
	$(ERROR_BUILD)/reports/error_patch.rpt $(ERROR_BUILD)/final.odb))
$(ERROR_BUILD)/reports/spare_report.rpt: $(HASH_DIR)/error_spare_report
	@mkdir -p $(@D)
	$(call timed,error_spare_report,SPARE_PLAN=$(ERROR_SPARE_PLAN) SPARE_CHANGES=$(ERROR_CHANGES) \
		SPARE_FREED=$(ERROR_BUILD)/reports/error_patch.rpt $(call layout_command,flow/spare_report.tcl))
error-spare-report: $(ERROR_BUILD)/reports/spare_report.rpt

# spare check
# Each spare of the change list has the nets of its pin rows, every other spare, a freed one too,
# stays on its tie net with its outputs open, and the report's used and freed rows agree.
error-spare-check: $(ERROR_BUILD)/reports/spare_report.rpt
	@python3 flow/spare_check.py $(ERROR_BUILD)/final.def $(CELL_LEF) $(ERROR_BUILD)/reports/spare_report.rpt $(ERROR_CHANGES)

# The check must reject the layout with a freed spare's output back on its release 1.4 net, on that
# pin: any other failure must be one that the check gives on the layout itself.
test-error-spare-check: $(ERROR_BUILD)/reports/spare_report.rpt
	@mkdir -p $(ERROR_CHECK_DIR)/spare
	@python3 flow/spare_check.py $(ERROR_BUILD)/final.def $(CELL_LEF) $(ERROR_BUILD)/reports/spare_report.rpt $(ERROR_CHANGES) \
		> $(ERROR_CHECK_DIR)/spare/layout.log 2>&1; \
	grep "^FAIL" $(ERROR_CHECK_DIR)/spare/layout.log > $(ERROR_CHECK_DIR)/spare/layout_failures.txt; \
	pin=$$(python3 tests/cases/spare_freed_output.py $(ERROR_BUILD)/final.def $(ERROR_BUILD)/reports/error_patch.rpt \
		$(METAL_CHANGES) $(ERROR_CHECK_DIR)/spare/freed_output.def) || exit 1; \
	if python3 flow/spare_check.py $(ERROR_CHECK_DIR)/spare/freed_output.def $(CELL_LEF) $(ERROR_BUILD)/reports/spare_report.rpt \
		$(ERROR_CHANGES) > $(ERROR_CHECK_DIR)/spare/freed_output.log 2>&1; then \
		echo "the spare check missed the freed $$pin on a net"; exit 1; \
	fi; \
	if ! grep -E "^FAIL spare ties: output $$pin is on net \S+$$" $(ERROR_CHECK_DIR)/spare/freed_output.log; then \
		grep "^FAIL" $(ERROR_CHECK_DIR)/spare/freed_output.log; echo "the spare check failed the freed $$pin for another reason"; exit 1; \
	fi; \
	if grep "^FAIL" $(ERROR_CHECK_DIR)/spare/freed_output.log | grep -vE "^FAIL spare ties: output $$pin is on net " \
		| grep -vxF -f $(ERROR_CHECK_DIR)/spare/layout_failures.txt; then \
		echo "the freed $$pin failed more than its own pin"; exit 1; \
	fi; echo "the spare check rejects a freed spare's output left on its release 1.4 net"
