# release 1.5

# The spare count must stop at its own evaluation of a wrong circuit, without a report: the cluster's
# mux2 of INT_ENABLE bit 2's term with its data inputs swapped after the solver. Two load rows and
# two clusters written for the test stand in for the layout's.
ERROR_COUNT_CHECK_DIR := $(ERROR_CHECK_DIR)/count
.PHONY: test-error-count
test-error-count:
	@mkdir -p $(ERROR_COUNT_CHECK_DIR)
	@rm -f $(ERROR_COUNT_CHECK_DIR)/wrong_circuit.rpt
	@if timeout 600 python3 tests/cases/error_count_wrong_circuit.py tests/cases/error_count_loads.tsv \
		tests/cases/error_count_clusters.rpt $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		$(ERROR_COUNT_CHECK_DIR)/wrong_circuit.rpt --jobs 4 > $(ERROR_COUNT_CHECK_DIR)/wrong_circuit.log 2>&1; then \
		echo "the spare count passed a mux2 with its data inputs swapped"; exit 1; \
	fi; \
	tail -1 $(ERROR_COUNT_CHECK_DIR)/wrong_circuit.log; \
	if ! tail -1 $(ERROR_COUNT_CHECK_DIR)/wrong_circuit.log | grep -q "^FAIL spare count: the circuit found for enable is wrong at {"; then \
		echo "the spare count failed for another reason than the swapped mux2"; exit 1; \
	elif test -e $(ERROR_COUNT_CHECK_DIR)/wrong_circuit.rpt; then \
		echo "the spare count wrote a report with a wrong circuit"; exit 1; \
	fi; echo "the spare count stops on a mux2 with its data inputs swapped and writes no report"
