# ---------------------------------------------------------------------------
# frm_shift.sdc    Scan shift mode constraints
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Shift mode
# ---------------------------------------------------------------------------

# Both test ports are held high, so the clock muxes put scan_clk on both trees
# and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clock pins in shift. Without a value the
# pins reach the clock muxes as untimed data and every search through the
# trees runs through them.
set_case_analysis 0 [get_ports {clk_core clk_fab}]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take a 10% derate each way.
foreach sram {fakeram_256x128 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ---------------------------------------------------------------------------
# Tester ports on scan_clk
# ---------------------------------------------------------------------------

set tester_outside [at_mean_arrival scan_clk]

set tester_inputs [get_ports {rx_* fab_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* scan_in*}]
set tester_outputs [get_ports {fab_data* fab_valid* fab_sop* fab_eop* fab_err* fab_empty* fab_chan* ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]

set_input_delay  {*}$tester_outside -max 3000 $tester_inputs
set_input_delay  {*}$tester_outside -min 40   $tester_inputs
set_output_delay {*}$tester_outside -max 3000 $tester_outputs
set_output_delay {*}$tester_outside -min -40  $tester_outputs

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset meets only the first stages of its synchronizers, so it is
# bounded as in functional mode and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
