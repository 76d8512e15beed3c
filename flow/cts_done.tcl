# ---------------------------------------------------------------------------
# cts_done.tcl    SRAM clocks, port budgets and repair after the tree
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure.
global sram_clock_pins

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------------

# The ungated leaf nets below a clock net, each with its driver's place:
# the walk passes buffers and inverters of the tree and stops at clock
# gates, and keeps only nets at an even number of inversions that clock
# registers other than the SRAMs.
proc leaf_nets {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set cell [$master getName]
            if {[string match {BUF*} $cell] || [string match {INV*} $cell]} {
                set out [[$iterm getInst] findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$inverted ^ [string match INV* $cell]}]]
                }
            } elseif {[$master isSequential] && ![$master isBlock]} {
                incr registers
            }
        }
        if {$registers && !$inverted} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lassign [$driver getAvgXY] ok x y
                lappend found [list $net $x $y]
            }
        }
    }
    return $found
}

# The leaf net nearest to a place, other than the one given.
proc nearest_leaf {root x y skip} {
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $root] {
        lassign $leaf net leaf_x leaf_y
        if {$net eq $skip} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Each SRAM clock pin takes a buffer of its own beside the pin, driven by
# the net one level above the leaf nearest to it: a copy of the leaf
# buffer there clocks the SRAM about one buffer stage before the registers
# of its channel. Hung on the leaf itself, the large clock pin and its wire
# made the SRAM and the leaf's registers late, and at the leaves' own time
# the SRAM inputs needed several hold cells each at the fast corner, which
# crowded the channels. The write registers beside the SRAMs have most of a
# cycle to spare for the earlier edge.
foreach entry $sram_clock_pins {
    lassign $entry inst_name net_name
    set pin [[$block findInst $inst_name] findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y

    set best [nearest_leaf [$block findNet $net_name] $pin_x $pin_y ""]
    if {$best eq ""} {
        utl::error FLW 953 "No leaf net of $net_name found for SRAM $inst_name."
    }

    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set source $parent
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver ne "NULL" && [string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
        set source [[[$parent_driver getInst] findITerm A] getNet]
    }
    $pin connect $source
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -load_pins [get_pins "$inst_name/clk"] \
        -buffer_cell [[$leaf_buffer getMaster] getName] \
        -buffer_name sram_clock_buffer -net_name sram_clock \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    utl::info FLW 954 [format "SRAM %s clocked from %s, above leaf %s." \
        $inst_name [$source getName] [$leaf_buffer getName]]
}

# ---------------------------------------------------------------------------
# Falling-edge registers onto the register tree
# ---------------------------------------------------------------------------

# The tree builder gives a falling-edge register a branch of its own, which
# came out 40 ps before the mean. The phase sampler leads a scan chain, and
# its scan input from the port has only half a cycle in functional mode,
# so each falling-edge register alone on a leaf moves to the nearest leaf
# net of its clock, and the branch buffers left without a load are removed.
set muxes [dict create clk_core u_core_clock_mux.u_mux clk_fab u_fab_clock_mux.u_mux]
set falling {}
foreach inst [$block getInsts] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
    }
}
foreach inst $falling {
    set clock_pin [$inst findITerm CLK]
    set branch [$clock_pin getNet]
    if {[llength [$branch getITerms]] != 2} {
        continue
    }
    foreach {clock mux} $muxes {
        set root [[[$block findInst $mux] findITerm Y] getNet]
        set leaves [lmap leaf [leaf_nets $root] {lindex $leaf 0}]
        if {$branch ni $leaves} {
            continue
        }
        lassign [$clock_pin getAvgXY] ok x y
        set target [nearest_leaf $root $x $y $branch]
        $clock_pin connect $target
        utl::info FLW 956 "Falling-edge register [$inst getName] moved to [$target getName]."

        set net $branch
        while {[llength [$net getITerms]] == 1} {
            set driver [[lindex [$net getITerms] 0] getInst]
            set next [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $next
        }
    }
}

# ---------------------------------------------------------------------------
# Scan clock drive
# ---------------------------------------------------------------------------

# scan_clk enters at the east end of the pin row and reaches the clock
# muxes through the inverters that placement put on its 200 um wire, which
# made the shift trees much longer than the functional ones, and their
# 5% derates cost input hold in shift mode. The inverters and buffers on
# that wire take strong SLVT cells.
set net [[$block findBTerm scan_clk] getNet]
while {1} {
    set next ""
    foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)x} $cell -> kind]} {
            set strong [expr {$kind eq "INV" ? "INVx6_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]
            [$iterm getInst] swapMaster [[ord::get_db] findMaster $strong]
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$next eq ""} {
        break
    }
    set net $next
}

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FRM_SDC)
set_propagated_clock [all_clocks]

# test_mode is static in both modes, and the constraints leave it free for
# the flow alone. Held at 0 here, it no longer makes the clock muxes'
# selects into gating checks, which hold repair would pad by 650 ps.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Falling-edge registers and SRAM clocks against the mean arrival
# ---------------------------------------------------------------------------

source $::env(FRM_ROOT)/flow/repair.tcl
align_falling_registers -placement
align_sram_clocks -placement

# ---------------------------------------------------------------------------
# Tree balance at the crossings
# ---------------------------------------------------------------------------

# The trees are built one clock at a time, and clk_fab, with fewer
# registers, comes out earlier than clk_core. Buffers at the root of the
# earlier tree, right after its clock mux, bring the mean arrivals of the
# two within 12 ps at the slow corner, since the crossing registers are
# spread over both trees.
set balance_cell BUFx4_ASAP7_75t_SL

for {set step 0} {$step < 8} {incr step} {
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_fab slow]}]
    utl::info FLW 955 [format "Mean clock arrival of clk_core less clk_fab: %.1f ps." $gap]
    if {abs($gap) < 12} {
        break
    }
    set early [expr {$gap > 0 ? "clk_fab" : "clk_core"}]
    set root [[[$block findInst [dict get $muxes $early]] findITerm Y] getNet]
    insert_buffer -net [$root getName] -buffer_cell $balance_cell \
        -buffer_name "${early}_balance_$step" -net_name "${early}_balance_$step"
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------

repair_setup_and_hold $::env(REPORTS_DIR)/4_hold_buffers.txt

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tree and slack reports
# ---------------------------------------------------------------------------

source $::env(FRM_ROOT)/flow/timing_report.tcl
write_timing_report $::env(REPORTS_DIR)/4_timing.txt
