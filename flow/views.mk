# ---------------------------------------------------------------------------
# views.mk    Hand-off views of the routed block
# ---------------------------------------------------------------------------

VIEW_DIR      ?= $(BUILD_DIR)/views
VIEW_TIMING    = $(addprefix view-timing-,$(VERIFY_CORNERS))
VIEW_FILES     = $(addprefix view-files-,$(VERIFY_MODES))
VIEW_STEMS     = $(foreach corner,$(VERIFY_CORNERS),$(VIEW_DIR)/timing_$(corner)) \
                 $(foreach mode,$(VERIFY_MODES),$(VIEW_DIR)/files_$(mode))

# A layout made outside the flow's stages leaves this empty, so that its
# views take none of them.
VIEW_LAYOUT   ?= $(RESULTS)/6_final.gds

# Release 1.0 from the flow, revision 1.1 from its ECO stage, then the
# 1,100 MHz grade, the dense derivative and revision 1.3 on its floorplan
# from their own flows
.PHONY: views
views:
	$(FRM_ROOT)/scripts/run_steps.sh layout-views $(ECO_NAME)-views $(GRADE_NAME)-views $(DENSE_NAME)-views \
	    $(REVISION_NAME)-views

# Liberty at each corner, constraints of each mode, abstract, netlist,
# parasitics, GDS, routed database and pin order, all from the final layout,
# then the check that each Liberty view's delays are those of its corner.
.PHONY: layout-views $(VIEW_TIMING) $(VIEW_FILES)
layout-views: $(VIEW_TIMING) $(VIEW_FILES)
	cp $(RESULTS)/6_final.spef $(VIEW_DIR)/frm_top.spef
	cp $(RESULTS)/6_final.gds $(VIEW_DIR)/frm_top.gds
	cp $(RESULTS)/6_final.odb $(VIEW_DIR)/frm_top.odb
	$(PYTHON) $(FRM_ROOT)/scripts/pin_order.py --def $(RESULTS)/6_final.def --output $(VIEW_DIR)/frm_top_pins.txt
	$(call collect_sessions,$(VIEW_STEMS))
	$(PYTHON) $(FRM_ROOT)/scripts/view_corners.py $(call view_corner_libs,SS,TT,FF)

# The three Liberty views, SS, TT and FF, for the corner check
view_corner_libs = --ss $(VIEW_DIR)/frm_top_$(1).lib --tt $(VIEW_DIR)/frm_top_$(2).lib --ff $(VIEW_DIR)/frm_top_$(3).lib

# The corner check's bad case: the SS view given as the FF view, as a view
# written with both corners loaded would give it, must fail.
.PHONY: view-corners-bad
view-corners-bad:
	@$(PYTHON) $(FRM_ROOT)/scripts/view_corners.py $(call view_corner_libs,SS,TT,SS) > $(VIEW_DIR)/corners_bad.txt; \
	    status=$$?; tail -2 $(VIEW_DIR)/corners_bad.txt; \
	    [ $$status = 1 ] && grep -q "^FAIL views/corners: .* delay tables are not faster" $(VIEW_DIR)/corners_bad.txt \
	    || { echo "missed: the SS view given as the FF view passed the corner check"; exit 1; }
	@echo "corner check failed on the bad views as expected"

$(VIEW_TIMING): view-timing-%: $(VIEW_LAYOUT)
	$(call timing_session,$*,func,../flow/view_timing.tcl,$(VIEW_DIR)/timing_$*,propagated,$(RESULTS)/6_final.def,$(RESULTS)/6_final.spef)

$(VIEW_FILES): view-files-%: $(VIEW_LAYOUT)
	$(call timing_session,SS,$*,../flow/view_files.tcl,$(VIEW_DIR)/files_$*,propagated,$(RESULTS)/6_final.def,$(RESULTS)/6_final.spef)
