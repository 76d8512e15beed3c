# ---------------------------------------------------------------------------
# eco_signoff.mk    Own checks and views of the ECO's layout
# ---------------------------------------------------------------------------

ECO_RESULTS    ?= $(ECO_BUILD_DIR)/results/asap7/frm/base
ECO_REPORTS    ?= $(ECO_BUILD_DIR)/reports/asap7/frm/base

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# Each check runs as it does on release 1.0, in a make of the ECO's build
# folder and its patched sources. The stage is fixed, so that a missing
# final layout fails rather than falls back to a placed one. The bad cases
# judge the checks and not the layout, so they run on 1.0 alone.
ECO_CHECK_MAKE  = $(MAKE) --no-print-directory \
                  BUILD=$(ECO_BUILD) \
                  RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f \
                  VERIFY_STAGE=6_final \
                  FLOORPLAN_DEF=$(ECO_RESULTS)/6_final.def \
                  FLOORPLAN_CHAINS=$(ECO_REPORTS)/scan_chains.txt \
                  VIEW_LAYOUT=

ECO_CHECKS      = reset-xcheck scan-sim clock-measure hold-report cell-targets check-floorplan layout-views
ECO_CHECK_STEPS = $(addprefix $(ECO_NAME)-,$(ECO_CHECKS))

.PHONY: $(ECO_CHECK_STEPS)
$(ECO_CHECK_STEPS): $(ECO_NAME)-%:
	$(ECO_CHECK_MAKE) $*

$(ECO_NAME)-reset-xcheck: eco-source

# The early sign-off on the synthesized netlist of the patched copy, since
# CI does not build the ECO's layout
.PHONY: $(ECO_NAME)-signoff-early
$(ECO_NAME)-signoff-early: eco-synth
	signoff run $(ECO_CONFIG) --early $(ECO_BUILD_DIR)/synth/frm_top.v --out $(SIGNOFF_OUT)/frm_$(ECO_NAME)_early

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

.PHONY: $(ECO_NAME)-views
$(ECO_NAME)-views: $(ECO_NAME)-final
	$(ECO_CHECK_MAKE) layout-views

# ---------------------------------------------------------------------------
# Flow stages in the ECO's build folder
# ---------------------------------------------------------------------------

# The ECO's layout comes from its own stage alone. In a make of its build
# folder, every stage of the flow from the floorplan on stops with an
# error instead of laying out the patched netlist afresh. Synthesis stays,
# but only of the patched sources, so that the reference netlist is never
# replaced by the frozen design.
ECO_FLOW_STAGES = floorplan place checks cts route eco final

ifneq ($(filter $(ECO_BUILD_DIR) $(realpath $(ECO_BUILD_DIR)),$(BUILD_DIR) $(realpath $(BUILD_DIR))),)
ifneq ($(abspath $(RTL_FILE_LIST)),$(abspath $(ECO_SRC)/rtl/files.f))
ECO_FLOW_STAGES += synth
endif

$(foreach stage,$(ECO_FLOW_STAGES),$(STAMP_DIR)/$(stage).sha): $(ECO_NAME)-flow-stop

.PHONY: $(ECO_NAME)-flow-stop
$(ECO_NAME)-flow-stop:
	@echo "FAIL $(ECO_NAME)/flow: $(ECO_BUILD) takes its netlist from make eco-synth and its layout from make $(ECO_NAME)-final alone"
	@exit 1
endif
