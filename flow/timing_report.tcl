# ---------------------------------------------------------------------------
# timing_report.tcl    Slack, clock latency and skew by corner
# ---------------------------------------------------------------------------

proc write_timing_report {report_file} {
    set handle [open $report_file w]

    puts $handle [format "%-6s %12s %12s %12s" Corner "Setup WNS" "Setup TNS" "Hold WNS"]
    foreach corner {slow fast} {
        set setup [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0]
        set hold  [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
        set total 0.0
        foreach path [find_timing_paths -path_delay max -scenes $corner -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts $handle [format "%-6s %12.1f %12.1f %12.1f" $corner \
            [get_property $setup slack] $total [get_property $hold slack]]
    }
    puts $handle ""

    foreach clock {clk_core clk_fab} {
        foreach corner {slow fast} {
            with_output_to_variable text { report_clock_latency -clock $clock -scenes $corner -digits 1 }
            puts $handle "$corner latency $text"
            with_output_to_variable text { report_clock_skew -clock $clock -scenes $corner -digits 1 }
            puts $handle "$corner setup $text"
            with_output_to_variable text { report_clock_skew -hold -clock $clock -scenes $corner -digits 1 }
            puts $handle "$corner hold $text"
        }
    }
    close $handle
}
