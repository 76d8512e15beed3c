# ---------------------------------------------------------------------------
# place_done.tcl    Supply checks, placed DEF and netlist
# ---------------------------------------------------------------------------

# Buffers from placement repair join the supply nets here.
global_connect

set grid_check_options {}
source $::env(FRM_ROOT)/flow/supply_check.tcl

write_def $::env(RESULTS_DIR)/3_place.def

# The stitched netlist for the equivalence check, without the taps, which
# have no function.
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
