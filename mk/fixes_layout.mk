# release 1.6

# tree
# Release 1.5's tree with the patches of release 1.6 applied after it, in sorted order, in a copy of
# its own. The list of RTL files is the design file's, which also names any file that a patch adds.
FIXES_TREE := build/eco_fixes
FIXES_PATCHES := $(sort $(wildcard eco/fixes_*.patch))
FIXES_DESIGN := eco/fixes_design.json
FIXES_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIXES_DESIGN)"))["files"]))')
FIXES_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIXES_DESIGN)"))["bench"]["files"]))')
.PHONY: fixes-tree
$(eval $(call content_hash,fixes_tree,$(ECO_PATCHES) $(METAL_PATCHES) $(ERROR_PATCHES) $(FIXES_PATCHES) \
	$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py tests/cases/*))))
$(FIXES_TREE)/applied: $(HASH_DIR)/fixes_tree
	@rm -rf $(FIXES_TREE)
	@mkdir -p $(FIXES_TREE)/tests
	@cp -r rtl tb model $(FIXES_TREE)/
	@cp -r tests/cases $(FIXES_TREE)/tests/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(ERROR_PATCHES) $(FIXES_PATCHES); do \
		patch -s -p1 -d $(FIXES_TREE) < $$patch || exit 1; done
	@for file in $(FIXES_RTL) $(FIXES_BENCH); do \
		test -f $$file || { echo "$$file of $(FIXES_DESIGN) is not in the tree"; exit 1; }; done
	@touch $@
fixes-tree: $(FIXES_TREE)/applied

# layout
# Release 1.0's stages lay out the patched RTL from synthesis to the finish stage in build/ric_fixes,
# release 1.2's power stages resize its clock network in power/, and release 1.3's spare stages add
# the clusters in spare/, each on the final database of the one before. The three runs are sub-makes
# whose hash files and logs all stand in build/ric_fixes. The power and spare runs leave BUILD_DIR to
# their own rules, since a BUILD_DIR on the command line would take the place of those rules' folders.
# Every stage of the three runs reads release 1.6's settings after the configuration files, and
# their content goes into each stage's hash.
FIXES_BUILD := build/ric_fixes
FIXES_POWER := $(FIXES_BUILD)/power
FIXES_SPARE := $(FIXES_BUILD)/spare
FIXES_THREADS ?= 6
FIXES_SETTINGS := flow/fixes_config.tcl
# The pins stand where release 1.0's floorplan put them, which sign-off's frozen table compares.
FIXES_PIN_REFERENCE := build/ric/floorplan.def
fixes_views = $(addprefix -o ,$(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS))
fixes_base_make = $(MAKE) --no-print-directory BUILD_DIR=$(FIXES_BUILD) RTL_FILES="$(FIXES_RTL)" MACRO_VIEWS=$(MACRO_VIEWS) \
	SYNTH_THREADS=$(FIXES_THREADS) LAYOUT_THREADS=$(FIXES_THREADS) FLOW_SETTINGS=$(FIXES_SETTINGS) \
	PIN_REFERENCE=$(FIXES_PIN_REFERENCE) $(fixes_views)
fixes_chain_make = $(MAKE) --no-print-directory HASH_DIR=$(FIXES_BUILD)/hash LOG_DIR=$(FIXES_BUILD)/logs \
	MACRO_VIEWS=$(MACRO_VIEWS) LAYOUT_THREADS=$(FIXES_THREADS) FLOW_SETTINGS=$(FIXES_SETTINGS) \
	POWER_BUILD=$(FIXES_POWER) POWER_START=$(FIXES_BUILD)/final.odb SPARE_BUILD=$(FIXES_SPARE) \
	SPARE_START=$(FIXES_POWER)/final.odb $(fixes_views)
$(FIXES_SPARE)/final.gds: private BUILD_DIR := $(FIXES_SPARE)
.PHONY: fixes-synth fixes-place fixes-final fixes-power fixes-spare fixes-spare-report fixes-gds

fixes-synth: $(FIXES_TREE)/applied $(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_LEFS)
	@$(fixes_base_make) $(FIXES_BUILD)/synth.v

fixes-place: fixes-synth floorplan
	@$(fixes_base_make) $(FIXES_BUILD)/placed.odb

fixes-final: fixes-synth floorplan
	@$(fixes_base_make) $(FIXES_BUILD)/final.odb

fixes-power: fixes-final
	@$(fixes_chain_make) $(FIXES_POWER)/final.odb

fixes-spare: fixes-power
	@$(fixes_chain_make) -o $(FIXES_POWER)/final.odb $(FIXES_SPARE)/final.odb

fixes-spare-report: fixes-spare
	@$(fixes_chain_make) -o $(FIXES_POWER)/final.odb -o $(FIXES_SPARE)/final.odb $(FIXES_SPARE)/reports/spare_report.rpt

fixes-gds: fixes-spare
	@$(fixes_chain_make) -o $(FIXES_POWER)/final.odb -o $(FIXES_SPARE)/final.odb $(FIXES_SPARE)/final.gds
