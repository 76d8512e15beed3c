# ---------------------------------------------------------------------------
# eco_patch.tcl    Functional ECO on the routed layout
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set input_db    $::env(PATCH_INPUT)
set output_db   $::env(PATCH_OUTPUT)
set change_file $::env(PATCH_CHANGES)
set report_dir  $::env(PATCH_REPORTS)
file mkdir $report_dir

foreach liberty $::env(SS_LIB_FILES) {
    read_liberty $liberty
}
read_db $input_db

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------

set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Edits of the change set
# ---------------------------------------------------------------------------

set core_bottom   [[$block getCoreArea] yMin]
set new_cells     {}
set new_registers {}
set loose_nets    {}
set net_count     0

proc new_net {} {
    set name "eco1_net_[incr ::net_count]"
    return [odb::dbNet_create $::block $name]
}

# The database keeps the brackets of bus bits in names escaped.
proc layout_name {name} {
    set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
}

proc find_inst {name} {
    set inst [$::block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 980 "ECO: no cell $name in the layout."
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 981 "ECO: [$inst getName] has no pin $pin."
    }
    return $iterm
}

# The net behind a reference of the change set: an output of a cell that
# the layout holds, an input port, a copied cell or a constant.
proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        old - cell {
            set iterm [find_iterm [find_inst $name] $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                utl::error FLW 982 "ECO: no port $name."
            }
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                set net [new_net]
                $bterm connect $net
            }
            return [port_buffer_net $bterm $net]
        }
        tie {
            set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [eco_cell "eco1_tie_[incr ::net_count]" $master]
            set net [new_net]
            [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
            return $net
        }
    }
    utl::error FLW 983 "ECO: unknown reference $reference."
}

# Logic takes an input port through its port buffer, as in the rest of
# the layout. A port that the frozen design left unread gets one here,
# placed at its pin.
proc port_buffer_net {bterm net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    set name "eco1_input_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
    set buffer [eco_cell [string trimright $name _] BUFx2_ASAP7_75t_R]
    [$buffer findITerm A] connect $net
    set buffered [new_net]
    [$buffer findITerm Y] connect $buffered
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], $::core_bottom)}]
    $buffer setPlacementStatus PLACED
    return $buffered
}

proc eco_cell {name master} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        utl::error FLW 984 "ECO: no cell type $master."
    }
    set inst [odb::dbInst_create $::block $cell_master [layout_name $name]]
    lappend ::new_cells $inst
    return $inst
}

proc eco_register {name master clock_root} {
    set inst [eco_cell $name $master]
    lappend ::new_registers [list $inst $clock_root]
}

# A pin that already has a net is moved to the new one. The old net's
# driver may then drive nothing, and is swept below.
proc eco_connect {name pin reference} {
    set iterm [find_iterm [find_inst $name] $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        lappend ::loose_nets $old_net
        $iterm disconnect
    }
    $iterm connect [reference_net $reference]
}

proc eco_port {name reference} {
    set net [[$::block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            set inst [$iterm getInst]
            set loose [new_net]
            $iterm connect $loose
            lappend ::loose_nets $loose
        }
    }
    set driver [reference_net $reference]
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $net
            return
        }
    }
    utl::error FLW 985 "ECO: the logic for port $name has no driving cell."
}

source $change_file

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------

# Gates whose outputs no longer drive anything are removed, back through
# their inputs. Registers, macros, clock gates and dont_touch cells stay.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]
        || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [net_loads $net] > 0} {
            return 0
        }
    }
    return 1
}

set removed_cells {}
set candidates {}
foreach net $loose_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend candidates [[$iterm getInst] getName]
        }
    }
}
while {[llength $candidates]} {
    set next {}
    foreach name [lsort -unique $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![removable $inst]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
                if {[$iterm isInputSignal]} {
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal]} {
                            lappend next [[$driver getInst] getName]
                        }
                    }
                }
            }
        }
        lappend removed_cells [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    set candidates $next
}

# ---------------------------------------------------------------------------
# Places of the new cells
# ---------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells it connects to,
# over nets of up to 40 pins, and is then legalized into free sites beside
# them while every start cell is locked. Cells whose neighbors are all new
# take a second pass.
proc mean_place {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 40} {
            continue
        }
        foreach other $pins {
            set neighbor [$other getInst]
            if {$neighbor ne $inst && [$neighbor getPlacementStatus] ne "NONE"} {
                lassign [$neighbor getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2 3} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] ne "NONE"} {
            continue
        }
        set place [mean_place $inst]
        if {[llength $place]} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        utl::error FLW 986 "ECO: no placed neighbor for [$inst getName]."
    }
}

# ---------------------------------------------------------------------------
# Clock of each new register
# ---------------------------------------------------------------------------

# A leaf of the right clock is found from its driver: the tree's buffers
# are followed up to the first cell that is not a buffer, which must be
# the register's clock root in the patched netlist (the tree's clock mux,
# or the clock gate that the register sits behind). Leaves that also drive
# macros or falling-edge flops carry deliberate delays and are left out.
# Among the right leaves the nearest driver is taken.
proc clock_root_of {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set leaves_by_root [dict create]
foreach net [$block getNets] {
    set plain 1
    set clocked 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [$master getName]]} {
            incr clocked
        } elseif {![$iterm isOutputSignal]} {
            set plain 0
        }
    }
    if {$clocked && $plain} {
        dict lappend leaves_by_root [clock_root_of $net] $net
    }
}

proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set clock_lines {}
foreach entry $new_registers {
    lassign $entry inst root
    if {![dict exists $leaves_by_root $root]} {
        utl::error FLW 987 "ECO: no clock leaf behind $root for [$inst getName]."
    }
    set best ""
    foreach net [dict get $leaves_by_root $root] {
        set driver [net_driver $net]
        set length [distance $driver $inst]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
            set best_driver $driver
        }
    }
    [$inst findITerm CLK] connect $best
    lappend clock_lines [format "  %-45s %-28s %-30s %6.1f um" [$inst getName] $root [$best getName] \
                             [expr {double($best_length) / $::dbu}]]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chains as the floorplan stitched them: clock tree and flops in order.
proc read_chains {path} {
    set chains {}
    set handle [open $path]
    set current ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
            set current $index
            dict set chains $index clock $clock
            dict set chains $index flops {}
        } elseif {$current ne "" && [regexp {^  (\S+)$} $line -> name]
                  && ![string match scan_* $name]} {
            dict with chains $current {
                lappend flops $name
            }
        }
    }
    close $handle
    return $chains
}

set chains [read_chains $::env(PATCH_CHAINS_IN)]
set tree_of_root [dict create u_core_clock_mux.u_mux clk_core u_fab_clock_mux.u_mux clk_fab]

# A clock gate belongs to the tree that clocks it
proc tree_of {root} {
    if {[dict exists $::tree_of_root $root]} {
        return [dict get $::tree_of_root $root]
    }
    set gate [find_inst $root]
    return [tree_of [clock_root_of [[find_iterm $gate CLK] getNet]]]
}

# Each new flop joins the shortest chain of its tree, ties going to the
# chain with the nearest flop, and follows its nearest flop there.
set scan_lines {}
foreach entry $new_registers {
    lassign $entry inst root
    set tree [tree_of $root]
    set best ""
    dict for {index chain} $chains {
        if {[dict get $chain clock] ne $tree} {
            continue
        }
        set length [llength [dict get $chain flops]]
        set position 0
        set nearest ""
        foreach name [dict get $chain flops] {
            set other [find_inst $name]
            set gap [distance $other $inst]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
                set after $position
            }
            incr position
        }
        if {$best eq "" || $length < $best_length || ($length == $best_length && $nearest < $best_gap)} {
            set best $index
            set best_length $length
            set best_gap $nearest
            set best_after $after
        }
    }

    set flops [dict get $chains $best flops]
    set previous [find_inst [lindex $flops $best_after]]
    if {$best_after + 1 < [llength $flops]} {
        set next_pin [find_iterm [find_inst [lindex $flops [expr {$best_after + 1}]]] SI]
    } else {
        set next_pin [find_iterm [find_inst "scan_out_gate_$best"] A]
    }
    set scan_net [$next_pin getNet]
    [$inst findITerm SI] connect $scan_net
    [$inst findITerm SE] connect [[find_iterm $previous SE] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [new_net]
        [$inst findITerm QN] connect $output
    }
    $next_pin disconnect
    $next_pin connect $output
    dict set chains $best flops [linsert $flops [expr {$best_after + 1}] [$inst getName]]
    lappend scan_lines [format "  %-45s chain %2d after %s" [$inst getName] $best [$previous getName]]
}

# Chain report in the floorplan's format
set handle [open $::env(PATCH_CHAINS_OUT) w]
puts $handle [format "%-6s %-9s %7s  %-40s %s" Chain Clock Flops "First flop" "Last flop"]
dict for {index chain} $chains {
    set flops [dict get $chain flops]
    puts $handle [format "%-6d %-9s %7d  %-40s %s" $index [dict get $chain clock] [llength $flops] \
                      [lindex $flops 0] [lindex $flops end]]
}
dict for {index chain} $chains {
    set flops [dict get $chain flops]
    puts $handle "\nchain $index [dict get $chain clock] [llength $flops]"
    puts $handle "  scan_in\[$index\]"
    foreach name $flops {
        puts $handle "  $name"
    }
    puts $handle "  scan_out\[$index\]"
}
close $handle

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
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
# Incremental routing
# ---------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again.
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
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $report_dir/5_3_patch_drc.rpt

detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set drc_count 0
if {[file exists $report_dir/5_3_patch_drc.rpt]} {
    set handle [open $report_dir/5_3_patch_drc.rpt]
    set drc_count [regexp -all -line {violation type} [read $handle]]
    close $handle
}
set antenna_count [check_antennas]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {![dict exists $cells_before $name]} {
        lappend added [format "  %-45s %-24s %9.3f %9.3f" $name $master \
                           [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        continue
    }
    lassign [dict get $cells_before $name] old_master old_x old_y old_orient
    if {$old_master ne $master} {
        lappend resized "  $name $old_master -> $master"
    }
    if {$old_x != $x || $old_y != $y || $old_orient ne [$inst getOrient]} {
        lappend moved "  $name"
    }
}

set rule [string repeat - 78]
set report [list $rule "5_3_patch.txt    Functional ECO on the routed layout" $rule "" \
                "Input      [file normalize $input_db]" \
                "Output     [file normalize $output_db]" \
                "Changes    [file normalize $change_file]" "" \
                "Cells added    [llength $added]" \
                "Cells removed  [llength $removed_cells]" \
                "Cells resized  [llength $resized]" \
                "Cells moved    [llength $moved]" \
                "Nets routed again  [dict size $touched]" \
                "Router violations  $drc_count, antenna violations $antenna_count" "" \
                "Cells added, with their places in um:" {*}$added "" \
                "Cells removed:" {*}[lmap entry $removed_cells { format "  %-45s %s" {*}$entry }] "" \
                "Cells resized:" {*}$resized "" \
                "Cells moved:" {*}$moved "" \
                "Clock leaf of each new register, with the distance to the leaf's driver:" {*}$clock_lines "" \
                "Scan chain of each new register:" {*}$scan_lines ""]

set failures {}
if {[llength $moved] || [llength $resized]} {
    lappend failures "[llength $moved] start cells moved and [llength $resized] resized"
}
if {$drc_count || $antenna_count} {
    lappend failures "$drc_count router and $antenna_count antenna violations"
}
set handle [open $report_dir/5_3_patch.txt w]
if {[llength $failures]} {
    lappend report "FAIL: [join $failures {, }]."
    puts $handle [join $report "\n"]
    close $handle
    write_db [file rootname $output_db]_failed.odb
    utl::error FLW 988 "ECO left [join $failures {, }]; see $report_dir/5_3_patch.txt."
}
lappend report "PASS: the change set is in, no start cell moved, no router violation."
puts $handle [join $report "\n"]
close $handle
write_db $output_db
utl::info FLW 989 "ECO: [llength $added] cells added, [llength $removed_cells] removed; report in $report_dir/5_3_patch.txt."
