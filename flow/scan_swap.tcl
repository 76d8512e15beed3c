# ---------------------------------------------------------------------------
# scan_swap.tcl    Swap flip-flops for their scan twins
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure.
global synchronizers

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Reset synchronizers
# ---------------------------------------------------------------------------

# Synthesis lists the reset synchronizer instances. Their flops keep their
# plain cells and stay out of the chains.
set handle [open $::env(RESET_SYNC_LIST) r]
set synchronizers [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $synchronizers] == 0} {
    utl::error FLW 920 "No reset synchronizer listed in $::env(RESET_SYNC_LIST)."
}

proc in_synchronizer {name} {
    foreach prefix $::synchronizers {
        if {[string first "$prefix." $name] == 0} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# No scan cell takes a whole swapMaster from a plain flop, since the pin
# lists differ: each flop is rebuilt under its own name with the same nets,
# and its scan enable is tied to scan_en until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            utl::error FLW 921 "Flip-flop [$inst getName] is a $master, which has no scan twin."
        }
        continue
    }
    set name [$inst getName]
    if {[in_synchronizer $name]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster "SDF${edge}x${drive}_$suffix"]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 922 "Scan swap: $swapped flip-flops swapped, $kept synchronizer flip-flops kept."
