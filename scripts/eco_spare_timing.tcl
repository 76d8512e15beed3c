# ---------------------------------------------------------------------------
# eco_spare_timing.tcl    Slack of one mode and corner, with patch paths
# ---------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set count  5

if {[catch {
    source [file join [file dirname [info script]] timing_setup.tcl]

    # Worst slack and failing endpoints of each check
    set figures {}
    foreach kind {max min} {
        set worst [lindex [find_timing_paths -path_delay $kind -sort_by_slack \
                               -group_path_count 1 -endpoint_path_count 1] 0]
        if {$worst eq ""} {
            error "no [expr {$kind eq "max" ? "setup" : "hold"}] check is timed"
        }
        set failing [llength [find_timing_paths -path_delay $kind -slack_max -0.001 \
                                  -group_path_count 1000000 -endpoint_path_count 1]]
        dict set figures $kind [list [get_property $worst slack] $failing \
                                    [get_full_name [get_property $worst startpoint]] \
                                    [get_full_name [get_property $worst endpoint]]]
    }

    # Paths through the spare cells that the patch takes, where they are
    # connected: their outputs, and the data pin of a spare flop.
    set patch_cells {}
    set handle [open $::env(SPARE_CHANGE_SET)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^spare_take (\S+)} $line -> name]} {
            lappend patch_cells $name
        }
    }
    close $handle
    set through {}
    foreach name $patch_cells {
        foreach pin [get_pins -quiet $name/*] {
            if {[get_property $pin direction] ne "output" && [get_property $pin lib_pin_name] ne "D"} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[catch {get_full_name $net} net_name] || [string match *_low $net_name]} {
                continue
            }
            lappend through $pin
        }
    }
    set patch_paths {}
    foreach kind {max min} {
        set paths {}
        if {[llength $through]} {
            set paths [find_timing_paths -path_delay $kind -through $through -sort_by_slack \
                           -group_path_count $count -endpoint_path_count 1]
        }
        dict set patch_paths $kind $paths
    }
} message]} {
    puts "FAIL timing/$mode/$corner: cannot measure: $message"
    puts $::errorInfo
    exit 1
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set handle [open $::env(CHECK_REPORT) w]
puts $handle [format "%-6s %-3s  setup %8.1f ps %5d failing  hold %8.1f ps %5d failing  parasitics %s" $mode $corner \
    [lindex [dict get $figures max] 0] [lindex [dict get $figures max] 1] \
    [lindex [dict get $figures min] 0] [lindex [dict get $figures min] 1] $parasitics]
foreach kind {max min} {
    lassign [dict get $figures $kind] slack failing start end
    puts $handle [format "  worst %-5s %8.1f ps  %s -> %s" [expr {$kind eq "max" ? "setup" : "hold"}] $slack $start $end]
}
puts $handle [format "  patch pins timed: %d" [llength $through]]
foreach kind {max min} {
    foreach path [dict get $patch_paths $kind] {
        puts $handle [format "  patch %-5s %8.1f ps  %s -> %s" [expr {$kind eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $handle
