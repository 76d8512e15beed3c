# ---------------------------------------------------------------------------
# grt_done.tcl    Repair on global routes and routed timing report
# ---------------------------------------------------------------------------

source $::env(FRM_ROOT)/flow/repair.tcl
source $::env(FRM_ROOT)/flow/timing_report.tcl

# The port budgets follow the routed tree: the constraints are read again
# and find the registers' mean clock arrival on the global routes.
set ::clock_tree_built 1
read_sdc $::env(FRM_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing
write_timing_report $::env(REPORTS_DIR)/5_1_timing_before_repair.txt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

# The wires of the global routes replace the placement estimates. Cells
# that the repairs add or move are routed again incrementally.
global_route -start_incremental

repair_slew_and_load

# On global routes the leaves of clk_core spread by 60 to 70 ps, against
# 15 ps on the placement estimates. The tree is evened out where that
# gains, and the falling-edge registers are set after the mean again.
repair_clock_tree -max_skew 30
align_falling_registers -global_routing
align_sram_clocks -global_routing
estimate_parasitics -global_routing

# Hold cells are weak drivers, and two that drove long wires in an SRAM
# channel broke the slew limit after hold repair.
repair_setup_and_hold $::env(REPORTS_DIR)/5_1_hold_buffers.txt -global_routing
repair_slew_and_load
detailed_placement
global_route -end_incremental

# The incremental routes after repair stopped up to 30 tracks over the
# derated capacity, where a whole route of the same cells ends under 10.
# The nets are routed again as a whole.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

check_placement -verbose

estimate_parasitics -global_routing
write_timing_report $::env(REPORTS_DIR)/5_1_timing.txt
write_guides $::env(RESULTS_DIR)/route.guide
