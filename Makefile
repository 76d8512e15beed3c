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
include scripts/mutant_proof.mk
include flow/views.mk
include scripts/eco_signoff.mk
include flow/frm_1100.mk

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

CI_STEPS = model-test \
           signoff-function \
           reset-xcheck \
           reset-xcheck-bad \
           cell-targets-bad \
           unit-size-bad \
           place \
           equiv \
           equiv-bad \
           check-floorplan \
           check-floorplan-bad \
           place-checks-bad \
           signoff-early \
           eco-model-test \
           eco-function \
           eco-reset-xcheck \
           eco-reset-xcheck-bad \
           eco-flag-mutants

.PHONY: test
test:
	scripts/run_steps.sh $(CI_STEPS)

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Rebuilds the level to GDS, runs the sign-off command with its record,
# then the project's own target checks, each beside its bad case, and
# writes the hand-off views. Revision 1.1 follows in the same way on the
# layout of its ECO stage. Every step runs; any failure fails the target.
OWN_CHECKS = reset-xcheck reset-xcheck-bad scan-sim scan-sim-bad \
             clock-measure clock-measure-bad hold-report hold-report-bad \
             cell-targets cell-targets-bad check-floorplan \
             slice-proof slice-proof-bad mutant-proof mutant-proof-bad eco-bad \
             layout-views view-corners-bad

.PHONY: signoff signoff-run signoff-own
signoff: final
	scripts/run_steps.sh signoff-run signoff-own signoff-$(ECO_NAME)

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
