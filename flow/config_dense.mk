# ---------------------------------------------------------------------------
# config_dense.mk    Layout settings of the dense derivative (frm_dense)
# ---------------------------------------------------------------------------

# The settings of release 1.0 hold but for those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# 60% of the synthesized cells and SRAMs of revision 1.1 on the row and
# site grid: 477 rows of 0.270 um and 4,782 sites of 0.054 um, with the
# core margins of release 1.0 (4.050 um west, 3.942 um east, 2.160 um
# south and north). The die is exactly 2:1.
export DIE_AREA                      = 0 0 266.220 133.110
export CORE_AREA                     = 4.050 2.160 262.278 130.950

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Spare cell clusters go onto the rows after the first global placement,
# before the chains are stitched, so that their flops join the chains.
export SPARE_CELLS_TCL               = $(FLOW_DIR)spare_cells.tcl

# The channels' upper halves, beside the SRAMs' control and upper write-data
# pins, take cells to 40% at most. On the first placement the channels
# stood at 54 to 58% of their rows, and the global routes overflowed in the
# upper half of the channel of SRAMs 2 and 3.
export CHANNEL_TOP_DENSITY           = 40

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# The band under the SRAM row is 37 um high against 51 um in release 1.0,
# so more of the wires between the channels cross over the row, where M6
# is the only horizontal layer. It keeps its full capacity here.
export M6_ROUTING_ADJUSTMENT         = 0
