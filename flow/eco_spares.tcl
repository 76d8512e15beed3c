# ---------------------------------------------------------------------------
# eco_spares.tcl    Metal-only patch on a routed layout's spare cells
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set input_db    $::env(SPARE_INPUT)
set output_db   $::env(SPARE_OUTPUT)
set change_file $::env(SPARE_CHANGES)
set report_dir  $::env(SPARE_REPORTS)
file mkdir $report_dir

read_db $input_db

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------

# Every cell, filler cells too, since all of them are base layers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Edits of the change set
# ---------------------------------------------------------------------------

set taken      {}
set tie_nets   [dict create]

# The database keeps the brackets of bus bits in names escaped.
proc layout_name {name} {
    set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
}

proc find_inst {name} {
    set inst [$::block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 960 "Spare patch: no cell $name in the layout."
    }
    return $inst
}

# A spare is taken only while every input is on its cluster's tie net, a
# gate's output is open and a flop's data pin is tied. The cell and the tie
# net lose dont_touch; the tie net gets it back once the edits are done.
proc spare_take {name tie} {
    set inst [find_inst $name]
    set tie_net [$::block findNet $tie]
    if {$tie_net eq "NULL"} {
        utl::error FLW 961 "Spare patch: no tie net $tie."
    }
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {!$flop && $net ne "NULL"} {
                utl::error FLW 962 "Spare patch: $name/$pin already drives [$net getName]."
            }
        } elseif {[$iterm isInputSignal] && $pin ni {CLK SI SE}} {
            if {$net ne $tie_net} {
                utl::error FLW 963 "Spare patch: $name/$pin is not on $tie."
            }
        }
    }
    dict set ::tie_nets $tie $tie_net
    $tie_net setDoNotTouch 0
    $inst setDoNotTouch 0
    lappend ::taken $inst
}

# One pin to one net: a net of the layout, a new net, or an input port's
# own net. The pin leaves the net it was on.
proc spare_connect {name pin kind net_name} {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 964 "Spare patch: $name has no pin $pin."
    }
    switch $kind {
        net {
            set net [$::block findNet [layout_name $net_name]]
            if {$net eq "NULL"} {
                utl::error FLW 965 "Spare patch: no net $net_name."
            }
        }
        new {
            set net [$::block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $net_name]
            }
        }
        port {
            set bterm [$::block findBTerm $net_name]
            if {$bterm eq "NULL"} {
                set bterm [$::block findBTerm [layout_name $net_name]]
            }
            if {$bterm eq "NULL"} {
                utl::error FLW 966 "Spare patch: no port $net_name."
            }
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $net_name]
                $bterm connect $net
            }
        }
        default {
            utl::error FLW 967 "Spare patch: unknown net kind $kind."
        }
    }
    if {[$net isDoNotTouch] && ![dict exists $::tie_nets [$net getName]]} {
        utl::error FLW 968 "Spare patch: net [$net getName] is dont_touch."
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

source $change_file

# ---------------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again: the new
# nets, the taps, the old data nets of the changed registers and the tie
# nets of the clusters used, whose stubs would still reach the moved pins.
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
lappend route_args -verbose 1 -output_drc $report_dir/5_3_spares_drc.rpt

detailed_route {*}$route_args

dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}

set drc_count 0
if {[file exists $report_dir/5_3_spares_drc.rpt]} {
    set handle [open $report_dir/5_3_spares_drc.rpt]
    set drc_count [regexp -all -line {violation type} [read $handle]]
    close $handle
}

# Antenna repair would add diodes, so a violation is only reported here.
set antenna_count [check_antennas -report_file $report_dir/5_3_spares_antennas.rpt]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set added {}
set removed {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added "  $name"
        continue
    }
    lassign [dict get $cells_before $name] old_master old_x old_y old_orient
    lassign [$inst getLocation] x y
    if {$old_master ne [[$inst getMaster] getName]} {
        lappend resized "  $name $old_master -> [[$inst getMaster] getName]"
    }
    if {$old_x != $x || $old_y != $y || $old_orient ne [$inst getOrient]} {
        lappend moved "  $name"
    }
}
dict for {name entry} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed "  $name"
    }
}

set taken_lines {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $taken] {
    lassign [$inst getLocation] x y
    lappend taken_lines [format "  %-28s %-22s %8.3f %8.3f  dont_touch %d" [$inst getName] \
                             [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                             [$inst isDoNotTouch]]
}
set tie_lines {}
dict for {name net} $tie_nets {
    lappend tie_lines [format "  %-20s %3d pins left, dont_touch %d" $name [llength [$net getITerms]] [$net isDoNotTouch]]
}

set rule [string repeat - 78]
set report [list $rule "5_3_spares.txt    Metal-only patch on the spare cells" $rule "" \
                "Input      [file normalize $input_db]" \
                "Output     [file normalize $output_db]" \
                "Changes    [file normalize $change_file]" "" \
                "Cells added    [llength $added]" \
                "Cells removed  [llength $removed]" \
                "Cells resized  [llength $resized]" \
                "Cells moved    [llength $moved]" \
                "Spares taken   [llength $taken]" \
                "Nets routed again  [dict size $touched]" \
                "Router violations  $drc_count, antenna violations $antenna_count" "" \
                "Spares taken, with their sites in um:" {*}$taken_lines "" \
                "Tie nets of the clusters used:" {*}$tie_lines "" \
                "Nets routed again:" {*}[lmap name [lsort [dict keys $touched]] { string cat "  " $name }] "" \
                "Cells added:" {*}$added "" \
                "Cells removed:" {*}$removed "" \
                "Cells resized:" {*}$resized "" \
                "Cells moved:" {*}$moved ""]

set failures {}
if {[llength $added] || [llength $removed] || [llength $moved] || [llength $resized]} {
    lappend failures "base layers changed: [llength $added] cells added, [llength $removed] removed,\
        [llength $resized] resized, [llength $moved] moved"
}
if {$drc_count || $antenna_count} {
    lappend failures "$drc_count router and $antenna_count antenna violations"
}
set handle [open $report_dir/5_3_spares.txt w]
if {[llength $failures]} {
    lappend report "FAIL: [join $failures {; }]."
    puts $handle [join $report "\n"]
    close $handle
    write_db [file rootname $output_db]_failed.odb
    utl::error FLW 969 "Spare patch left [join $failures {; }]; see $report_dir/5_3_spares.txt."
}
lappend report "PASS: the patch is in on spare cells alone, no base-layer change, no router violation."
puts $handle [join $report "\n"]
close $handle
write_db $output_db
utl::info FLW 970 "Spare patch: [llength $taken] spares taken, [dict size $touched] nets routed again."
