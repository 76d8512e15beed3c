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

    # Crossing paths: those that start or end at an xfer_ register, scan
    # shift paths into SI and SE left out
    set crossing_cells {}
    foreach cell [all_registers] {
        if {[string match *xfer_* [get_full_name $cell]]} {
            lappend crossing_cells $cell
        }
    }
    if {![llength $crossing_cells]} {
        error "no xfer_ register found"
    }
    set crossing_paths [concat \
        [find_timing_paths -path_delay min -from $crossing_cells -sort_by_slack \
             -group_path_count 2000 -endpoint_path_count 1] \
        [find_timing_paths -path_delay min -to $crossing_cells -sort_by_slack \
             -group_path_count 2000 -endpoint_path_count 1]]
    set crossing_worst ""
    foreach path $crossing_paths {
        if {[regexp {/(SI|SE)$} [get_full_name [get_property $path endpoint]]]} {
            continue
        }
        if {$crossing_worst eq "" || [get_property $path slack] < [get_property $crossing_worst slack]} {
            set crossing_worst $path
        }
    }
    if {$crossing_worst eq ""} {
        error "no hold check on a crossing path is timed"
    }
    set crossing_slack [get_property $crossing_worst slack]

    # Registers that the constraints' multicycle hold selects, where they
    # count them. Otherwise the count comes from the exceptions as the
    # timer holds them, written out as constraints: every register named by
    # a multicycle hold.
    set exception_registers none
    if {[info exists ::crossing_exception_registers]} {
        set exception_registers $::crossing_exception_registers
    } elseif {$mode eq "func"} {
        set written [file rootname $::env(CHECK_REPORT)]_constraints.sdc
        write_sdc -no_timestamp $written
        set handle [open $written]
        set registers [dict create]
        foreach line [split [string map [list "\\\n" " "] [read $handle]] "\n"] {
            if {![string match "set_multicycle_path -hold *" $line]} {
                continue
            }
            foreach {match names} [regexp -all -inline {get_cells \{([^\}]*)\}} $line] {
                foreach name $names {
                    dict set registers $name 1
                }
            }
            foreach {match names} [regexp -all -inline {get_pins \{([^\}]*)\}} $line] {
                foreach name $names {
                    dict set registers [file dirname $name] 1
                }
            }
        }
        close $handle
        set exception_registers [dict size $registers]
    }
    set crossing_start [get_full_name [get_property $crossing_worst startpoint]]
    set crossing_end   [get_full_name [get_property $crossing_worst endpoint]]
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
puts $handle [format "crossing_hold_slack_ps %.1f" $crossing_slack]
puts $handle "crossing_worst_path $crossing_start -> $crossing_end"
puts $handle "crossing_exception_registers $exception_registers"
close $handle

puts [format "hold slack in %s mode at %s: %.1f ps, %d endpoints below zero, worst %s -> %s" \
    $mode $corner $slack $violating $start $end]
