# ---------------------------------------------------------------------------
# cts_prepare.tcl    Clock wire estimate and SRAM clock pins
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure.
global sram_clock_pins

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------------

# The platform estimates clock wires at about 51 ohm/um, but the tree's
# upper levels run on M5 at 19 ohm/um, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would put the nine SRAMs on a macro tree of their own,
# clocked well before the registers that feed them. Their clock pins leave
# the clock net here and join the register tree of their channel after the
# tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 942 "SRAM [$inst getName] has no clock net."
    }
    lappend sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
if {[llength $sram_clock_pins] != 9} {
    utl::error FLW 951 "Expected 9 SRAM clock pins, found [llength $sram_clock_pins]."
}
utl::info FLW 952 "SRAM clock pins taken off the clock net: [llength $sram_clock_pins]."
