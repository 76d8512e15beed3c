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

# The clk_fab registers that a data path joins to a cell's outputs or its
# inputs. Clock pins are left out at both ends, so that a clock gate or a
# clock mux select does not count as a crossing.
proc fab_peers {cell direction} {
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
        if {![dict exists $::clock_pins [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        return {}
    }
    set names {}
    if {$direction eq "output"} {
        foreach pin [get_fanout -from $pins -endpoints_only -flat] {
            if {![dict exists $::clock_pins [get_full_name $pin]]} {
                lappend names [get_full_name [$pin instance]]
            }
        }
    } else {
        foreach peer [get_fanin -to $pins -startpoints_only -flat -only_cells] {
            lappend names [get_full_name $peer]
        }
    }
    set peers {}
    foreach name [lsort -unique $names] {
        if {[dict exists $::fab_sinks $name]} {
            lappend peers $name
        }
    }
    return $peers
}

proc arrival_range {sinks} {
    set earliest 1e9
    set latest  -1e9
    foreach sink $sinks {
        set earliest [expr {min($earliest, [middle $sink])}]
        set latest   [expr {max($latest, [middle $sink])}]
    }
    return [list $earliest $latest]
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

    # Crossing pairs: each clk_core register against each clk_fab register
    # that a data path joins to it, in either direction
    set clock_pins [dict create]
    foreach clock $clocks {
        foreach sink $sinks($clock) {
            dict set clock_pins [get_full_name [lindex $sink 0]] 1
        }
    }
    set fab_sinks [dict create]
    foreach sink $sinks(clk_fab) {
        dict lappend fab_sinks [get_full_name [[lindex $sink 0] instance]] $sink
    }
    set pairs [dict create]
    set paths {output 0 input 0}
    foreach sink $sinks(clk_core) {
        foreach direction {output input} {
            foreach name [fab_peers [[lindex $sink 0] instance] $direction] {
                foreach peer [dict get $fab_sinks $name] {
                    dict set pairs [list $sink $peer] 1
                    dict incr paths $direction
                }
            }
        }
    }
    if {![dict get $paths output]} {
        error "no data path from a clk_core register to a clk_fab register"
    }
    if {![dict get $paths input]} {
        error "no data path from a clk_fab register to a clk_core register"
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

set core_crossing [dict create]
set fab_crossing  [dict create]
set gap -1.0
foreach pair [dict keys $pairs] {
    lassign $pair core fab
    dict set core_crossing [lindex $core 0] $core
    dict set fab_crossing [lindex $fab 0] $fab
    set difference [expr {abs([middle $core] - [middle $fab])}]
    if {$difference > $gap} {
        set gap $difference
        set widest $pair
    }
}
set units [dict create]
foreach sink [dict values $fab_crossing] {
    dict incr units [lindex [split [get_full_name [[lindex $sink 0] instance]] .] 0]
}
set peer_units [join [lmap {unit count} $units { string cat $unit " " $count }] ", "]
line "Crossing registers are joined by a data path to a register of the other clock."
line [format "%-9s %9s %9s %9s %8s" Clock Registers Earliest Latest Mean]
foreach {clock crossing} [list clk_core $core_crossing clk_fab $fab_crossing] {
    set crossing_sinks [dict values $crossing]
    lassign [arrival_range $crossing_sinks] earliest latest
    line [format "%-9s %9d %9.1f %9.1f %8.1f" $clock [llength $crossing_sinks] \
        $earliest $latest [mean_arrival $crossing_sinks]]
}
line "  (clk_fab: $peer_units)"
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
lassign $widest core fab
result crossing/arrival [expr {$gap <= $crossing_max}] \
    [format "arrivals %.1f ps at %s (clk_core) and %.1f ps at %s (clk_fab) differ by %.1f ps, the most of %d register pairs (at most %.0f)" \
        [middle $core] [get_full_name [[lindex $core 0] instance]] \
        [middle $fab] [get_full_name [[lindex $fab 0] instance]] $gap [dict size $pairs] $crossing_max]

finish
