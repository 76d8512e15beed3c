# ---------------------------------------------------------------------------
# eco.mk    Revision 1.1 sources: patched copy and its synthesis
# ---------------------------------------------------------------------------

ECO_NAME       ?= eco1
ECO_BUILD      ?= build/frm_$(ECO_NAME)
ECO_BUILD_DIR  := $(abspath $(ECO_BUILD))
ECO_SRC         = $(ECO_BUILD)/src
ECO_PATCHES     = $(sort $(wildcard $(FRM_ROOT)/eco/*.patch))
ECO_COPIED      = rtl tb model tests/cases design.json
ECO_NETLIST     = $(ECO_BUILD_DIR)/synth/frm_top.v

# Everything the copy is made from, by content
ECO_SOURCE_FILES = $(sort $(shell find rtl tb model tests/cases -type f -not -name '*.pyc') design.json $(ECO_PATCHES))

$(eval $(call content_stamp,$(ECO_NAME)_source,$(ECO_SOURCE_FILES),$(ECO_BUILD)))

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The copy keeps the project's layout, and its file lists and design file
# name the copy from the project's root, so that every tool and the
# sign-off command read the patched files and no frozen one.
.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(STAMP_DIR)/$(ECO_NAME)_source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#^\(-f \)\?\(rtl\|tb\)/#\1$(ECO_SRC)/\2/#' \
	    $(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/sim_files.f $(ECO_SRC)/tb/frm_tb.f
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	@echo "$(ECO_NAME): $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# ---------------------------------------------------------------------------
# Synthesis of the copy
# ---------------------------------------------------------------------------

# The frozen synthesis script builds the patched copy in a build folder of
# its own. Its netlist is the reference of the ECO's equivalence check and
# the source of the cones that the ECO copies into the layout.
.PHONY: eco-synth
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f synth

# ---------------------------------------------------------------------------
# ECO layout
# ---------------------------------------------------------------------------

# These rules run from the frozen build only: there RESULTS names the 1.0
# layout, which is where the ECO starts.
ifneq ($(BUILD_DIR),$(ECO_BUILD_DIR))

ECO_RESULTS    ?= $(ECO_BUILD_DIR)/results/asap7/frm/base
ECO_REPORTS    ?= $(ECO_BUILD_DIR)/reports/asap7/frm/base
ECO_LOGS        = $(ECO_BUILD_DIR)/logs/asap7/frm/base
ECO_CONES       = $(ECO_BUILD_DIR)/cones
ECO_LEFS        = $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)
ECO_LIBERTY     = $(call orfs_value,LIB_FILES)
ECO_LAYOUT_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(FRM_ROOT)/flow/config_eco.mk \
                  WORK_HOME=$(ECO_BUILD_DIR) LOG_DIR=$(ECO_LOGS)

$(eval $(call content_stamp,$(ECO_NAME)_changes,$(NETLIST) $(ECO_NETLIST) $(RESULTS)/6_final.v $(FRM_ROOT)/scripts/eco_cones.py,,$(RESULTS)/6_final.gds))
$(eval $(call content_stamp,$(ECO_NAME)_patch,$(RESULTS)/6_final.odb $(RESULTS)/5_route.sdc $(REPORTS)/scan_chains.txt $(ECO_CONES)/change.tcl $(FRM_ROOT)/flow/eco_patch.tcl $(ROUTE_SETTINGS) $(FRM_ROOT)/flow/config_eco.mk,,$(ECO_CONES)/change.tcl))
$(eval $(call content_stamp,$(ECO_NAME)_eco,$(ECO_RESULTS)/5_3_fillcell.odb $(ECO_SDC) $(ECO_SETTINGS) $(ECO_SCRIPTS),,$(ECO_RESULTS)/5_3_fillcell.odb))
$(eval $(call content_stamp,$(ECO_NAME)_final,$(ECO_RESULTS)/5_route.odb $(ROUTE_SETTINGS),,$(ECO_RESULTS)/5_route.odb))

# Change set: the endpoints whose logic the patch changes, and the gates to
# copy from the patched netlist
.PHONY: $(ECO_NAME)-changes
$(ECO_NAME)-changes: $(ECO_CONES)/change.tcl

$(ECO_NETLIST): $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f synth

$(ECO_CONES)/change.tcl: $(STAMP_DIR)/$(ECO_NAME)_changes.sha $(ECO_NETLIST)
	rm -rf $(ECO_CONES) && mkdir -p $(ECO_CONES)
	$(PYTHON) $(FRM_ROOT)/scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) \
	    --layout $(RESULTS)/6_final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
	    --work $(ECO_CONES)/compare --output $@ --report $(ECO_CONES)/change.txt

# Patch: the change set on the routed 1.0 layout, placed, clocked, stitched
# and routed again
.PHONY: $(ECO_NAME)-patch
$(ECO_NAME)-patch: $(ECO_RESULTS)/5_3_fillcell.odb

$(ECO_RESULTS)/5_3_fillcell.odb: $(STAMP_DIR)/$(ECO_NAME)_patch.sha
	rm -f $@
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	PATCH_INPUT=$(RESULTS)/6_final.odb PATCH_OUTPUT=$@ PATCH_CHANGES=$(ECO_CONES)/change.tcl \
	PATCH_REPORTS=$(ECO_REPORTS) PATCH_CHAINS_IN=$(REPORTS)/scan_chains.txt \
	PATCH_CHAINS_OUT=$(ECO_REPORTS)/scan_chains.txt \
	$(if $(wildcard /usr/bin/time),/usr/bin/time -v -o $(ECO_REPORTS)/5_3_patch_time.txt) \
	$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=$(FRM_ROOT)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_3_patch
	@grep -A12 "^Cells added" $(ECO_REPORTS)/5_3_patch.txt | head -8

# Timing: the post-route ECO of the frozen flow, in both modes at SS, TT
# and FF
$(ECO_RESULTS)/5_route.odb: $(STAMP_DIR)/$(ECO_NAME)_eco.sha
	rm -f $@
	$(call eco_run,$(ECO_RESULTS)/5_3_fillcell.odb,$@,$(ECO_REPORTS),$(ECO_LOGS),5_4_eco)

# Final database, DEF, netlist, parasitics and GDS
.PHONY: $(ECO_NAME)-final
$(ECO_NAME)-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(STAMP_DIR)/$(ECO_NAME)_final.sha
	$(LATE_MAKE) WORK_HOME=$(ECO_BUILD_DIR) do-final
	$(LATE_MAKE) WORK_HOME=$(ECO_BUILD_DIR) do-gds

endif

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

ifneq ($(BUILD_DIR),$(ECO_BUILD_DIR))

# The picture takes the Python that has the layout viewer's module.
IMAGE_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# The new cells are those the patch added and the hold buffers and other
# cells that the timing ECO added after it.
.PHONY: $(ECO_NAME)-image
$(ECO_NAME)-image: $(ECO_BUILD_DIR)/frm_$(ECO_NAME).png

$(ECO_BUILD_DIR)/frm_$(ECO_NAME).png: $(ECO_RESULTS)/6_final.gds $(FRM_ROOT)/flow/eco_image.py
	{ sed -n '/^Cells added, with/,/^$$/p' $(ECO_REPORTS)/5_3_patch.txt | awk 'NF == 4 { print $$1 }'; \
	  awk '$$2 == "-" && $$3 ~ /ASAP7/ { print $$1 }' $(ECO_REPORTS)/5_4_eco.txt; } > $(ECO_BUILD_DIR)/new_cells.txt
	$(IMAGE_PYTHON) $(FRM_ROOT)/flow/eco_image.py --gds $(ECO_RESULTS)/6_final.gds --def $(ECO_RESULTS)/6_final.def \
	    --cells $(ECO_BUILD_DIR)/new_cells.txt --macro-lef $(filter %fakeram_256x128.lef %fakeram_256x64.lef,$(ECO_LEFS)) \
	    --output $@

endif
