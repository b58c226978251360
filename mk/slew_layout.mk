# release 1.7

# layout
# The clock slew ECO adds three clock buffers to release 1.6's final database in build/ric_slew.
# Release 1.2's power stages, from the route on, then route the touched nets again, pad the leaves
# that came early, repair hold, repair antennas, restore the clock nets' double spacing and fill
# the core, with release 1.6's settings. They run as a sub-make whose hash files and logs stand in
# build/ric_slew, and which takes the ECO's database as its resized one.
SLEW_BUILD := build/ric_slew
SLEW_START := $(FIXES_SPARE)/final.odb
SLEW_SETTINGS := flow/slew_config.tcl
slew_chain_make = $(MAKE) --no-print-directory HASH_DIR=$(SLEW_BUILD)/hash LOG_DIR=$(SLEW_BUILD)/logs \
	MACRO_VIEWS=$(MACRO_VIEWS) LAYOUT_THREADS=$(FIXES_THREADS) FLOW_SETTINGS=$(FIXES_SETTINGS) \
	POWER_BUILD=$(SLEW_BUILD) $(fixes_views) -o $(SLEW_BUILD)/resized.odb
.PHONY: slew-tree slew-final slew-gds slew-spare-report

# The sub-make's power rules name the same file, which it takes as old.
ifneq ($(POWER_BUILD),$(SLEW_BUILD))
$(SLEW_BUILD)/resized.odb: private BUILD_DIR := $(SLEW_BUILD)
$(SLEW_BUILD)/resized.odb: private LOG_DIR := $(SLEW_BUILD)/logs
$(eval $(call content_hash,slew_tree,flow/slew_tree.tcl $(SLEW_SETTINGS) $(FIXES_SETTINGS) flow/config.tcl flow/power_config.tcl \
	flow/open.tcl $(LAYOUT_INPUTS) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS) $(SLEW_START)))
$(SLEW_BUILD)/resized.odb: $(HASH_DIR)/slew_tree
	$(call timed,slew_tree,mkdir -p $(SLEW_BUILD)/reports && SLEW_START=$(SLEW_START) FLOW_SETTINGS=$(FIXES_SETTINGS) \
		LAYOUT_THREADS=$(FIXES_THREADS) $(call layout_command,flow/slew_tree.tcl))
endif

slew-tree: fixes-spare
	@$(MAKE) --no-print-directory $(SLEW_BUILD)/resized.odb

slew-final: slew-tree
	@$(slew_chain_make) $(SLEW_BUILD)/final.odb

slew-gds: slew-final
	@$(slew_chain_make) -o $(SLEW_BUILD)/final.odb $(SLEW_BUILD)/final.gds

# spare report
# The spare clusters are release 1.6's, so the report reads release 1.6's plan on the ECO's final
# layout, whose clock nets changed.
$(SLEW_BUILD)/reports/spare_report.rpt: private BUILD_DIR := $(SLEW_BUILD)
$(SLEW_BUILD)/reports/spare_report.rpt: private LOG_DIR := $(SLEW_BUILD)/logs
$(eval $(call content_hash,slew_spare_report,flow/spare_report.tcl flow/spare_config.tcl $(FIXES_SETTINGS) flow/config.tcl \
	flow/power_config.tcl flow/open.tcl $(FIXES_SPARE)/spare_plan.tsv $(SLEW_BUILD)/final.odb))
$(SLEW_BUILD)/reports/spare_report.rpt: $(HASH_DIR)/slew_spare_report
	$(call timed,slew_spare_report,SPARE_PLAN=$(FIXES_SPARE)/spare_plan.tsv FLOW_SETTINGS=$(FIXES_SETTINGS) \
		LAYOUT_THREADS=$(FIXES_THREADS) $(call layout_command,flow/spare_report.tcl))

slew-spare-report: slew-final
	@$(MAKE) --no-print-directory -o $(SLEW_BUILD)/final.odb $(SLEW_BUILD)/reports/spare_report.rpt
