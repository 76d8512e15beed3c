# ---------------------------------------------------------------------------
# grt_prepare.tcl    Routing capacity over the SRAM row
# ---------------------------------------------------------------------------

# Over the SRAM row M2 and M4 are blocked, so horizontal wires to the
# channels take M6 alone, and the global routes overflowed there by one
# track on about 110 edges against the platform's 25% derate. The detailed
# router needed five passes for the whole design, so M6 gets 15%.
set_global_routing_layer_adjustment M6 0.15

