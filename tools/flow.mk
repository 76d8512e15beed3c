# ---------------------------------------------------------------------------
# flow.mk    Tool names and options for the layout flow
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
SYNTH_EXE     ?= gatesyn
PNR_EXE       ?= /usr/local/bin/laypnr
VIEWER_EXE    ?= openroad

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_SCRIPT  ?= $(FRM_ROOT)/tools/synth.tcl
SYNTH_RUN      = $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run_record.json $(SYNTH_SCRIPT)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

# The stock flow runs on the place-and-route tool and takes the netlist
# from synthesis as it stands.
ORFS_TOOLS     = OPENROAD_EXE=$(PNR_EXE)

# ---------------------------------------------------------------------------
# Timing and pictures
# ---------------------------------------------------------------------------

# A session of the project's own checks on a DEF: threads, script.
timing_run     = $(PNR_EXE) -threads $(1) -no_init -exit $(2)
