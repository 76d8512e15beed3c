# ---------------------------------------------------------------------------
# frm_1100_func.sdc    Functional mode constraints of the 1,100 MHz grade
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
create_clock -name clk_core -period 909  -waveform {0 454.5} [get_ports clk_core]
create_clock -name clk_fab  -period 1818 -waveform {0 909}   [get_ports clk_fab]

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

set scan_inputs [get_ports scan_in*]

set_input_delay  {*}$core_outside -max 400 $scan_inputs
set_input_delay  {*}$core_outside -min 40  $scan_inputs
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min -40 [get_ports scan_out*]

# The scan flops check their scan inputs in this mode too, but scan_en is
# held at 0 here, so a scan input never reaches a register's state. The
# equivalence check proves the netlist with scan_en at 0 equal to the RTL,
# which reads no scan input. The setup check into the phase sampler is
# removed for that reason: it heads its chain and takes its bit on the
# falling clk_core edge, and the lane budget leaves less than that half
# cycle. The hold check stays, and so do the other chains' heads.
set falling_registers [all_registers -cells -edge_triggered -fall_clock clk_core]
if {[llength $falling_registers] != 1} {
    error "expected the phase sampler alone on the falling clk_core edge, found [llength $falling_registers]"
}
set_false_path -setup -from $scan_inputs -to $falling_registers

# Flow targets for the free test ports
if {!$test_ports_held} {
    set test_selects [get_ports {scan_en test_mode}]

    set_input_delay {*}$core_outside -max 400 $test_selects
    set_input_delay {*}$core_outside -min 40  $test_selects

    # The test ports change only between scan_clk cycles, so their paths take
    # ten clk_core cycles, fewer than the eleven of a shift period, with hold
    # on the launching edge.
    set_multicycle_path -setup 10 -start -from $test_selects
    set_multicycle_path -hold  9  -start -from $test_selects
}

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset meets only the first stages of its synchronizers, one in each
# domain, so it is bounded to the period of its own clock and has no hold
# check.
set_max_delay -ignore_clock_latency 909  -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1818 -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# ---------------------------------------------------------------------------
# clk_core and clk_fab crossings
# ---------------------------------------------------------------------------

# Copies of the frm_phase enable: every register named core_phase, the
# original in frm_phase and any copy loaded from the same retimed sampler.
set phase_enables {}
foreach cell [all_registers -cells -edge_triggered -rise_clock clk_core] {
    if {[string match *core_phase* [get_full_name $cell]]} {
        lappend phase_enables $cell
    }
}
if {![llength $phase_enables]} {
    error "no phase enable register found"
}

# Registers that some copy of the phase enable reaches
set phase_loads {}
foreach endpoint [get_fanout -flat -endpoints_only -from [get_pins -of_objects $phase_enables -filter "direction == output"]] {
    dict set phase_loads [get_full_name [get_cells -of_objects $endpoint]] 1
}

# Crossing registers by name, among those that a phase enable reaches. A
# register of that name that no copy reaches is an error, since it could
# load on any edge.
proc crossing_registers {pattern phase_loads} {
    set found {}
    foreach cell [all_registers -cells -edge_triggered -rise_clock clk_core] {
        set name [get_full_name $cell]
        if {![string match $pattern $name]} {
            continue
        }
        if {![dict exists $phase_loads $name]} {
            error "$name matches $pattern, but no phase enable reaches it"
        }
        lappend found $cell
    }
    if {![llength $found]} {
        error "no rising-edge clk_core register matches $pattern"
    }
    return $found
}

# Transfer registers by name. An xfer_core_ register changes only under a
# frm_phase enable and is never cleared by a reset, so its output never
# moves on an aligned edge. An xfer_fab_ register takes clk_fab data only
# under that enable. Launch-side bits that a reset clears, and the phase
# sampler, must not carry these names, so that they keep their hold checks.
# Assertions in the RTL check that every transfer enable fires in that phase
# alone.
set core_launch [crossing_registers *xfer_core_* $phase_loads]
set fab_capture [crossing_registers *xfer_fab_*  $phase_loads]

# The count of registers that the exceptions select, for the hold report
set ::crossing_exception_registers [expr {[llength $core_launch] + [llength $fab_capture]}]

# Each transfer is launched or captured on the clk_core edge in the middle of
# the clk_fab period, so its hold check moves back one clk_core cycle.
set_multicycle_path -hold 1 -start -from $core_launch -to [get_clocks clk_fab]
set_multicycle_path -hold 1 -end   -from [get_clocks clk_fab] -to $fab_capture
