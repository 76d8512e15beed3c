# ---------------------------------------------------------------------------
# clock_measure.tcl    Clock insertion, skew and crossing arrival
# ---------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
set clocks {clk_core clk_fab}

# ---------------------------------------------------------------------------
# Targets in ps
# ---------------------------------------------------------------------------

set insertion_max 350.0
set skew_max      80.0
set crossing_max  80.0

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report_lines {}
set failures     0

proc line {text} {
    lappend ::report_lines $text
    puts $text
}

proc result {item good detail} {
    if {!$good} {
        incr ::failures
    }
    line "[expr {$good ? "PASS" : "FAIL"}] $item/$::corner: $detail"
}

proc finish {} {
    if {[info exists ::env(CHECK_REPORT)]} {
        set handle [open $::env(CHECK_REPORT) w]
        puts $handle [join $::report_lines "\n"]
        close $handle
    }
    exit [expr {$::failures ? 1 : 0}]
}

# ---------------------------------------------------------------------------
# Clock pins and their arrivals
# ---------------------------------------------------------------------------

# {pin early late}: the arrival of each edge-triggered register's active
# clock edge, SRAM clock pins included, less the edge's time at the source.
proc clock_sinks {clock} {
    set waveform [lmap time [[get_clocks $clock] waveform] { sta::time_sta_ui $time }]
    set sinks {}
    foreach edge {rise fall} edge_time $waveform {
        foreach pin [all_registers -clock_pins -${edge}_clock $clock -edge_triggered] {
            set early [get_property $pin arrival_min_$edge]
            set late  [get_property $pin arrival_max_$edge]
            if {![string is double -strict $early] || ![string is double -strict $late]
                || abs($late) > 1e6} {
                error "no $edge arrival of $clock at [get_full_name $pin]"
            }
            lappend sinks [list $pin [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
        }
    }
    if {![llength $sinks]} {
        error "$clock reaches no register"
    }
    return $sinks
}

proc middle {sink} {
    lassign $sink pin early late
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {sinks} {
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [middle $sink]}]
    }
    return [expr {$total / [llength $sinks]}]
}

# The cell that drives a clock pin's net, through the database.
proc driver_master {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    return [[[[$net getFirstOutput] getInst] getMaster] getName]
}

# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

if {[catch {
    source [file join [file dirname [info script]] timing_setup.tcl]

    foreach clock $clocks {
        set sinks($clock) [clock_sinks $clock]
    }

    # A tree has buffers or inverters right before its registers. A placed
    # layout has none, and its figures would mean nothing.
    set leaves 0
    set total  0
    foreach clock $clocks {
        foreach sink $sinks($clock) {
            incr total
            if {[regexp {^(BUF|INV|CKINV)} [driver_master [lindex $sink 0]]]} {
                incr leaves
            }
        }
    }
    if {!$leaves} {
        error "no clock tree: none of $total register clock pins is driven by a buffer or inverter"
    }

    # The crossing registers on clk_core, and the clk_fab registers that
    # capture from the xfer_core_ ones or launch into the xfer_fab_ ones.
    set fab_registers [dict create]
    foreach sink $sinks(clk_fab) {
        dict set fab_registers [get_full_name [[lindex $sink 0] instance]] [lindex $sink 0]
    }
    set core_crossing {}
    set launch_outputs {}
    set capture_inputs {}
    foreach sink $sinks(clk_core) {
        set cell [[lindex $sink 0] instance]
        set name [get_full_name $cell]
        if {[string match *xfer_core_* $name]} {
            lappend core_crossing $sink
            lappend launch_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[string match *xfer_fab_* $name]} {
            lappend core_crossing $sink
            lappend capture_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    if {![llength $launch_outputs] || ![llength $capture_inputs]} {
        error "no xfer_core_ or no xfer_fab_ register on clk_core"
    }
    set peers [dict create]
    foreach cell [concat [get_fanout -from $launch_outputs -endpoints_only -flat -only_cells] \
                         [get_fanin -to $capture_inputs -startpoints_only -flat -only_cells]] {
        set name [get_full_name $cell]
        if {[dict exists $fab_registers $name]} {
            dict set peers $name 1
        }
    }
    set fab_crossing {}
    set units [dict create]
    foreach sink $sinks(clk_fab) {
        set name [get_full_name [[lindex $sink 0] instance]]
        if {[dict exists $peers $name]} {
            lappend fab_crossing $sink
            dict incr units [lindex [split $name .] 0]
        }
    }
    if {![llength $fab_crossing]} {
        error "no clk_fab register talks to the crossing registers"
    }
} message]} {
    incr failures
    line "FAIL clock/$corner: cannot measure: $message"
    finish
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

line "Clock arrival at $corner in func mode, parasitics $parasitics, in ps."
line "Arrivals lie midway between the early and late arrival under the constraints'"
line "derates. Insertion is the latest late arrival, SRAM clock pins included."
line ""
line [format "%-9s %6s %10s %9s %9s %7s %8s" Clock Sinks Insertion Earliest Latest Skew Mean]
foreach clock $clocks {
    set latest_late -1e9
    set earliest 1e9
    set latest -1e9
    foreach sink $sinks($clock) {
        set latest_late [expr {max($latest_late, [lindex $sink 2])}]
        set earliest [expr {min($earliest, [middle $sink])}]
        set latest [expr {max($latest, [middle $sink])}]
    }
    set insertion($clock) $latest_late
    set skew($clock) [expr {$latest - $earliest}]
    line [format "%-9s %6d %10.1f %9.1f %9.1f %7.1f %8.1f" $clock [llength $sinks($clock)] \
        $latest_late $earliest $latest $skew($clock) [mean_arrival $sinks($clock)]]
}
line ""

set core_mean [mean_arrival $core_crossing]
set fab_mean  [mean_arrival $fab_crossing]
set gap       [expr {abs($core_mean - $fab_mean)}]
set peer_units [join [lmap {unit count} $units { string cat $unit " " $count }] ", "]
line [format "%-38s %9s %8s" "Crossing registers" Registers Mean]
line [format "%-38s %9d %8.1f" "clk_core, xfer_core_ and xfer_fab_" [llength $core_crossing] $core_mean]
line [format "%-38s %9d %8.1f" "clk_fab, their launch and capture" [llength $fab_crossing] $fab_mean]
line "  ($peer_units)"
line ""

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

result clock/tree [expr {$leaves > 0}] "$leaves of $total register clock pins driven by a tree buffer or inverter"
foreach clock $clocks {
    result $clock/insertion [expr {$insertion($clock) <= $insertion_max}] \
        [format "%.1f ps (at most %.0f)" $insertion($clock) $insertion_max]
    result $clock/skew [expr {$skew($clock) <= $skew_max}] \
        [format "%.1f ps across %d clock pins (at most %.0f)" $skew($clock) [llength $sinks($clock)] $skew_max]
}
result crossing/arrival [expr {$gap <= $crossing_max}] \
    [format "mean arrivals %.1f and %.1f ps differ by %.1f ps (at most %.0f)" $core_mean $fab_mean $gap $crossing_max]

finish
