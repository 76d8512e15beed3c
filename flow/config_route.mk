# ---------------------------------------------------------------------------
# config_route.mk    Routing, fill and final settings of frm_top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# The flow's own repair on global routes is replaced by one that names
# the hold buffers by class.
export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_DIR)grt_prepare.tcl

# The stock 30 rip-up rounds ended with the overflow still falling.
export GLOBAL_ROUTE_ARGS             = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR       = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT  = 5
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)grt_done.tcl

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT  = 5
