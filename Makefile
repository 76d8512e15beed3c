# ---------------------------------------------------------------------------
# Makefile    Build, test and sign-off of Sagamore-FRM
# ---------------------------------------------------------------------------

SHELL := /bin/bash

.PHONY: all
all: place

include flow/flow.mk
include eco/eco.mk
include tools/equiv.mk
include model/model.mk
include model/murphi/model.mk
include scripts/floorplan.mk
include scripts/signoff.mk
include scripts/grade_checks.mk
include scripts/mutant_proof.mk
include scripts/phase_runs.mk
include flow/views.mk
include scripts/eco_signoff.mk
include flow/frm_1100.mk
include flow/frm_dense.mk
include flow/frm_dense_eco1.mk
include flow/frm_dense_rev13.mk
include scripts/spare_checks.mk

SIGNOFF_CONFIG ?= signoff/frm.toml
ECO_CONFIG     ?= signoff/frm_$(ECO_NAME).toml
SIGNOFF_OUT    ?= build/signoff
SIGNOFF_CORES  ?= 8
PLACED_DEF      = $(RESULTS)/3_place.def

# ---------------------------------------------------------------------------
# Sign-off checks in CI
# ---------------------------------------------------------------------------

# Function checks need only the sources.
.PHONY: signoff-function signoff-early
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Three lanes run side by side: the function checks of revisions 1.0 and
# 1.1; the layouts of release 1.0, the dense derivative and revision 1.3 on
# its floorplan through placement, with the early sign-off of revision 1.1
# on its synthesized netlist; and the grade's, followed by revision 1.3's
# model, function checks with coverage and mutants, reset simulation and
# drain of unaligned packets with its bad case.
# Each lane keeps to its own sources and build folders, and the patched
# copies are made before any starts.
CI_FUNCTION_STEPS = model-test \
                    signoff-function \
                    reset-xcheck \
                    reset-xcheck-bad \
                    eco-model-test \
                    eco-function \
                    eco-reset-xcheck \
                    eco-reset-xcheck-bad \
                    eco-flag-mutants

CI_LAYOUT_STEPS   = cell-targets-bad \
                    unit-size-bad \
                    place \
                    equiv \
                    equiv-bad \
                    check-floorplan \
                    check-floorplan-bad \
                    place-checks-bad \
                    signoff-early \
                    $(DENSE_NAME)-place \
                    $(DENSE_NAME)-placed-floorplan \
                    $(DENSE_NAME)-utilization-bad \
                    $(DENSE_NAME)-equiv \
                    $(DENSE_NAME)-signoff-early \
                    $(ECO_NAME)-signoff-early \
                    $(REVISION_NAME)-place \
                    $(REVISION_NAME)-placed-floorplan \
                    $(REVISION_NAME)-equiv \
                    $(REVISION_NAME)-signoff-early

CI_GRADE_STEPS    = $(GRADE_NAME)-function \
                    $(GRADE_NAME)-place \
                    $(GRADE_NAME)-equiv \
                    $(GRADE_NAME)-placed-floorplan \
                    $(GRADE_NAME)-signoff-early \
                    $(GRADE_NAME)-phase-runs \
                    $(GRADE_NAME)-phase-runs-bad \
                    $(GRADE_NAME)-phase-copies \
                    $(GRADE_NAME)-phase-copies-bad \
                    $(REVISION_NAME)-model-test \
                    $(REVISION_NAME)-function \
                    $(REVISION_NAME)-reset-xcheck \
                    $(REVISION_NAME)-drain-lengths \
                    $(REVISION_NAME)-drain-lengths-bad

.PHONY: test test-function test-layout test-grade
test: $(ECO_SRC)/design.json $(GRADE_SRC)/design.json $(DENSE_SRC)/design.json $(REVISION_SRC)/design.json
	$(MAKE) --no-print-directory -j 3 --output-sync=target test-function test-layout test-grade

test-function:
	MAKEFLAGS= scripts/run_steps.sh $(CI_FUNCTION_STEPS)

test-layout:
	MAKEFLAGS= scripts/run_steps.sh $(CI_LAYOUT_STEPS)

test-grade:
	MAKEFLAGS= scripts/run_steps.sh $(CI_GRADE_STEPS)

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Rebuilds every level to GDS and runs the sign-off command with its record
# and the project's own checks, each beside its bad case: release 1.0, then
# revision 1.1 on the layout of its ECO stage, the 1,100 MHz grade and the
# dense derivative, then revision 1.3 laid out on the derivative's
# floorplan. The property checks of the mutant survivors, on the sources
# of 1.0 and on the grade's, run in a second lane beside them, and those on
# the derivative's sources and on the revision 1.3 copy in a third, since
# each set takes most of an hour on three threads. Every step runs; any
# failure fails the target.
OWN_CHECKS = reset-xcheck reset-xcheck-bad scan-sim scan-sim-bad \
             clock-measure clock-measure-bad hold-report hold-report-bad \
             cell-targets cell-targets-bad check-floorplan eco-bad \
             layout-views view-corners-bad

PROOF_STEPS = slice-proof slice-proof-bad mutant-proof mutant-proof-bad $(GRADE_PROOFS)

.PHONY: signoff signoff-levels signoff-proofs signoff-proofs-dense signoff-run signoff-own
signoff: final $(GRADE_SRC)/design.json $(DENSE_SRC)/design.json $(REVISION_SRC)/design.json
	$(MAKE) --no-print-directory -j 3 --output-sync=target signoff-levels signoff-proofs signoff-proofs-dense

signoff-levels:
	MAKEFLAGS= scripts/run_steps.sh signoff-run signoff-own signoff-$(ECO_NAME) signoff-$(GRADE_NAME) \
	    signoff-$(DENSE_NAME) signoff-$(REVISION_NAME)

signoff-proofs:
	MAKEFLAGS= scripts/run_steps.sh $(PROOF_STEPS)

signoff-proofs-dense:
	MAKEFLAGS= scripts/run_steps.sh $(DENSE_PROOFS) $(REVISION_PROOFS)

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/frm

signoff-own:
	scripts/run_steps.sh $(OWN_CHECKS)

# Revision 1.1 alone. Its run adds its own rows to the record beside those
# of release 1.0.
.PHONY: signoff-$(ECO_NAME) signoff-run-$(ECO_NAME) signoff-own-$(ECO_NAME)
signoff-$(ECO_NAME): $(ECO_NAME)-final
	scripts/run_steps.sh signoff-run-$(ECO_NAME) signoff-own-$(ECO_NAME)

signoff-run-$(ECO_NAME):
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/frm_$(ECO_NAME)

signoff-own-$(ECO_NAME):
	scripts/run_steps.sh $(ECO_CHECK_STEPS)
