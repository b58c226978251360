# release 1.5

# mask change report of release 1.5
# The new cells change the base masks, so every layer of release 1.5's GDS is compared with release
# 1.4's and listed. Only met5 and via4, which carry the grid's straps, must not change. A failing
# report is left as mask_changes.rpt.new. This file is hashed with the script so that a new list of
# frozen layers writes the report again.
ERROR_MASK_CHECK_DIR := $(ERROR_CHECK_DIR)/mask
ERROR_FROZEN_LAYERS := met5,via4
.PHONY: error-mask-report test-error-mask-report
$(eval $(call content_hash,error_mask,flow/mask_compare.py mk/error_mask.mk $(METAL_BUILD)/final.gds $(ERROR_BUILD)/final.gds))
$(ERROR_BUILD)/reports/mask_changes.rpt: $(HASH_DIR)/error_mask
	@mkdir -p $(@D)
	@rm -f $@
	@$(PYTHON_EXE) flow/mask_compare.py $(METAL_BUILD)/final.gds $(ERROR_BUILD)/final.gds $@.new \
		--all-layers $(ERROR_FROZEN_LAYERS)
	@mv $@.new $@
error-mask-report: $(ERROR_BUILD)/reports/mask_changes.rpt
	@tail -1 $<

# The report must fail a copy of release 1.5's GDS with one met5 strap widened, and a copy with one
# via4 cut enlarged, each on that layer alone while the base layers differ too, and pass release
# 1.5's GDS against release 1.4's with diff and poly among the differing layers.
test-error-mask-report: $(METAL_BUILD)/final.gds $(ERROR_BUILD)/final.gds
	@mkdir -p $(ERROR_MASK_CHECK_DIR)
	@rm -f $(ERROR_MASK_CHECK_DIR)/*.rpt
	@$(PYTHON_EXE) tests/cases/mask_changed_grid.py $(ERROR_BUILD)/final.gds \
		$(ERROR_MASK_CHECK_DIR)/met5.gds $(ERROR_MASK_CHECK_DIR)/via4.gds
	@for layer in met5 via4; do \
		if $(PYTHON_EXE) flow/mask_compare.py $(METAL_BUILD)/final.gds $(ERROR_MASK_CHECK_DIR)/$$layer.gds \
			$(ERROR_MASK_CHECK_DIR)/$$layer.rpt --all-layers $(ERROR_FROZEN_LAYERS) > $(ERROR_MASK_CHECK_DIR)/$$layer.log 2>&1; then \
			echo "the mask change report missed the changed $$layer shape"; exit 1; \
		fi; \
		tail -1 $(ERROR_MASK_CHECK_DIR)/$$layer.log; \
		if ! tail -1 $(ERROR_MASK_CHECK_DIR)/$$layer.rpt | grep -qx "FAIL mask changes: frozen layer $$layer\.drawing [0-9]*/[0-9]* differs"; then \
			echo "the mask change report failed the $$layer copy for another reason"; exit 1; \
		fi; \
	done
	@report=$(ERROR_MASK_CHECK_DIR)/release.rpt; \
	if $(PYTHON_EXE) flow/mask_compare.py $(METAL_BUILD)/final.gds $(ERROR_BUILD)/final.gds $$report \
		--all-layers $(ERROR_FROZEN_LAYERS) > $(ERROR_MASK_CHECK_DIR)/release.log 2>&1 \
		&& grep -Eq "^diff\.drawing +65/20 .* base +differs$$" $$report && grep -Eq "^poly\.drawing +66/20 .* base +differs$$" $$report; then \
		grep "^differing" $$report; tail -1 $$report; \
	else tail -3 $(ERROR_MASK_CHECK_DIR)/release.log; \
		echo "the mask change report fails release 1.5's GDS against release 1.4's or finds no diff and poly change"; exit 1; fi
	@echo "the mask change report rejects a widened met5 strap and an enlarged via4 cut, and passes release 1.5's base layer changes"
