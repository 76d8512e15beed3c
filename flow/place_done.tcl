# ---------------------------------------------------------------------------
# place_done.tcl    Supply checks, placed DEF and netlist
# ---------------------------------------------------------------------------

# Buffers from placement repair join the supply nets here.
global_connect

set grid_check_options {}
source $::env(FRM_ROOT)/flow/supply_check.tcl

# DEF takes no placement blockage that is both soft and partial, so the
# placed DEF is written without the partial ones, which the database keeps
# until routing is done.
set block [ord::get_db_block]
set partial {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
        odb::dbBlockage_destroy $blockage
    }
}

write_def $::env(RESULTS_DIR)/3_place.def

foreach entry $partial {
    lassign $entry x1 y1 x2 y2 density
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    $blockage setMaxDensity $density
}

# The stitched netlist for the equivalence check, without the taps, which
# have no function.
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
