# ---------------------------------------------------------------------------
# eco_signoff.mk    Own checks and views of the ECO's layout
# ---------------------------------------------------------------------------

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
