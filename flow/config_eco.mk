# ---------------------------------------------------------------------------
# config_eco.mk    Post-route ECO settings of frm_top
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# The ECO times the three sign-off corners. The SRAMs have one view, read
# into each.
export SS_LIB_FILES                  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TT_LIB_FILES                  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES                  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------

# Slack in ps beyond the constraints, which already hold the uncertainty,
# and the share of each slew, load and fanout limit kept in hand. Hold
# keeps 10 ps, as the repair after the tree aims for, since the fast
# corner ends below it after routing.
export ECO_SETUP_MARGIN              = 5
export ECO_HOLD_MARGIN               = 10
export ECO_LIMIT_MARGIN              = 5

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The ECO keeps the logic as it stands: no pin swaps, no copies of gates
# and no buffer taken out, port buffers included.
export SKIP_PIN_SWAP                 = 1
export SKIP_GATE_CLONING             = 1
export SKIP_BUFFER_REMOVAL           = 1
