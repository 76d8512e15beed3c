# ---------------------------------------------------------------------------
# break.tcl    Placed database with an illegal SRAM and a loose supply pin
# ---------------------------------------------------------------------------

read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]

# Second buffer SRAM onto the first
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams $inst
    }
}
lassign [[lindex $srams 0] getLocation] x y
[lindex $srams 1] setPlacementStatus PLACED
[lindex $srams 1] setLocation [expr {$x + 1000}] $y
[lindex $srams 1] setPlacementStatus FIRM

# One flop off its supply
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

write_db $::env(CHECK_DB)
