# ---------------------------------------------------------------------------
# supply_check.tcl    Supply pins and grid connectivity
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supply pins of every instance
# ---------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    utl::error FLW 940 "[llength $unconnected] supply pins are unconnected or on a net of\
        the wrong kind, such as [lrange $unconnected 0 4]."
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        utl::error FLW 941 "Supply net $net_name has no block pin."
    }
    check_power_grid -net $net_name {*}$grid_check_options
}
