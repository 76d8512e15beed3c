# ---------------------------------------------------------------------------
# frm_1100.mk    The 1,100 MHz grade: sources, layout and checks
# ---------------------------------------------------------------------------

GRADE_NAME      ?= frm_1100
GRADE_BUILD     ?= build/$(GRADE_NAME)
GRADE_BUILD_DIR := $(abspath $(GRADE_BUILD))
GRADE_SRC        = $(GRADE_BUILD)/src
GRADE_SDC        = constraints/frm_1100_func.sdc
GRADE_SHIFT_SDC  = constraints/frm_shift.sdc
GRADE_CORES     ?= 8

# The testbench's clock periods and the timing targets of the grade in ns.
# The testbench makes its clocks in steps of 1 ps and counts clk_core edges
# from the time and its period, so it runs at 0.908 ns, the nearest period
# under the target whose half is a whole picosecond. At 0.909 ns the half
# period of 454.5 ps is rounded and the edge count drifts by one edge in
# about 900.
GRADE_PERIODS    = clk_core=0.908:0.909 clk_fab=1.816:1.818

# Revision 1.1 is the grade's function, and its patches come first. The
# grade's own changes, where it has any, follow from grade/.
GRADE_PATCHES    = $(ECO_PATCHES) $(sort $(wildcard $(FRM_ROOT)/grade/*.patch))
GRADE_SOURCES    = $(sort $(shell find rtl tb model tests/cases -type f -not -name '*.pyc') design.json $(GRADE_PATCHES))

$(eval $(call content_stamp,$(GRADE_NAME)_source,$(GRADE_SOURCES) $(FRM_ROOT)/scripts/design_file.py,$(GRADE_BUILD) $(GRADE_SDC) $(GRADE_PERIODS)))

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The copy is made as that of revision 1.1, and its design file gets the
# grade's clock periods and constraints.
.PHONY: $(GRADE_NAME)-source
$(GRADE_NAME)-source: $(GRADE_SRC)/design.json

$(GRADE_SRC)/design.json: $(STAMP_DIR)/$(GRADE_NAME)_source.sha
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)/tests
	cp -r rtl tb model design.json $(GRADE_SRC)/
	cp -r tests/cases $(GRADE_SRC)/tests/
	find $(GRADE_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(GRADE_PATCHES); do \
	    patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#^\(-f \)\?\(rtl\|tb\)/#\1$(GRADE_SRC)/\2/#' \
	    $(GRADE_SRC)/rtl/files.f $(GRADE_SRC)/rtl/sim_files.f $(GRADE_SRC)/tb/frm_tb.f
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(GRADE_SRC)/\1/#' $(GRADE_SRC)/design.json
	$(PYTHON) $(FRM_ROOT)/scripts/design_file.py --sdc $(GRADE_SDC) $(GRADE_SRC)/design.json $(GRADE_PERIODS)
	@echo "$(GRADE_NAME): $(words $(GRADE_PATCHES)) patches applied in $(GRADE_SRC)"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The flow of release 1.0 runs in the grade's build folder on the grade's
# sources and constraints. Each target below is that of the flow.
GRADE_MAKE       = $(MAKE) --no-print-directory \
                   BUILD=$(GRADE_BUILD) \
                   RTL_FILE_LIST=$(GRADE_SRC)/rtl/files.f \
                   FLOW_SDC=$(GRADE_SDC) \
                   SHIFT_SDC=$(GRADE_SHIFT_SDC) \
                   NUM_CORES=$(GRADE_CORES)

GRADE_STAGES     = synth floorplan place cts route eco final place-image route-image unit-size
GRADE_TARGETS    = $(addprefix $(GRADE_NAME)-,$(GRADE_STAGES))

.PHONY: $(GRADE_TARGETS)
$(GRADE_TARGETS): $(GRADE_NAME)-%: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) $*

GRADE_RESULTS    = $(GRADE_BUILD_DIR)/results/asap7/frm/base
GRADE_REPORTS    = $(GRADE_BUILD_DIR)/reports/asap7/frm/base

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# The checks of release 1.0 run on the grade's final layout and sources,
# with the grade's period in the reset run and the multicycle hold's
# register count in the hold report. The new checks follow: stitched
# order, flush of every chain, pins and outline against release 1.1, the
# phase enable after resets that end in either half of the clk_fab period,
# the registers named as phase enable copies against the checker's list,
# and the survivor proofs on the grade's sources. The bad cases of the
# checks of release 1.0 judge the checks and run there.
GRADE_CHECK_MAKE = $(GRADE_MAKE) \
                   VERIFY_STAGE=6_final \
                   FLOORPLAN_DEF=$(GRADE_RESULTS)/6_final.def \
                   FLOORPLAN_CHAINS=$(GRADE_REPORTS)/scan_chains.txt \
                   XCHECK_ARGS=+period_ns=0.909 \
                   HOLD_REPORT_ARGS=--exception-count \
                   PROOF_ROOT=$(GRADE_SRC) \
                   PHASE_RTL_LIST=$(GRADE_SRC)/rtl/files.f \
                   LEF_UNDER_CHECK=$(GRADE_BUILD_DIR)/views/frm_top.lef

GRADE_CHECKS     = reset-xcheck scan-sim scan-order scan-order-bad scan-flush scan-flush-bad \
                   clock-measure hold-report hold-count-bad cell-targets check-floorplan \
                   layout-views lef-compare lef-compare-bad phase-runs phase-runs-bad \
                   phase-copies phase-copies-bad equiv
GRADE_CHECK_STEPS = $(addprefix $(GRADE_NAME)-,$(GRADE_CHECKS))

.PHONY: $(GRADE_CHECK_STEPS)
$(GRADE_CHECK_STEPS): $(GRADE_NAME)-%: $(GRADE_SRC)/design.json
	$(GRADE_CHECK_MAKE) $*

# The survivor proofs on the grade's sources. They run in a lane of their
# own beside the sign-off, so they take the sources as made before the lane
# started and never make them again.
GRADE_PROOFS     = $(addprefix $(GRADE_NAME)-,slice-proof mutant-proof)

.PHONY: $(GRADE_PROOFS)
$(GRADE_PROOFS): $(GRADE_NAME)-%:
	$(GRADE_CHECK_MAKE) $*

# Floorplan and scan targets on the placed layout, for CI
.PHONY: $(GRADE_NAME)-placed-floorplan
$(GRADE_NAME)-placed-floorplan: $(GRADE_NAME)-place
	$(GRADE_MAKE) FLOORPLAN_DEF=$(GRADE_RESULTS)/3_place.def FLOORPLAN_CHAINS=$(GRADE_REPORTS)/scan_chains.txt check-floorplan

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

GRADE_CONFIG     = signoff/$(GRADE_NAME).toml

.PHONY: signoff-$(GRADE_NAME) signoff-run-$(GRADE_NAME) signoff-own-$(GRADE_NAME) $(GRADE_NAME)-signoff-early \
        $(GRADE_NAME)-function
signoff-$(GRADE_NAME): $(GRADE_NAME)-final
	scripts/run_steps.sh signoff-run-$(GRADE_NAME) signoff-own-$(GRADE_NAME)

signoff-run-$(GRADE_NAME):
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/$(GRADE_NAME)

signoff-own-$(GRADE_NAME):
	scripts/run_steps.sh $(GRADE_CHECK_STEPS)

# Function checks of the grade's design file, whose testbench runs at the
# grade's period. Coverage and mutants are those of revision 1.1, whose
# sources the grade shares.
$(GRADE_NAME)-function: $(GRADE_SRC)/design.json
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(GRADE_NAME)_function

# Constraints and taps on the placed layout
$(GRADE_NAME)-signoff-early: $(GRADE_NAME)-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/$(GRADE_NAME)_early

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

.PHONY: $(GRADE_NAME)-views
$(GRADE_NAME)-views: $(GRADE_NAME)-final
	$(GRADE_CHECK_MAKE) layout-views
