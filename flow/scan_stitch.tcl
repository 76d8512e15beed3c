# ---------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure.
global block band

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# First placement
# ---------------------------------------------------------------------------

# The pins are fixed, so the flow's own placement without pins does not run.
# A quick placement here gives the flops the places that the chains follow.
# The timing-driven placement that comes next starts afresh.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.2

# A layout with spare cells places their clusters on this placement, so
# that the spare flops join the chains below.
if {[info exists ::env(SPARE_CELLS_TCL)]} {
    source $::env(SPARE_CELLS_TCL)
}

# ---------------------------------------------------------------------------
# Scan flops by clock tree
# ---------------------------------------------------------------------------

set chain_count      16
set chain_length_max 1000
set tree_clocks      {clk_core clk_fab}

foreach clock $tree_clocks {
    set flops($clock) {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops($clock) $inst
            if {[info exists tree([$inst getName])]} {
                utl::error FLW 930 "Scan flop [$inst getName] is on both clock trees."
            }
            set tree([$inst getName]) $clock
        }
    }
}

foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        if {![info exists tree([$inst getName])]} {
            utl::error FLW 931 "Scan flop [$inst getName] is on neither functional clock tree."
        }
    }
}

# ---------------------------------------------------------------------------
# Chains per tree
# ---------------------------------------------------------------------------

# Each tree first gets the chains that keep its chains at 1,000 flops or
# fewer. Each chain left over goes to the tree whose chains are longest.
set needed 0
foreach clock $tree_clocks {
    set chains($clock) [expr {int(ceil([llength $flops($clock)] / double($chain_length_max)))}]
    incr needed $chains($clock)
}
if {$needed > $chain_count} {
    utl::error FLW 932 "[llength $flops(clk_core)] flops on clk_core and\
        [llength $flops(clk_fab)] on clk_fab need $needed chains of $chain_length_max."
}
for {set spare [expr {$chain_count - $needed}]} {$spare > 0} {incr spare -1} {
    set longest [lindex $tree_clocks 0]
    foreach clock $tree_clocks {
        if {[llength $flops($clock)] / double($chains($clock))
            > [llength $flops($longest)] / double($chains($longest))} {
            set longest $clock
        }
    }
    incr chains($longest)
}
set core_count [llength $flops(clk_core)]
set fab_count  [llength $flops(clk_fab)]

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Each tree's flops are cut into chains by equal counts from west to east.
# Within a chain the order snakes through 10 um bands from south to north.
# Falling-edge flops lead their chain, so that each flop holds one bit.
set band [expr {10 * $dbu}]

proc flop_key {inst} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    set along [expr {$row % 2 ? -$x : $x}]
    set leading [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
    return [list $leading $row $along]
}

proc compare_keys {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return -1
        }
        if {$x > $y} {
            return 1
        }
    }
    return 0
}

set chain_list {}
foreach clock $tree_clocks {
    set by_x {}
    foreach inst $flops($clock) {
        lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set count [llength $by_x]
    for {set part 0} {$part < $chains($clock)} {incr part} {
        set first [expr {$part * $count / $chains($clock)}]
        set last  [expr {($part + 1) * $count / $chains($clock) - 1}]
        set keyed {}
        foreach entry [lrange $by_x $first $last] {
            set inst [lindex $entry 1]
            lappend keyed [list [flop_key $inst] $inst]
        }
        set ordered {}
        foreach entry [lsort -command compare_keys -index 0 $keyed] {
            lappend ordered [lindex $entry 1]
        }
        lappend chain_list [list $clock $ordered]
    }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

# SDFH and SDFL have only QN, whose Liberty function equals D, so a chain
# keeps the polarity of its data. scan_out is the last flop ANDed with
# scan_en, so it stays low in functional mode as the RTL's tie cell held it.
set gate_master   [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_SL]
set scan_enable   [[$block findBTerm scan_en] getNet]

# Each scan input gets its own buffer here, since port buffering leaves
# out some ports that reach a single flop. It is kept from buffer removal
# as dont_touch. The buffer is SLVT because the phase sampler, which leads
# a chain, has half a clk_core cycle from its scan input in functional
# mode, and each picosecond there is one that its clock need not lag.
set index 0
foreach chain $chain_list {
    lassign $chain clock ordered
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation {*}[[lindex $ordered 0] getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }

    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set constant_drivers([[$iterm getInst] getName]) 1
            $iterm disconnect
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[[lindex $ordered end] getLocation]
    $gate setPlacementStatus PLACED
    incr index
}

# The cells that held scan_out low, and tie cells behind them, are removed
# once they drive nothing.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}

set unloaded [array names constant_drivers]
while {[llength $unloaded]} {
    set next {}
    foreach name $unloaded {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![drives_nothing $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        lappend next [[$driver getInst] getName]
                    }
                }
            }
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    set unloaded $next
}

# ---------------------------------------------------------------------------
# Chain report
# ---------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" Chain Clock Flops "First flop" "Last flop"]
set index 0
foreach chain $chain_list {
    lassign $chain clock ordered
    puts $report [format "%-6d %-9s %7d  %-40s %s" $index $clock [llength $ordered] \
        [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    incr index
}
set index 0
foreach chain $chain_list {
    lassign $chain clock ordered
    puts $report "\nchain $index $clock [llength $ordered]"
    puts $report "  scan_in\[$index\]"
    foreach inst $ordered {
        puts $report "  [$inst getName]"
    }
    puts $report "  scan_out\[$index\]"
    incr index
}
close $report

utl::info FLW 933 "Scan chains: [llength $chain_list], clk_core $chains(clk_core) with\
    $core_count flops, clk_fab $chains(clk_fab) with $fab_count flops."
