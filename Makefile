# ---------------------------------------------------------------------------
# Makefile    Build, test and sign-off of Sagamore-FRM
# ---------------------------------------------------------------------------

SHELL := /bin/bash

.PHONY: all
all: place

include flow/flow.mk
include tools/equiv.mk
include model/model.mk
include model/murphi/model.mk
include scripts/floorplan.mk
include scripts/signoff.mk
include flow/views.mk

SIGNOFF_CONFIG ?= signoff/frm.toml
SIGNOFF_OUT    ?= build/signoff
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
           place \
           equiv \
           equiv-bad \
           check-floorplan \
           check-floorplan-bad \
           place-checks-bad \
           signoff-early

.PHONY: test
test:
	scripts/run_steps.sh $(CI_STEPS)

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Rebuilds the level to GDS, then runs the sign-off command and the
# project's own target checks.
.PHONY: signoff
signoff: final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/frm
	scripts/run_steps.sh clock-measure hold-report cell-targets scan-sim
