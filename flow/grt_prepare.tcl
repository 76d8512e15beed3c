# ---------------------------------------------------------------------------
# grt_prepare.tcl    Routing capacity over the SRAM row
# ---------------------------------------------------------------------------

# Over the SRAM row M2 and M4 are blocked, so horizontal wires to the
# channels take M6 alone, and the global routes overflowed there against
# the platform's 25% derate. In run grt1 the detailed router met no
# violation on M6 at 15%, and the last overflows over the west SRAMs
# cleared at 10%.
set_global_routing_layer_adjustment M6 0.10
