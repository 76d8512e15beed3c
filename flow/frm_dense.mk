# ---------------------------------------------------------------------------
# frm_dense.mk    The dense derivative: sources, layout and checks
# ---------------------------------------------------------------------------

DENSE_NAME      ?= frm_dense
DENSE_BUILD     ?= build/$(DENSE_NAME)
DENSE_BUILD_DIR := $(abspath $(DENSE_BUILD))
DENSE_SRC        = $(DENSE_BUILD)/src
DENSE_CONFIG     = $(FRM_ROOT)/flow/config_dense.mk
DENSE_SDC        = constraints/frm_func.sdc
DENSE_SHIFT_SDC  = constraints/frm_shift.sdc
DENSE_CORES     ?= 8
DENSE_FUNCTION_CORES ?= 6

# Revision 1.1 is the derivative's function, and its patches come first.
# The derivative's own changes, where it has any, follow from dense/, and
# a later revision laid out on the derivative's floorplan adds its own.
DENSE_REVISION_PATCHES ?=
DENSE_PATCHES    = $(ECO_PATCHES) $(sort $(wildcard $(FRM_ROOT)/dense/*.patch)) $(DENSE_REVISION_PATCHES)
DENSE_SOURCES    = $(sort $(shell find rtl tb model tests/cases -type f -not -name '*.pyc') design.json $(DENSE_PATCHES))

$(eval $(call content_stamp,$(DENSE_NAME)_source,$(DENSE_SOURCES),$(DENSE_BUILD)))

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The copy is made as that of revision 1.1, whose clocks and constraints
# the derivative keeps.
.PHONY: $(DENSE_NAME)-source
$(DENSE_NAME)-source: $(DENSE_SRC)/design.json

$(DENSE_SRC)/design.json: $(STAMP_DIR)/$(DENSE_NAME)_source.sha
	rm -rf $(DENSE_SRC) && mkdir -p $(DENSE_SRC)/tests
	cp -r rtl tb model design.json $(DENSE_SRC)/
	cp -r tests/cases $(DENSE_SRC)/tests/
	find $(DENSE_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(DENSE_PATCHES); do \
	    patch -d $(DENSE_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#^\(-f \)\?\(rtl\|tb\)/#\1$(DENSE_SRC)/\2/#' \
	    $(DENSE_SRC)/rtl/files.f $(DENSE_SRC)/rtl/sim_files.f $(DENSE_SRC)/tb/frm_tb.f
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(DENSE_SRC)/\1/#' $(DENSE_SRC)/design.json
	@echo "$(DENSE_NAME): $(words $(DENSE_PATCHES)) patches applied in $(DENSE_SRC)"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The flow of release 1.0 runs in the derivative's build folder on its
# sources, with the settings of config_dense.mk. Each target below is that
# of the flow.
DENSE_MAKE       = $(MAKE) --no-print-directory \
                   BUILD=$(DENSE_BUILD) \
                   RTL_FILE_LIST=$(DENSE_SRC)/rtl/files.f \
                   FLOW_CONFIG=$(DENSE_CONFIG) \
                   PLACE_EXTRA_SCRIPTS=$(FRM_ROOT)/flow/spare_cells.tcl \
                   FLOW_SDC=$(DENSE_SDC) \
                   SHIFT_SDC=$(DENSE_SHIFT_SDC) \
                   NUM_CORES=$(DENSE_CORES)

DENSE_STAGES     = synth floorplan place cts route eco final place-image route-image unit-size
DENSE_TARGETS    = $(addprefix $(DENSE_NAME)-,$(DENSE_STAGES))

.PHONY: $(DENSE_TARGETS)
$(DENSE_TARGETS): $(DENSE_NAME)-%: $(DENSE_SRC)/design.json
	$(DENSE_MAKE) $*

DENSE_RESULTS    = $(DENSE_BUILD_DIR)/results/asap7/frm/base
DENSE_REPORTS    = $(DENSE_BUILD_DIR)/reports/asap7/frm/base

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# The checks of release 1.0 run on the derivative's final layout and
# sources, at its 60% starting utilization and with its own outline. The
# multicycle hold's register count goes into the hold report, and the
# stitched order, the flush of every chain, the spare clusters and the
# equivalence of the placed netlist with its spares follow.
DENSE_CHECK_MAKE = $(DENSE_MAKE) \
                   VERIFY_STAGE=6_final \
                   FLOORPLAN_DEF=$(DENSE_RESULTS)/6_final.def \
                   FLOORPLAN_CHAINS=$(DENSE_REPORTS)/scan_chains.txt \
                   FLOORPLAN_CONFIGS="flow/config.mk flow/config_dense.mk" \
                   FLOORPLAN_UTILIZATION=60 \
                   CELL_UTILIZATION=60 \
                   HOLD_REPORT_ARGS=--exception-count \
                   PROOF_ROOT=$(DENSE_SRC) \
                   PHASE_RTL_LIST=$(DENSE_SRC)/rtl/files.f \
                   SPARE_DEF=$(DENSE_RESULTS)/6_final.def

DENSE_CHECKS     = reset-xcheck scan-sim scan-order scan-order-bad scan-flush scan-flush-bad \
                   clock-measure hold-report hold-count-written-bad cell-targets check-floorplan spare-check spare-check-bad \
                   phase-copies layout-views equiv
DENSE_CHECK_STEPS = $(addprefix $(DENSE_NAME)-,$(DENSE_CHECKS)) $(DENSE_NAME)-equiv-final \
                   $(DENSE_NAME)-utilization-bad

.PHONY: $(addprefix $(DENSE_NAME)-,$(DENSE_CHECKS))
$(addprefix $(DENSE_NAME)-,$(DENSE_CHECKS)): $(DENSE_NAME)-%: $(DENSE_SRC)/design.json
	$(DENSE_CHECK_MAKE) $*

# The routed netlist, spares and hold buffers included, proved equal to the
# RTL as well as the placed one
.PHONY: $(DENSE_NAME)-equiv-final
$(DENSE_NAME)-equiv-final: $(DENSE_SRC)/design.json
	$(DENSE_CHECK_MAKE) EQUIV_STAGE=6_final equiv

# Both utilization checks at the derivative's 60% must fail on the outline
# of release 1.0, which its synthesized cells and SRAMs fill to 50%.
.PHONY: $(DENSE_NAME)-utilization-bad
$(DENSE_NAME)-utilization-bad:
	@mkdir -p $(DENSE_BUILD_DIR)/checks
	! $(MAKE) --no-print-directory FLOORPLAN_UTILIZATION=60 check-floorplan > $(DENSE_BUILD_DIR)/checks/floorplan_at_60.txt 2>&1
	! $(MAKE) --no-print-directory CELL_UTILIZATION=60 cell-targets > $(DENSE_BUILD_DIR)/checks/cell_targets_at_60.txt 2>&1
	@grep "utilization/" $(DENSE_BUILD_DIR)/checks/floorplan_at_60.txt $(DENSE_BUILD_DIR)/checks/cell_targets_at_60.txt
	@grep -q "^FAIL utilization/setting:.*target 60)" $(DENSE_BUILD_DIR)/checks/floorplan_at_60.txt \
	    || { echo "missed: the floorplan check passed the 1.0 outline at 60%"; exit 1; }
	@grep -q "^FAIL utilization/start:.*(60% within" $(DENSE_BUILD_DIR)/checks/cell_targets_at_60.txt \
	    || { echo "missed: the cell-target check passed the 1.0 outline at 60%"; exit 1; }
	@echo "both utilization checks failed the 1.0 outline at 60%, as expected"

# The survivor proofs on the derivative's sources. They run in a lane of
# their own beside the sign-off, so they take the sources as made before
# the lane started and never make them again.
DENSE_PROOFS     = $(addprefix $(DENSE_NAME)-,slice-proof mutant-proof)

.PHONY: $(DENSE_PROOFS)
$(DENSE_PROOFS): $(DENSE_NAME)-%:
	$(DENSE_CHECK_MAKE) $*

# Floorplan, pins and spares on the placed layout, with the spares' bad
# case, for CI
.PHONY: $(DENSE_NAME)-placed-floorplan
$(DENSE_NAME)-placed-floorplan: $(DENSE_NAME)-place
	$(DENSE_CHECK_MAKE) FLOORPLAN_DEF=$(DENSE_RESULTS)/3_place.def SPARE_DEF=$(DENSE_RESULTS)/3_place.def \
	    check-floorplan spare-check spare-check-bad

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

DENSE_CONFIG_TOML = signoff/$(DENSE_NAME).toml

# The copy's model, with its vectors and bad cases, and the sign-off
# command's function checks on the copy, for CI
.PHONY: $(DENSE_NAME)-model-test $(DENSE_NAME)-function
$(DENSE_NAME)-model-test: $(DENSE_SRC)/design.json
	$(PYTHON) $(DENSE_SRC)/model/frm_model.py selftest
	$(PYTHON) $(DENSE_SRC)/model/frm_model.py check $(DENSE_SRC)/tests/cases
	$(PYTHON) $(DENSE_SRC)/model/frm_model.py check --reject $(DENSE_SRC)/tests/cases/model_bad
	$(PYTHON) $(DENSE_SRC)/model/gen_vectors.py --seed $(VECTOR_SEED) --output $(DENSE_SRC)/tests/cases --check

$(DENSE_NAME)-function: $(DENSE_SRC)/design.json
	signoff run $(DENSE_CONFIG_TOML) -j $(DENSE_FUNCTION_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/$(DENSE_NAME)_function

.PHONY: signoff-$(DENSE_NAME) signoff-run-$(DENSE_NAME) signoff-own-$(DENSE_NAME) $(DENSE_NAME)-signoff-early
signoff-$(DENSE_NAME): $(DENSE_NAME)-final
	scripts/run_steps.sh signoff-run-$(DENSE_NAME) signoff-own-$(DENSE_NAME)

signoff-run-$(DENSE_NAME):
	signoff run $(DENSE_CONFIG_TOML) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/$(DENSE_NAME)

signoff-own-$(DENSE_NAME):
	scripts/run_steps.sh $(DENSE_CHECK_STEPS)

# Constraints, taps and spares' clocks on the placed layout
$(DENSE_NAME)-signoff-early: $(DENSE_NAME)-place
	signoff run $(DENSE_CONFIG_TOML) --early $(DENSE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/$(DENSE_NAME)_early

# ---------------------------------------------------------------------------
# Views and region densities
# ---------------------------------------------------------------------------

.PHONY: $(DENSE_NAME)-views $(DENSE_NAME)-regions
# The views of release 1.0, and the list of spare cells with their sites
$(DENSE_NAME)-views: $(DENSE_NAME)-final
	$(DENSE_CHECK_MAKE) layout-views
	$(PYTHON) $(FRM_ROOT)/scripts/spare_check.py --def $(DENSE_RESULTS)/6_final.def \
	    --chains $(DENSE_REPORTS)/scan_chains.txt --list $(DENSE_BUILD_DIR)/views/frm_top_spares.txt

$(DENSE_NAME)-regions: $(DENSE_NAME)-place
	$(PYTHON) $(FRM_ROOT)/scripts/region_density.py --def $(DENSE_RESULTS)/3_place.def
