# ---------------------------------------------------------------------------
# floorplan.mk    Floorplan and scan target checks
# ---------------------------------------------------------------------------

PYTHON                ?= python3
FLOORPLAN_DEF         ?= build/frm/results/asap7/frm/base/3_place.def
FLOORPLAN_CHAINS      ?= build/frm/reports/asap7/frm/base/scan_chains.txt
FLOORPLAN_CONFIGS ?= flow/config.mk
FLOORPLAN_UTILIZATION ?= 50
FLOORPLAN_BAD         := tests/cases/floorplan_bad

.PHONY: check-floorplan check-floorplan-bad

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) $(addprefix --config ,$(FLOORPLAN_CONFIGS)) \
	    --utilization $(FLOORPLAN_UTILIZATION) --netlist $(NETLIST) --chains $(FLOORPLAN_CHAINS)

# The bad case must fail, and on the items that it breaks.
check-floorplan-bad:
	@mkdir -p build/checks
	! $(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/frm_top.def \
	    --config $(FLOORPLAN_BAD)/config.mk --chains $(FLOORPLAN_BAD)/scan_chains.txt > build/checks/floorplan_bad.txt
	@cat build/checks/floorplan_bad.txt
	@for item in utilization/setting keepouts/setting pins/south_edge pins/layers macros/upright \
	             macros/mirrored_pairs scan/one_tree scan/report scan/every_flop layers/setting layers/wires; do \
	    grep -q "^FAIL $$item:" build/checks/floorplan_bad.txt || { echo "missed: $$item"; exit 1; }; \
	done
	@echo "bad floorplan case failed as expected"

# ---------------------------------------------------------------------------
# Size by unit
# ---------------------------------------------------------------------------

UNIT_SIZE_NETLIST ?= $(NETLIST)
UNIT_SIZE_LAYOUT  ?= $(wildcard $(RESULTS)/6_final.v)
UNIT_SIZE_BAD     := tests/cases/unit_size_bad

.PHONY: unit-size unit-size-bad

# Synthesized netlist by unit, at the synthesis corner's Liberty areas,
# and the cells that layout added where a routed netlist exists
unit-size:
	@mkdir -p $(BUILD_DIR)
	$(PYTHON) scripts/unit_size.py --netlist $(UNIT_SIZE_NETLIST) --liberty $(call orfs_value,LIB_FILES) \
	    $(if $(UNIT_SIZE_LAYOUT),--layout $(UNIT_SIZE_LAYOUT)) --output $(BUILD_DIR)/unit_size.txt

# The bad case must fail on its unparsed statement and its unknown cell.
unit-size-bad:
	@mkdir -p $(BUILD_DIR)/checks
	! $(PYTHON) scripts/unit_size.py --netlist $(UNIT_SIZE_BAD)/frm_top.v --liberty $(call orfs_value,LIB_FILES) \
	    > $(BUILD_DIR)/checks/unit_size_bad.txt
	@cat $(BUILD_DIR)/checks/unit_size_bad.txt
	@for item in netlist/unparsed liberty/missing; do \
	    grep -q "^FAIL $$item:" $(BUILD_DIR)/checks/unit_size_bad.txt || { echo "missed: $$item"; exit 1; }; \
	done
	@echo "bad unit size case failed as expected"
