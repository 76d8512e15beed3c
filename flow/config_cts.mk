# ---------------------------------------------------------------------------
# config_cts.mk    Clock tree and timing repair settings of frm_top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# From the clock tree on, the flow times the slow and the fast corner
# (CORNERS is set by the make targets). The SRAMs have one view, read into
# both.
export SLOW_LIB_FILES                = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The skew bound leaves half of the 80 ps limit for routing and for the SRAM
# clock pins. A 70 ps slew at the slow
# corner gives about 50 ps at the typical one, under the kit's 60 ps. The
# clock muxes stay single, so each tree keeps one root, and SLVT buffers
# keep the insertion of the larger clk_core tree under 350 ps.
export PRE_CTS_TCL                   = $(FLOW_DIR)cts_prepare.tcl
export CTS_ARGS                      = -max_skew 40 -max_slew 70 -no_gate_clones \
                                       -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                                  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(FLOW_DIR)cts_done.tcl

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Estimated wires after the tree read hold within a few ps of extraction on
# short paths, and the 10 ps hold uncertainty already stands in the
# constraints. A further 10 ps covers the estimate and the routing detours.
export SETUP_SLACK_MARGIN            = 0
export HOLD_SLACK_MARGIN             = 10
export PORT_HOLD_MARGIN              = 35
