# joint fit of release 1.5's terms
# The count's exact synthesis fits the four terms together into cluster 01's free cells and the new
# cluster 69, each cell used once. The reach stage of the count writes the loads table.
ERROR_FIT_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
.PHONY: error-fit test-error-fit

$(ERROR_BUILD)/reports/error_loads.tsv: | $(ERROR_BUILD)/reports/error_count.rpt

$(ERROR_BUILD)/reports/error_fit.rpt: private BUILD_DIR := $(ERROR_BUILD)
$(eval $(call content_hash,error_fit,flow/error_fit.py flow/error_count.py $(ERROR_BUILD)/reports/error_loads.tsv \
	$(METAL_BUILD)/reports/spare_report.rpt $(ERROR_FIT_LIBERTY)))
$(ERROR_BUILD)/reports/error_fit.rpt: $(HASH_DIR)/error_fit
	@mkdir -p $(@D)
	$(call timed,error_fit,python3 flow/error_fit.py $(ERROR_BUILD)/reports/error_loads.tsv \
		$(METAL_BUILD)/reports/spare_report.rpt $(ERROR_FIT_LIBERTY) $@ --pool 01=free --pool 69=cluster --jobs 8)
error-fit: $(ERROR_BUILD)/reports/error_fit.rpt
	@grep -E "^(term|fit|left|verdict)" $<

# The fit must end without a report on pools too small for the four terms together: cluster 01's
# free cells alone, and with half of a cluster, where each term has a circuit of its own. The count's
# two load rows and two clusters stand in for the layout's.
ERROR_FIT_CHECK_DIR := $(ERROR_CHECK_DIR)/fit
test-error-fit:
	@mkdir -p $(ERROR_FIT_CHECK_DIR)
	@for name in free half; do \
		case $$name in \
			free) pools="--pool 01=free";; \
			half) pools="--pool 01=free --pool 69=inv_a,nand2_a,nor2_a,a21oi,o21ai";; \
		esac; \
		rm -f $(ERROR_FIT_CHECK_DIR)/$$name.rpt; \
		if timeout 600 python3 flow/error_fit.py tests/cases/error_count_loads.tsv tests/cases/error_count_clusters.rpt \
			$(ERROR_FIT_LIBERTY) $(ERROR_FIT_CHECK_DIR)/$$name.rpt $$pools --jobs 8 > $(ERROR_FIT_CHECK_DIR)/$$name.log 2>&1; then \
			echo "the fit passed the $$name pool"; exit 1; \
		fi; \
		tail -1 $(ERROR_FIT_CHECK_DIR)/$$name.log; \
		if ! tail -1 $(ERROR_FIT_CHECK_DIR)/$$name.log | grep -q "^FAIL spare fit: no joint assignment of the four terms"; then \
			echo "the fit failed on the $$name pool for another reason than its size"; exit 1; \
		elif test -e $(ERROR_FIT_CHECK_DIR)/$$name.rpt; then \
			echo "the fit wrote a report for the $$name pool"; exit 1; \
		fi; \
	done; echo "the fit finds no joint assignment in cluster 01's free cells, alone or with half of a cluster"
