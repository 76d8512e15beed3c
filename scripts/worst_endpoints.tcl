# ---------------------------------------------------------------------------
# worst_endpoints.tcl    Worst setup endpoints of one mode by unit
# ---------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set count  20

if {[catch {
    source [file join [file dirname [info script]] timing_setup.tcl]

    # Each path group gives its worst, and the worst of all of them are kept
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
        lappend paths [list [get_property $path slack] $path]
    }
    set paths [lmap entry [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {lindex $entry 1}]
    if {![llength $paths]} {
        error "no setup check is timed"
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
} message]} {
    puts "FAIL endpoints/$mode/$corner: cannot measure: $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# The unit is the first level of the instance name, the port for a port.
proc unit_of {name} {
    if {[regexp {^(u_[a-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return port
}

set handle [open $::env(CHECK_REPORT) w]
puts $handle "Worst setup endpoints in $mode mode at $corner, parasitics $parasitics"
puts $handle [format "WNS %.1f ps, TNS %.1f ps, %d endpoints below zero" \
    [get_property [lindex $paths 0] slack] $total $failing]
puts $handle ""
puts $handle [format "%-12s %9s  %-12s %s" "End unit" "Slack" "Start unit" "Endpoint, from startpoint"]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $handle [format "%-12s %9.1f  %-12s %s, from %s" [unit_of $end] [get_property $path slack] \
        [unit_of $start] $end $start]
}
close $handle
