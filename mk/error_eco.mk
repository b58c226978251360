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

$(eval $(call content_hash,error_plan,flow/error_dump.tcl flow/error_plan.py $(ERROR_COMMON) $(ERROR_BUILD)/patched.odb))
$(ERROR_BUILD)/error_plan.tsv: $(HASH_DIR)/error_plan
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
