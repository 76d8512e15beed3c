# ---------------------------------------------------------------------------
# break.tcl    Routed layout with one SRAM clocked late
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

# First data SRAM by name
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend names [$inst getName]
    }
}
set sram [$block findInst [lindex [lsort $names] 0]]
lassign [[$sram findITerm clk] getAvgXY] found x y

# Eight delay cells in front of its clock pin, about 120 ps each at SS
for {set i 0} {$i < 8} {incr i} {
    set pin [sta::find_pin "[$sram getName]/clk"]
    insert_buffer -load_pins $pin -buffer_cell HB4xp67_ASAP7_75t_R \
        -buffer_name late_clock_$i -net_name late_clock_$i \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "[string map {\\ {}} [$sram getName]] clocked through 8 delay cells"

write_def $::env(BAD_DEF)
