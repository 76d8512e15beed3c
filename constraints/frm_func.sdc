# ---------------------------------------------------------------------------
# frm_func.sdc    Functional mode constraints
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Sign-off names its mode and holds the test ports. Synthesis and layout read
# this file with test_mode and scan_en free, so that the flow also repairs hold
# on the shift paths and at the scan ports.
set test_ports_held [info exists ::env(SIGNOFF_MODE)]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# clk_core and clk_fab come from one PLL with rising edges aligned at the pins.
create_clock -name clk_core -period 1000 -waveform {0 500}  [get_ports clk_core]
create_clock -name clk_fab  -period 2000 -waveform {0 1000} [get_ports clk_fab]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold  10 [get_clocks clk_fab]

# ---------------------------------------------------------------------------
# Functional mode
# ---------------------------------------------------------------------------

if {$test_ports_held} {
    # Both test ports are held low, so the clock muxes pass clk_core and
    # clk_fab and every scan flop takes its data input.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    # scan_clk is held in functional operation, so it reaches the clock muxes
    # as a constant and not as untimed data.
    set_case_analysis 0 [get_ports scan_clk]
}

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

# A timing view for integration is written without input drivers, since a
# driver on a clock port would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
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
# Input lanes on clk_core
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]
set rx_inputs    [get_ports rx_*]

set_input_delay {*}$core_outside -max 400 $rx_inputs
set_input_delay {*}$core_outside -min 40  $rx_inputs

# ---------------------------------------------------------------------------
# Output stream on clk_fab
# ---------------------------------------------------------------------------

set fab_outside [at_mean_arrival clk_fab]
set fab_outputs [get_ports {fab_data* fab_valid* fab_sop* fab_eop* fab_err* fab_empty* fab_chan*}]

set_input_delay  {*}$fab_outside -max 1200 [get_ports fab_ready]
set_input_delay  {*}$fab_outside -min 40   [get_ports fab_ready]
set_output_delay {*}$fab_outside -max 800  $fab_outputs
set_output_delay {*}$fab_outside -min -40  $fab_outputs

# ---------------------------------------------------------------------------
# AHB-Lite on clk_fab
# ---------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay  {*}$fab_outside -min 40   $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min -40  $ahb_outputs

# ---------------------------------------------------------------------------
# Test ports on clk_core
# ---------------------------------------------------------------------------

# The scan flops check their scan inputs in every mode, so the scan ports keep
# a budget on clk_core here as well as on scan_clk in shift mode.
set_input_delay  {*}$core_outside -max 400 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 40  [get_ports scan_in*]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min -40 [get_ports scan_out*]

# Flow targets for the free test ports
if {!$test_ports_held} {
    set test_selects [get_ports {scan_en test_mode}]

    set_input_delay {*}$core_outside -max 400 $test_selects
    set_input_delay {*}$core_outside -min 40  $test_selects

    # The test ports change only between scan_clk cycles, so their paths take
    # the shift period of ten clk_core cycles, with hold on the launching
    # edge.
    set_multicycle_path -setup 10 -start -from $test_selects
    set_multicycle_path -hold  9  -start -from $test_selects
}

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset meets only the first stages of its synchronizers, one in each
# domain, so it is bounded to the period of its own clock and has no hold
# check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# ---------------------------------------------------------------------------
# clk_core and clk_fab crossings
# ---------------------------------------------------------------------------

# Crossing registers by name, and an error where none match
proc crossing_registers {pattern} {
    set found {}
    foreach cell [all_registers -cells -edge_triggered -rise_clock clk_core] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no rising-edge clk_core register matches $pattern"
    }
    return $found
}

# Transfer registers by name. An xfer_core_ register changes only under the
# frm_phase enable and is never cleared by a reset, so its output never moves
# on an aligned edge. An xfer_fab_ register takes clk_fab data only under that
# enable. Launch-side bits that a reset clears, and the phase sampler, must
# not carry these names, so that they keep their hold checks. Assertions in
# the RTL check that every transfer enable fires in that phase alone.
set core_launch [crossing_registers *xfer_core_*]
set fab_capture [crossing_registers *xfer_fab_*]

# Each transfer is launched or captured on the clk_core edge in the middle of
# the clk_fab period, so its hold check moves back one clk_core cycle.
set_multicycle_path -hold 1 -start -from $core_launch -to [get_clocks clk_fab]
set_multicycle_path -hold 1 -end   -from [get_clocks clk_fab] -to $fab_capture
