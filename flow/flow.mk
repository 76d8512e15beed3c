# ---------------------------------------------------------------------------
# flow.mk    Layout flow targets from synthesis to GDS
# ---------------------------------------------------------------------------

FRM_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(FRM_ROOT)/tools/flow.mk

BUILD         ?= build/frm
RTL_FILE_LIST ?= rtl/files.f
FLOW_SDC      ?= constraints/frm_func.sdc
SHIFT_SDC     ?= constraints/frm_shift.sdc
SDC_HELPERS   ?= /opt/signoff
STAT_CHANNELS ?= 8
NUM_CORES     ?= 4
FLOW_CONFIG   ?= $(FRM_ROOT)/flow/config.mk

BUILD_DIR     := $(abspath $(BUILD))
SYNTH_DIR      = $(BUILD_DIR)/synth
STAMP_DIR      = $(BUILD_DIR)/stamps
RESULTS        = $(BUILD_DIR)/results/asap7/frm/base
REPORTS        = $(BUILD_DIR)/reports/asap7/frm/base
NETLIST        = $(SYNTH_DIR)/frm_top.v

FLOW_SETTINGS  = $(sort $(FRM_ROOT)/flow/config.mk $(FLOW_CONFIG)) $(FRM_ROOT)/tools/flow.mk \
                 $(FRM_ROOT)/flow/dont_use.tcl $(FRM_ROOT)/flow/supply_check.tcl
FLOOR_SCRIPTS  = $(addprefix $(FRM_ROOT)/flow/,floorplan.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl floorplan_done.tcl)
PLACE_SCRIPTS  = $(addprefix $(FRM_ROOT)/flow/,scan_stitch.tcl place_done.tcl) $(PLACE_EXTRA_SCRIPTS)
CTS_SETTINGS   = $(FLOW_SETTINGS) $(FRM_ROOT)/flow/config_cts.mk
CTS_SCRIPTS    = $(addprefix $(FRM_ROOT)/flow/,cts_prepare.tcl cts_done.tcl repair.tcl timing_report.tcl)
ROUTE_SETTINGS = $(FLOW_SETTINGS) $(FRM_ROOT)/flow/config_route.mk
ROUTE_SCRIPTS  = $(addprefix $(FRM_ROOT)/flow/,grt_prepare.tcl grt_done.tcl repair.tcl timing_report.tcl)
RTL_LISTED     = $(shell sed -e 's|//.*||' -e 's|#.*||' -e '/^[[:space:]]*[-+]/d' $(RTL_FILE_LIST))
RTL_SOURCES    = $(foreach file,$(RTL_LISTED),$(or $(wildcard $(file)),$(dir $(RTL_FILE_LIST))$(file)))

ORFS_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(FLOW_CONFIG) \
                 WORK_HOME=$(BUILD_DIR) \
                 FRM_ROOT=$(FRM_ROOT) \
                 FRM_NETLIST=$(NETLIST) \
                 RESET_SYNC_LIST=$(SYNTH_DIR)/reset_sync.txt \
                 FRM_SDC=$(abspath $(FLOW_SDC)) \
                 FRM_SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
                 NUM_CORES=$(NUM_CORES) \
                 $(ORFS_TOOLS)

# From the clock tree on, both timing corners are loaded.
LATE_MAKE      = $(ORFS_MAKE) CORNERS="slow fast"

orfs_value     = $(patsubst $(1):%,%,$(shell MAKEFLAGS= $(ORFS_MAKE) print-$(1)))

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage runs again only when the content of its inputs or settings
# changes: each stamp holds a hash and is rewritten only when that differs.
# File names are left out of the hash, so that a build folder moved to
# another checkout is still current. The earlier stage that made an input
# comes first.
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d ' ' -f 1; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call content_stamp,synth,$(RTL_FILE_LIST) $(RTL_SOURCES) $(SYNTH_SCRIPT) $(FLOW_SDC) $(FRM_ROOT)/flow/config.mk $(FRM_ROOT)/tools/flow.mk,STAT_CHANNELS=$(STAT_CHANNELS)))
$(eval $(call content_stamp,floorplan,$(NETLIST) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOOR_SCRIPTS),,$(NETLIST)))
$(eval $(call content_stamp,place,$(RESULTS)/2_floorplan.odb $(FLOW_SDC) $(FLOW_SETTINGS) $(PLACE_SCRIPTS),,$(RESULTS)/2_floorplan.odb))
$(eval $(call content_stamp,cts,$(RESULTS)/3_place.odb $(FLOW_SDC) $(CTS_SETTINGS) $(CTS_SCRIPTS),,$(RESULTS)/3_place.odb))
$(eval $(call content_stamp,route,$(RESULTS)/4_cts.odb $(FLOW_SDC) $(ROUTE_SETTINGS) $(ROUTE_SCRIPTS),,$(RESULTS)/4_cts.odb))
$(eval $(call content_stamp,final,$(RESULTS)/5_route.odb $(ROUTE_SETTINGS),,$(RESULTS)/5_route.odb))
$(eval $(call content_stamp,checks,$(RESULTS)/3_place.odb $(FLOW_SDC) $(FRM_ROOT)/flow/checks.tcl $(FRM_ROOT)/flow/supply_check.tcl,,$(RESULTS)/3_place.odb))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(STAMP_DIR)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=frm_top \
	SYNTH_DIR=$(SYNTH_DIR) \
	RTL_FILE_LIST=$(abspath $(RTL_FILE_LIST)) \
	SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_PARAMETERS="STAT_CHANNELS=$(STAT_CHANNELS)" \
	SYNTH_LIBS="$(call orfs_value,LIB_FILES)" \
	TECH_LEF="$(call orfs_value,TECH_LEF)" \
	SYNTH_LEFS="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="$(call orfs_value,SYNTH_DONT_USE_CELLS)" \
	NUM_CORES=$(NUM_CORES) \
	$(if $(wildcard /usr/bin/time),/usr/bin/time -v -o $(SYNTH_DIR)/time.txt) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1
	cat $(SYNTH_DIR)/size.txt

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth do-floorplan

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

.PHONY: place
place: $(REPORTS)/3_place_summary.txt

$(RESULTS)/3_place.odb: $(STAMP_DIR)/place.sha
	$(ORFS_MAKE) do-place
	$(ORFS_MAKE) elapsed 2> /dev/null > $(REPORTS)/elapsed.txt

# The checks fail the target on an unconstrained endpoint, a constraint that
# names nothing, an illegal macro or a loose supply pin.
$(REPORTS)/3_place_summary.txt: $(STAMP_DIR)/checks.sha
	rm -f $@
	$(ORFS_MAKE) run RUN_SCRIPT=$(FRM_ROOT)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

.PHONY: cts
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMP_DIR)/cts.sha
	$(LATE_MAKE) do-cts
	$(ORFS_MAKE) elapsed 2> /dev/null > $(REPORTS)/elapsed.txt

# ---------------------------------------------------------------------------
# Routing and filler cells
# ---------------------------------------------------------------------------

# Routing ends at the filled layout: the ECO stage writes 5_route.odb.
.PHONY: route
route: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_3_fillcell.odb: $(STAMP_DIR)/route.sha
	$(LATE_MAKE) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc
	$(ORFS_MAKE) elapsed 2> /dev/null > $(REPORTS)/elapsed.txt

# ---------------------------------------------------------------------------
# Post-route ECO
# ---------------------------------------------------------------------------

include $(FRM_ROOT)/tools/eco.mk

ECO_SETTINGS   = $(ROUTE_SETTINGS) $(FRM_ROOT)/flow/config_eco.mk $(FRM_ROOT)/tools/eco.mk
ECO_SCRIPTS    = $(addprefix $(FRM_ROOT)/flow/,eco.tcl repair.tcl)
ECO_SDC        = $(FLOW_SDC) $(SHIFT_SDC)
ECO_MAKE       = $(ORFS_MAKE) DESIGN_CONFIG=$(FRM_ROOT)/flow/config_eco.mk \
                 ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)"

$(eval $(call content_stamp,eco,$(RESULTS)/5_3_fillcell.odb $(ECO_SDC) $(ECO_SETTINGS) $(ECO_SCRIPTS),,$(RESULTS)/5_3_fillcell.odb))

# One ECO run: input, output, report folder, log folder and log name.
define eco_run
	mkdir -p $(3) $(4)
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_REPORTS=$(3) \
	$(if $(wildcard /usr/bin/time),/usr/bin/time -v -o $(3)/$(5)_time.txt) \
	$(ECO_MAKE) LOG_DIR=$(4) run RUN_SCRIPT=$(FRM_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(5)
endef

.PHONY: eco
eco: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMP_DIR)/eco.sha
	rm -f $@
	$(call eco_run,$(RESULTS)/5_3_fillcell.odb,$@,$(REPORTS),$(BUILD_DIR)/logs/asap7/frm/base,5_4_eco)

# The ECO must repair a copy of the filled layout with a few hold and
# setup misses, and route it again without a violation.
ECO_BAD_CASE   = $(FRM_ROOT)/tests/cases/eco_bad
ECO_BAD_DIR    = $(BUILD_DIR)/eco_bad

.PHONY: eco-bad
eco-bad: $(RESULTS)/5_3_fillcell.odb
	rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	BAD_SOURCE=$(RESULTS)/5_3_fillcell.odb BAD_DB=$(ECO_BAD_DIR)/5_3_fillcell.odb \
	$(ECO_MAKE) LOG_DIR=$(ECO_BAD_DIR) run RUN_SCRIPT=$(ECO_BAD_CASE)/break.tcl RUN_LOG_NAME_STEM=break > /dev/null
	@grep "^before:\|^after:" $(ECO_BAD_DIR)/break.log
	$(call eco_run,$(ECO_BAD_DIR)/5_3_fillcell.odb,$(ECO_BAD_DIR)/5_route.odb,$(ECO_BAD_DIR),$(ECO_BAD_DIR),5_4_eco) > /dev/null
	@cat $(ECO_BAD_DIR)/5_4_eco.txt
	@awk '/^Worst before/ { bad = $$4 < 0 && $$7 < 0 } END { exit !bad }' $(ECO_BAD_DIR)/5_4_eco.txt \
	    || { echo "missed: the bad layout had no setup and hold miss"; exit 1; }
	@grep -q "^PASS:" $(ECO_BAD_DIR)/5_4_eco.txt || { echo "missed: the ECO did not pass"; exit 1; }
	@echo "bad layout repaired and routed again without a violation"

# ---------------------------------------------------------------------------
# Final database, DEF and GDS
# ---------------------------------------------------------------------------

.PHONY: final
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMP_DIR)/final.sha
	$(LATE_MAKE) do-final
	$(LATE_MAKE) do-gds
	$(ORFS_MAKE) elapsed 2> /dev/null > $(REPORTS)/elapsed.txt

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

.PHONY: place-image
place-image: $(BUILD_DIR)/frm_place.png

$(BUILD_DIR)/frm_place.png: $(RESULTS)/3_place.odb $(FRM_ROOT)/flow/image.tcl
	IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_FILE=$@ \
	LEF_FILES="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -exit $(FRM_ROOT)/flow/image.tcl

# The routed picture for the README
.PHONY: route-image
route-image: $(BUILD_DIR)/frm_route.png

$(BUILD_DIR)/frm_route.png: $(RESULTS)/6_final.gds $(FRM_ROOT)/flow/route_image.tcl
	IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_FILE=$@ \
	LEF_FILES="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -exit $(FRM_ROOT)/flow/route_image.tcl

# ---------------------------------------------------------------------------
# Checks on a bad case
# ---------------------------------------------------------------------------

# The placed checks must fail on a database with overlapping SRAMs and a
# loose supply pin, read with a constraint that names nothing and an
# output without a delay.
BAD_CASE = $(FRM_ROOT)/tests/cases/flow_bad
BAD_DIR  = $(BUILD_DIR)/checks_bad

.PHONY: place-checks-bad
place-checks-bad: $(RESULTS)/3_place.odb
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	CHECK_SOURCE_DB=$(RESULTS)/3_place.odb CHECK_DB=$(BAD_DIR)/bad.odb \
	$(ORFS_MAKE) run RUN_SCRIPT=$(BAD_CASE)/break.tcl RUN_LOG_NAME_STEM=checks_bad_case > $(BAD_DIR)/break.txt 2>&1
	! CHECK_DB=$(BAD_DIR)/bad.odb CHECK_SDC=$(BAD_CASE)/names.sdc CHECK_REPORTS=$(BAD_DIR) \
	$(ORFS_MAKE) run RUN_SCRIPT=$(FRM_ROOT)/flow/checks.tcl RUN_LOG_NAME_STEM=checks_bad > $(BAD_DIR)/checks.txt 2>&1
	@grep "^FAIL" $(BAD_DIR)/checks.txt
	@for item in sdc/messages sdc/unconstrained macros/overlap placement/legal supply/connected; do \
	    grep -q "^FAIL $$item:" $(BAD_DIR)/checks.txt || { echo "missed: $$item"; exit 1; }; \
	done
	@echo "bad placed case failed as expected"
