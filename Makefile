# ---------------------------------------------------------------------------
# Makefile    Build, test and sign-off of Sagamore-FRM
# ---------------------------------------------------------------------------

SHELL := /bin/bash

.PHONY: all
all: place

include flow/flow.mk
include model/model.mk
include model/murphi/model.mk
include scripts/floorplan.mk
