# ---------------------------------------------------------------------------
# config.mk    Layout settings of frm_top for the asap7 flow
# ---------------------------------------------------------------------------

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# ---------------------------------------------------------------------------
# Design and libraries
# ---------------------------------------------------------------------------

export DESIGN_NAME                   = frm_top
export DESIGN_NICKNAME               = frm
export PLATFORM                      = asap7

export SYNTH_NETLIST_FILES           = $(FRM_NETLIST)
export SDC_FILE                      = $(FRM_SDC)

export ASAP7_USE_VT                  = LVT RVT SLVT
export CORNER                        = WC

export ADDITIONAL_LEFS               = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                       $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS               = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                       $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# The platform bars every *xp* cell. The same small cells stay barred, but
# for the hold cells HB1xp67 to HB4xp67, which hold repair needs. Flops
# without a scan twin are barred too, so that every flop can be swapped.
override export DONT_USE_CELLS       = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* \
                                       INVxp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* \
                                       O*xp*_ASAP7* X*xp*_ASAP7* \
                                       DFFHQx4_* DFFLQx4_* DFFASRHQN*

# Synthesis adds no scan flop, infers no clock gate and leaves the hold
# cells to layout.
export SYNTH_DONT_USE_CELLS          = $(DONT_USE_CELLS) SDF* ICG* HB*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline frozen with the RTL: 50% of the synthesized cell and macro area
# (19,969 um2), on the row and site grid. The die is exactly 2:1 and the
# core within 0.3% of it.
export DIE_AREA                      = 0 0 290.520 145.260
export CORE_AREA                     = 4.050 2.160 286.578 143.100
export PRE_FLOORPLAN_TCL             = $(FLOW_DIR)dont_use.tcl
export FOOTPRINT_TCL                 = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL            = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL           = $(FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO              = 2 2
export MACRO_ROWS_HALO_X             = 2
export MACRO_ROWS_HALO_Y             = 2
export TAPCELL_TCL                   = $(FLOW_DIR)tapcell.tcl
export PDN_TCL                       = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL                  = $(FLOW_DIR)floorplan_done.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)dont_use.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)dont_use.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)place_done.tcl
export BUFFER_PORTS_ARGS             = -buffer_cell BUFx2_ASAP7_75t_R
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
# The last global-route overflows sat in the channel of SRAMs 0 and 1,
# where the write-data muxes of both slices stood at 55 to 65% density
# beside the SRAM pins. One site of padding in global placement spreads
# them, and detailed placement packs without it.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M7

# ---------------------------------------------------------------------------
# Clock tree, routing and final stages
# ---------------------------------------------------------------------------

# Their settings stand in files of their own, so that a change there
# restarts the flow at the clock tree or at routing, not at the floorplan.
include $(FLOW_DIR)config_cts.mk
include $(FLOW_DIR)config_route.mk
