# ---------------------------------------------------------------------------
# grt_prepare.tcl    Routing capacity over the SRAM row
# ---------------------------------------------------------------------------

# M6 is the only horizontal layer over the SRAM row, and its derate is
# set with the route settings.
set_global_routing_layer_adjustment M6 $::env(M6_ROUTING_ADJUSTMENT)
