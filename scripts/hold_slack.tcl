# ---------------------------------------------------------------------------
# hold_slack.tcl    Worst hold slack of one mode at one corner
# ---------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)

if {[catch {
    source [file join [file dirname [info script]] timing_setup.tcl]

    set worst [lindex [find_timing_paths -path_delay min -sort_by_slack \
                           -group_path_count 1 -endpoint_path_count 1] 0]
    if {$worst eq ""} {
        error "no hold check is timed"
    }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end   [get_full_name [get_property $worst endpoint]]

    set violating [llength [find_timing_paths -path_delay min -slack_max -0.001 \
                                -group_path_count 1000000 -endpoint_path_count 1]]
} message]} {
    puts "FAIL hold/$mode/$corner: cannot measure: $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Result for the hold report
# ---------------------------------------------------------------------------

set handle [open $::env(CHECK_REPORT) w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "parasitics $parasitics"
puts $handle [format "hold_slack_ps %.1f" $slack]
puts $handle "violating_endpoints $violating"
puts $handle "worst_path $start -> $end"
close $handle

puts [format "hold slack in %s mode at %s: %.1f ps, %d endpoints below zero, worst %s -> %s" \
    $mode $corner $slack $violating $start $end]
