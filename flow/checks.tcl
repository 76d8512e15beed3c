# ---------------------------------------------------------------------------
# checks.tcl    Placed design checks and slow-corner timing
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# A bad case of the checks names its own database and constraints.
set database    [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
read_db $database

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : $::env(REPORTS_DIR)}]
set failures {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The constraints must read without a single message: a name that matches
# nothing or a command that does nothing fails the flow.
utl::redirectStringBegin
read_sdc $constraints
set messages [utl::redirectStringEnd]
set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
if {[llength $problems]} {
    foreach problem $problems {
        puts "  $problem"
    }
    lappend failures "sdc/messages: [llength $problems] while reading, first: [lindex $problems 0]"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every register is clocked, and no loop or generated clock is left open.
# Scan clocks may reach the functional registers, since the flow's
# constraints leave test_mode free.
check_setup -verbose -no_clock -loops -generated_clocks > $reports/3_check_setup.txt
if {[file size $reports/3_check_setup.txt] > 0} {
    set handle [open $reports/3_check_setup.txt r]
    lappend failures "sdc/check_setup: [lindex [split [read $handle] \n] 0]"
    close $handle
}

# Every endpoint is timed. An endpoint that only a delay bound reaches,
# such as the first stage of a reset synchronizer, counts as timed.
check_setup -verbose -unconstrained_endpoints > $reports/3_unconstrained.txt
set handle [open $reports/3_unconstrained.txt r]
set listed [split [read $handle] "\n"]
close $handle
set untimed {}
foreach line $listed {
    if {![string match "  *" $line]} {
        continue
    }
    set name [string trim $line]
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $name]
    }
    set path [find_timing_paths -path_delay max -to $endpoint]
    if {$path eq "" || [get_property $path slack] eq "INF" || abs([get_property $path slack]) > 1e20} {
        lappend untimed $name
    }
}
if {[llength $untimed]} {
    lappend failures "sdc/unconstrained: [llength $untimed] endpoints, such as [lrange $untimed 0 2]"
}

# ---------------------------------------------------------------------------
# Placement and macros
# ---------------------------------------------------------------------------

file delete $reports/3_check_placement.txt
if {[catch {check_placement -verbose -report_file_name $reports/3_check_placement.txt} message]} {
    lappend failures "placement/legal: $message"
}
if {[file exists $reports/3_check_placement.txt] && [file size $reports/3_check_placement.txt] > 0} {
    lappend failures "placement/legal: violations in $reports/3_check_placement.txt"
}

set grid [[ord::get_db_tech] getManufacturingGrid]
set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend failures "macros/fixed: $name"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macros/grid: $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend failures "macros/inside: $name is outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros/overlap: $name and [$other getName]"
        }
    }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set grid_check_options {}
if {[catch {source $::env(FRM_ROOT)/flow/supply_check.tcl} message]} {
    lappend failures "supply/connected: $message"
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable getITerms]]
if {$scan_enable_loads > 64} {
    lappend failures "scan/enable_tree: scan_en drives $scan_enable_loads pins directly"
}

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt

set cells 0
set area 0.0
set flops 0
set scan_flops 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER} || [$master isFiller]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr flops
    }
    if {[regexp {^SDF} [$master getName]]} {
        incr scan_flops
    }
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set summary [open $reports/3_place_summary.txt w]
puts $summary [format "%-26s %.1f x %.1f um" "Die" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-26s %d" "Placed cells" $cells]
puts $summary [format "%-26s %d (%d scan)" "Flip-flops" $flops $scan_flops]
puts $summary [format "%-26s %.1f um2" "Cell area" $area]
puts $summary [format "%-26s %d (%.1f %%)" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-26s %.1f %% (cells and macros)" "Utilization" [expr {100.0 * ($area + $macro_area) / $core_area}]]
proc report_setup {summary label} {
    puts $summary [format "%-26s %.1f ps" "$label WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "%-26s %.1f ps" "$label TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    foreach clock {clk_core clk_fab} {
        set path [find_timing_paths -path_delay max -path_group $clock -sort_by_slack -group_path_count 1]
        if {$path ne ""} {
            puts $summary [format "%-26s %.1f ps" "$label WNS in $clock" [get_property $path slack]]
        }
    }
}

# As read, with the test ports free, and in the functional mode, where
# test_mode and scan_en are held low.
report_setup $summary "Flow setup"
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_setup $summary "Func setup"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_func.rpt
puts $summary [format "%-26s %d" "scan_en loads" $scan_enable_loads]
close $summary
puts [exec cat $reports/3_place_summary.txt]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    utl::error FLW 950 "[llength $failures] placed design checks failed."
}
puts "Placed design checks passed."
