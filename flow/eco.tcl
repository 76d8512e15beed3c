# ---------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed layout
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FRM_ROOT)/flow/repair.tcl

set input_db   $::env(ECO_INPUT)
set output_db  $::env(ECO_OUTPUT)
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

set modes   {func shift}
set corners {SS TT FF}

# ---------------------------------------------------------------------------
# Libraries, layout and scenes
# ---------------------------------------------------------------------------

foreach corner $corners {
    foreach liberty $::env(${corner}_LIB_FILES) {
        read_liberty $liberty
    }
}
read_db $input_db
source $::env(PLATFORM_DIR)/setRC.tcl

# Partial blockages guide placement alone, and the routed layout keeps none.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
set_dont_use $::env(DONT_USE_CELLS)

set scenes {}
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::env(${corner}_LIB_FILES)
        lappend scenes ${mode}_$corner
    }
}

# ---------------------------------------------------------------------------
# Extraction and constraints
# ---------------------------------------------------------------------------

# The platform has one set of extraction rules, read into every scene.
proc extract_wires {spef_file} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
    foreach scene $::scenes {
        read_spef -corner $scene $spef_file
    }
}

extract_wires $report_dir/5_4_eco_before.spef

# Each mode reads its constraints as sign-off does: the functional file
# holds the test ports once a sign-off mode is named. The port budgets
# follow the tree, and the wires are read again, since a load that the
# constraints set is timed wrongly until then.
set ::clock_tree_built 1
set mode_sdc [dict create func $::env(FRM_SDC) shift $::env(FRM_SHIFT_SDC)]
foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode [dict get $mode_sdc $mode]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
foreach scene $scenes {
    read_spef -corner $scene $report_dir/5_4_eco_before.spef
}
set_mode func

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------

# The constraints already hold the clock uncertainty. On the layout of run
# full6 the slack read here came within 4 ps of sign-off's in functional
# mode and on hold in both modes, so 5 ps on either check, and 5% of each
# slew and load limit, cover that and the wires that the ECO itself adds.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set limit_margin $::env(ECO_LIMIT_MARGIN)

# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

# {scene {setup hold setup_ends hold_ends}}: worst slack and the endpoints
# under the margins, in every scene.
proc measure_slack {} {
    set result {}
    foreach scene $::scenes {
        set worst {}
        set ends {}
        foreach kind {max min} margin [list $::setup_margin $::hold_margin] {
            set path [lindex [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack] 0]
            lappend worst [get_property $path slack]
            lappend ends [llength [find_timing_paths -path_delay $kind -scenes $scene -slack_max $margin \
                                       -group_path_count 1000000 -endpoint_path_count 1]]
        }
        dict set result $scene [concat $worst $ends]
    }
    return $result
}

# {slew capacitance fanout}: pins over their limit, the worst slack as a
# share of the limit, and whether that is under the margin.
proc measure_limits {} {
    set result {}
    foreach kind {slew capacitance fanout} {
        set worst [sta::max_${kind}_check_slack_limit]
        lappend result [list [sta::max_${kind}_violation_count] $worst [expr {$worst < $::limit_margin / 100.0}]]
    }
    return $result
}

# {scene {kind {endpoint slack}}}, for the report of each cell
proc endpoint_slacks {} {
    set result {}
    foreach scene $::scenes {
        foreach kind {max min} {
            set slacks {}
            foreach path [find_timing_paths -path_delay $kind -scenes $scene \
                              -group_path_count 1000000 -endpoint_path_count 1] {
                dict set slacks [plain_name [get_full_name [get_property $path endpoint]]] [get_property $path slack]
            }
            dict set result $scene $kind $slacks
        }
    }
    return $result
}

set slack_before  [measure_slack]
set limits_before [measure_limits]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set rule [string repeat - 100]
set report [list $rule "5_4_eco.txt    Post-route timing ECO" $rule "" \
                "Input    [file normalize $input_db]" \
                "Output   [file normalize $output_db]" \
                [format "Margins  setup %s ps, hold %s ps, slew and load %s%% of the limit" \
                     $setup_margin $hold_margin $limit_margin] ""]

proc slack_table {title slack limits} {
    set lines [list $title "" [format "%-9s %10s %10s %12s %12s" Scene "Setup" "Hold" "Setup ends" "Hold ends"]]
    dict for {scene figures} $slack {
        lassign $figures setup hold setup_ends hold_ends
        lappend lines [format "%-9s %10.1f %10.1f %12d %12d" $scene $setup $hold $setup_ends $hold_ends]
    }
    lappend lines "" [format "%-12s %10s %14s" Limit Violations "Worst slack"]
    foreach kind {slew capacitance fanout} entry $limits {
        lassign $entry count worst
        lappend lines [format "%-12s %10d %13.1f%%" $kind $count [expr {100.0 * $worst}]]
    }
    return [concat $lines [list ""]]
}

proc worst_line {title slack} {
    set setup [tcl::mathfunc::min {*}[lmap figures [dict values $slack] { lindex $figures 0 }]]
    set hold  [tcl::mathfunc::min {*}[lmap figures [dict values $slack] { lindex $figures 1 }]]
    return [format "Worst %-6s setup %.1f ps hold %.1f ps" $title $setup $hold]
}

proc write_report {} {
    set handle [open $::report_dir/5_4_eco.txt w]
    puts $handle [join $::report "\n"]
    close $handle
}

lappend report {*}[slack_table "Slack in ps before the ECO, with the endpoints under the margins:" \
                       $slack_before $limits_before] [worst_line before $slack_before] ""

# ---------------------------------------------------------------------------
# Nothing to do
# ---------------------------------------------------------------------------

set work 0
dict for {scene figures} $slack_before {
    lassign $figures setup hold setup_ends hold_ends
    incr work [expr {$setup_ends + $hold_ends}]
}
foreach entry $limits_before {
    incr work [lindex $entry 2]
}

if {!$work} {
    lappend report "Nothing to do: every scene meets the margins. The routed layout is written unchanged."
    write_report
    utl::info FLW 970 "ECO: nothing to do; [file tail $input_db] is copied unchanged."
    # A copy keeps the input's time, which would leave make to run the ECO
    # again each time.
    file copy -force $input_db $output_db
    file mtime $output_db [clock seconds]
    exit
}

# ---------------------------------------------------------------------------
# State before the edits
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set endpoints_before [endpoint_slacks]

# Cells are kept by their database number, since hold buffer naming
# renames a port buffer that repair sized to a hold cell.
set cells_before [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells_before [$inst getId] [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Filler cells go first, so that new and larger cells find room, and the
# global routes take the edits from here on.
remove_fillers
global_route -start_incremental

set ::env(SLEW_MARGIN) $limit_margin
set ::env(CAP_MARGIN)  $limit_margin
repair_slew_and_load

# Hold endpoint classes in every scene, for the hold buffer names
proc classes_in_all_scenes {margin} {
    set classes [dict create]
    foreach scene $::scenes {
        set_scene $scene
        set classes [dict merge $classes [hold_endpoint_classes $margin]]
    }
    set_mode func
    return $classes
}

set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set ::env(SETUP_SLACK_MARGIN) $setup_margin
set ::env(HOLD_SLACK_MARGIN)  $hold_margin

# Repair runs in each mode in turn, setup first without the hold cells.
set classes [classes_in_all_scenes $hold_margin]
set_dont_use $hold_cells
foreach mode $modes {
    set_mode $mode
    repair_timing_helper -setup {*}[env_var_or_empty ECO_SETUP_ARGS]
}

set classes [dict merge [classes_in_all_scenes $hold_margin] $classes]
unset_dont_use $hold_cells
foreach mode $modes {
    set_mode $mode
    repair_timing_helper -hold {*}[env_var_or_empty ECO_HOLD_ARGS]
}
set_dont_use $hold_cells
set_mode func

name_hold_buffers $classes $report_dir/5_4_eco_hold_buffers.txt

# ---------------------------------------------------------------------------
# Legalization of new and resized cells
# ---------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only the new and
# resized ones move into free sites.
set locked {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[dict exists $cells_before $id] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $id] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Changed cells and nets
# ---------------------------------------------------------------------------

proc pin_shapes {mterm} {
    set shapes {}
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# A threshold swap keeps the footprint and the pin shapes, so the wires of
# such a cell stay.
proc same_pins {old new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        return 0
    }
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
            return 0
        }
    }
    return 1
}

set db [ord::get_db]
set changed_cells {}
set rewired_cells {}
set kept [dict create]
foreach inst [$block getInsts] {
    set id     [$inst getId]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $cells_before $id]} {
        lappend changed_cells [list $name "-" $master]
        lappend rewired_cells $inst
        continue
    }
    dict set kept $id 1
    lassign [dict get $cells_before $id] old_name old_master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$old_master ne $master} {
        lappend changed_cells [list $name $old_master $master]
    }
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient
        || ($old_master ne $master && ![same_pins [$db findMaster $old_master] [$inst getMaster]])} {
        lappend rewired_cells $inst
    }
}
set removed_cells {}
dict for {id entry} $cells_before {
    lassign $entry name master
    if {![dict exists $kept $id] && [[$db findMaster $master] getType] ne "CORE_SPACER"} {
        lappend removed_cells [list $name $master "-"]
    }
}

# Nets whose pins changed, and the nets of cells that moved or took
# other pin shapes, lose their wires and are routed again.
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst $rewired_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 971 "ECO: [llength $changed_cells] cells added or resized, [llength $removed_cells] removed,\
    [dict size $touched] nets to route again."

# ---------------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------------

global_route -end_incremental

# Same settings as the route stage
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $report_dir/5_4_eco_drc.rpt

detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------------------
# Timing after the ECO
# ---------------------------------------------------------------------------

extract_wires $report_dir/5_4_eco_after.spef
set slack_after     [measure_slack]
set limits_after    [measure_limits]
set endpoints_after [endpoint_slacks]

set drc_count 0
if {[file exists $report_dir/5_4_eco_drc.rpt]} {
    set handle [open $report_dir/5_4_eco_drc.rpt]
    set drc_count [regexp -all -line {violation type} [read $handle]]
    close $handle
}
set antenna_count [check_antennas]

lappend report {*}[slack_table "Slack in ps after the ECO:" $slack_after $limits_after] [worst_line after $slack_after] ""
lappend report "Router violations after the ECO: $drc_count; antenna violations: $antenna_count." ""

# ---------------------------------------------------------------------------
# Cells of the ECO
# ---------------------------------------------------------------------------

# A hold buffer takes its class from its name; other cells are setup or
# limit repairs. A cell's slack is the worst of the endpoints behind it,
# on hold for hold buffers and on setup for the rest, before and after.
proc cell_slack {table scene kind endpoints} {
    set worst ""
    foreach endpoint $endpoints {
        if {[dict exists $table $scene $kind $endpoint]} {
            set slack [dict get $table $scene $kind $endpoint]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

set header [format "%-28s %-22s %-22s %-8s %-5s" Cell "Master before" "Master after" Class Check]
foreach scene $scenes {
    append header [format " %15s" $scene]
}
lappend report "Cells added, resized or removed, with the worst slack in ps of the endpoints" \
    "behind each, before / after:" "" $header

foreach entry [concat $changed_cells $removed_cells] {
    lassign $entry name old_master new_master
    set inst [$block findInst $name]
    set class "-"
    set kind max
    if {[regexp {^hold_([a-z]+)_\d+$} $name -> class]} {
        set kind min
    }
    set endpoints {}
    if {$inst ne "NULL"} {
        set endpoints [lmap endpoint [endpoints_behind $inst] { plain_name $endpoint }]
    }
    set line [format "%-28s %-22s %-22s %-8s %-5s" [plain_name $name] $old_master $new_master $class \
                  [expr {$kind eq "min" ? "hold" : "setup"}]]
    foreach scene $scenes {
        append line [format " %15s" "[cell_slack $endpoints_before $scene $kind $endpoints] / [cell_slack $endpoints_after $scene $kind $endpoints]"]
    }
    lappend report $line
}
lappend report ""

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# The ECO fails on any check left below zero, any limit broken and any
# router or antenna violation; its layout is then kept for inspection
# under another name, so that the final stage never reads it.
set failures {}
dict for {scene figures} $slack_after {
    lassign $figures setup hold
    if {$setup < 0} {
        lappend failures [format "setup %.1f ps in %s" $setup $scene]
    }
    if {$hold < 0} {
        lappend failures [format "hold %.1f ps in %s" $hold $scene]
    }
}
foreach kind {slew capacitance fanout} entry $limits_after {
    if {[lindex $entry 0]} {
        lappend failures "[lindex $entry 0] $kind violations"
    }
}
if {$drc_count || $antenna_count} {
    lappend failures "$drc_count router and $antenna_count antenna violations"
}

if {[llength $failures]} {
    lappend report "FAIL: [join $failures {, }]."
    write_report
    write_db [file rootname $output_db]_failed.odb
    utl::error FLW 972 "ECO left [join $failures {, }]; see $report_dir/5_4_eco.txt."
}
lappend report "PASS: every check at or above zero, no limit broken, no router violation."
write_report
write_db $output_db
utl::info FLW 973 "ECO: [llength $changed_cells] cells changed; report in $report_dir/5_4_eco.txt."
