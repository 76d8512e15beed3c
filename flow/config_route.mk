# ---------------------------------------------------------------------------
# config_route.mk    Routing, fill and final settings of frm_top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# The flow's own repair on global routes is replaced by one that names
# the hold buffers by class.
export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_DIR)grt_prepare.tcl

# Over the SRAM row M2 and M4 are blocked, so horizontal wires to the
# channels take M6 alone, and the global routes overflowed there against
# the platform's 25% derate. In run grt1 the detailed router met no
# violation on M6 at 15%, and the last overflows over the west SRAMs
# cleared at 10%.
export M6_ROUTING_ADJUSTMENT         = 0.10

# The stock 30 rip-up rounds ended with the overflow still falling.
export GLOBAL_ROUTE_ARGS             = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR       = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT  = 5
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)grt_done.tcl

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT  = 5
