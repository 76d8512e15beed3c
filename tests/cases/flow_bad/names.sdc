# ---------------------------------------------------------------------------
# names.sdc    Flow constraints with a dead name and an open output
# ---------------------------------------------------------------------------

source $::env(SDC_FILE)

set_false_path -to [get_ports fab_no_such_port]
unset_output_delay -clock [get_clocks clk_fab] [get_ports {fab_data[0]}]
