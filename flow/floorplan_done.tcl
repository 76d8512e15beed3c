# ---------------------------------------------------------------------------
# floorplan_done.tcl    Supply checks and floorplan DEF
# ---------------------------------------------------------------------------

set grid_check_options {-floorplanning}
source $::env(FRM_ROOT)/flow/supply_check.tcl

write_def $::env(RESULTS_DIR)/2_floorplan.def
