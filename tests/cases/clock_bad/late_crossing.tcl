# ---------------------------------------------------------------------------
# late_crossing.tcl    Routed layout with one crossing register clocked late
# ---------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach liberty $::env(CHECK_LIBS) {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# First launch register towards clk_fab by name
set names {}
foreach inst [$block getInsts] {
    if {[string match *xfer_core_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend names [$inst getName]
    }
}
if {![llength $names]} {
    error "no xfer_core_ register with a CLK pin"
}
set register [$block findInst [lindex [lsort $names] 0]]
lassign [[$register findITerm CLK] getAvgXY] found x y

# Two delay cells in front of its clock pin, about 160 ps at SS. Among some
# 1,300 crossing registers this moves their mean arrival by a fraction of a
# picosecond.
for {set i 0} {$i < 2} {incr i} {
    set pin [sta::find_pin "[$register getName]/CLK"]
    insert_buffer -load_pins $pin -buffer_cell HB4xp67_ASAP7_75t_R \
        -buffer_name late_crossing_$i -net_name late_crossing_$i \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "[string map {\\ {}} [$register getName]] clocked through 2 delay cells"

write_def $::env(BAD_DEF)
