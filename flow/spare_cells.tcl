# ---------------------------------------------------------------------------
# spare_cells.tcl    Spare cell clusters on a regular grid
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure, after the first placement.
global block row_height site_width keepouts row_segments occupied
global window_x window_y tree_flops tree_net

set db         [ord::get_db]
set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set core       [$block getCoreArea]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# ---------------------------------------------------------------------------
# Cluster recipe
# ---------------------------------------------------------------------------

# Every input is tied low by the cluster's own tie cell and every output is
# left open. The flop is an ordinary rising-edge scan flop, so that it can
# join a clock tree and a chain.
set recipe {
    flop                SDFHx1_ASAP7_75t_R
    and_or_invert       AOI22x1_ASAP7_75t_R
    or_and_invert       OAI22x1_ASAP7_75t_R
    or_and              OA22x2_ASAP7_75t_R
    and_or              AO22x1_ASAP7_75t_R
    nand                NAND2x1_ASAP7_75t_R
    nor                 NOR2x1_ASAP7_75t_R
    buffer              BUFx2_ASAP7_75t_R
    inverter_0          INVx2_ASAP7_75t_R
    inverter_1          INVx2_ASAP7_75t_R
    tie                 TIELOx1_ASAP7_75t_R
}
set spare_share 0.01

set cluster_area 0.0
foreach {kind name} $recipe {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 990 "Spare cell master $name is not in the libraries."
    }
    set masters($kind) $master
    set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER} && ![$master isFiller]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set target [expr {int(round($spare_share * $cell_area / $cluster_area))}]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# The corridor above the SRAM row and the gaps between SRAM backs are
# blockages. Each SRAM keeps its halo. The rows between two neighbouring
# SRAMs are the channels, whose density was thinned to clear routing. The
# halo is that of the row cuts.
set halo [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set macros [lsort -integer -index 0 $macros]
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    lassign $west -> west_low west_east west_high
    lassign $east east_west east_low -> east_high
    if {$west_low < $east_high && $east_low < $west_high} {
        lappend keepouts [list $west_east [expr {max($west_low, $east_low) - $halo}] \
            $east_west [$core yMax]]
    }
}

# ---------------------------------------------------------------------------
# Rows and fixed cells
# ---------------------------------------------------------------------------

foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Taps, endcaps and any other fixed cell hold their sites.
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend occupied($y) [list [$box xMin] [$box xMax]]
    }
}

proc clear_of_keepouts {x_low y_low x_high y_high} {
    foreach keepout $::keepouts {
        lassign $keepout k_x_low k_y_low k_x_high k_y_high
        if {$x_low < $k_x_high && $k_x_low < $x_high && $y_low < $k_y_high && $k_y_low < $y_high} {
            return 0
        }
    }
    return 1
}

# Rows whose whole height lies in the band, bottom first
proc rows_within {y_low y_high} {
    set origin [[$::block getCoreArea] yMin]
    set y [expr {$origin + max(0, ($y_low - $origin + $::row_height - 1) / $::row_height) * $::row_height}]
    set rows {}
    for {} {$y + $::row_height <= $y_high} {incr y $::row_height} {
        if {[info exists ::row_segments($y)]} {
            lappend rows $y
        }
    }
    return $rows
}

# A window is allowed when rows cover it whole and no keep-out touches it.
proc window_allowed {x_low y_low x_high y_high} {
    if {![clear_of_keepouts $x_low $y_low $x_high $y_high]} {
        return 0
    }
    set rows [rows_within $y_low $y_high]
    if {[llength $rows] == 0} {
        return 0
    }
    foreach y $rows {
        set covered 0
        foreach segment $::row_segments($y) {
            if {[lindex $segment 0] <= $x_low && $x_high <= [lindex $segment 1]} {
                set covered 1
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# A cluster fills about 5 um of row, so its window is 6 um wide over the
# four rows nearest the grid point.
set window_x [expr {round(3.0 * $dbu)}]
set window_y [expr {2 * $row_height}]

proc grid_points {columns rows} {
    set core [$::block getCoreArea]
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
            if {[window_allowed [expr {$x - $::window_x}] [expr {$y - $::window_y}] \
                    [expr {$x + $::window_x}] [expr {$y + $::window_y}]]} {
                lappend points [list $row $column $x $y]
            }
        }
    }
    return $points
}

# The grid is the one of nearly square pitch whose allowed points come
# nearest the target count of clusters.
set aspect [expr {double([$core dy]) / [$core dx]}]
set best {}
for {set columns 4} {$columns <= 40} {incr columns} {
    set rows [expr {max(1, int(round($columns * $aspect)))}]
    set points [grid_points $columns $rows]
    set miss [expr {abs([llength $points] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $columns $rows $points]
    }
}
lassign $best -> columns rows points
set pitch_x [expr {double([$core dx]) / $columns / $dbu}]
set pitch_y [expr {double([$core dy]) / $rows / $dbu}]
utl::info FLW 991 [format "Spare grid: %d columns by %d rows, pitch %.3f x %.3f um,\
    %d clusters for a target of %d." $columns $rows $pitch_x $pitch_y [llength $points] $target]

# ---------------------------------------------------------------------------
# Cell placement
# ---------------------------------------------------------------------------

proc slot_free {y x_low x_high} {
    if {![info exists ::occupied($y)]} {
        return 1
    }
    foreach interval $::occupied($y) {
        if {$x_low < [lindex $interval 1] && [lindex $interval 0] < $x_high} {
            return 0
        }
    }
    return 1
}

# The legal site nearest the grid point, over the window's rows. Each row
# step costs as much as a micron along the row, to keep the cluster compact.
proc find_site {master x y} {
    set width [$master getWidth]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set best {}
    foreach row_y [rows_within [expr {$y - $::window_y}] [expr {$y + $::window_y}]] {
        foreach segment $::row_segments($row_y) {
            lassign $segment row_x_low row_x_high orient
            set start [expr {$x - $width / 2 - $row_x_low}]
            set start [expr {$row_x_low + int(round(double($start) / $::site_width)) * $::site_width}]
            set limit [expr {$::window_x / $::site_width}]
            for {set step 0} {$step <= 2 * $limit} {incr step} {
                set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::site_width}]
                set site_x [expr {$start + $offset}]
                if {$site_x < $row_x_low || $site_x + $width > $row_x_high
                    || $site_x < $x - $::window_x || $site_x + $width > $x + $::window_x} {
                    continue
                }
                if {![slot_free $row_y $site_x [expr {$site_x + $width}]]} {
                    continue
                }
                set cost [expr {abs($site_x + $width / 2 - $x)
                    + abs($row_y + $::row_height / 2.0 - $y) / $::row_height * $micron}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $site_x $row_y $orient]
                }
                break
            }
        }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# A spare flop joins the tree of the nearest scan flop of either
# functional clock, and within that tree the ungated net: the one that
# drives the tree's clock gates and its ungated registers. Behind a clock
# gate a spare would clock only while that gate's enable is on, hold any
# value while it is shut, and serve a metal-only change only under that
# enable.
set tree_flops {}
foreach clock {clk_core clk_fab} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend tree_flops [list $x $y $clock]
        }
    }
}

proc nearest_tree {x y} {
    set best {}
    foreach flop $::tree_flops {
        set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $flop 2]]
        }
    }
    return [lindex $best 1]
}

# The ungated net is found from the clock port forward: each net whose
# only load is a combinational cell (the scan clock select) passes to that
# cell's output, until a net reaches clock pins of registers or clock
# gates. That net's driver must be no clock gate.
proc ungated_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 994 "Clock port $port has no net."
    }
    set net [$bterm getNet]
    for {set step 0} {$step < 8} {incr step} {
        set loads {}
        set clock_loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend loads $iterm
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [string match ICG* [$master getName]]} {
                incr clock_loads
            }
        }
        if {$clock_loads > 0} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    utl::error FLW 995 "The tree of $port starts behind clock gate [[$iterm getInst] getName]."
                }
            }
            return $net
        }
        if {[llength $loads] != 1} {
            utl::error FLW 996 "Net [$net getName] from $port has [llength $loads] loads and no clock pin."
        }
        set next "NULL"
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            utl::error FLW 997 "The clock select after $port drives no net."
        }
        set net $next
    }
    utl::error FLW 998 "No ungated net found within 8 cells of $port."
}

foreach clock {clk_core clk_fab} {
    set tree_net($clock) [ungated_net $clock]
    set gates 0
    set registers 0
    foreach iterm [$tree_net($clock) getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            incr gates
        } elseif {[$master isSequential]} {
            incr registers
        }
    }
    utl::info FLW 999 [format "Spare flops on %s join net %s: %d clock gates, %d registers." \
        $clock [$tree_net($clock) getName] $gates $registers]
}

set scan_enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------

# Gates and tie cells are dont_touch, and so is the tie net once it is
# connected. The flop is not: the chains, the clock tree and the scan_en
# buffers must reconnect its pins, which a dont_touch cell refuses. Being
# a sink on a chain keeps it. Every cell is FIRM, so that the placements
# and repairs that follow move none of them.
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "Grid %d x %d, pitch %.3f x %.3f um, %d clusters" \
    $columns $rows $pitch_x $pitch_y [llength $points]]
puts $report [format "Recipe %s" [join [lmap {kind name} $recipe {set name}] " "]]
puts $report ""
puts $report [format "%-14s %9s %9s %6s %9s  %-9s %s" Cluster "x (um)" "y (um)" Cells "Area um2" Clock "Clock net"]

array set clock_count {clk_core 0 clk_fab 0}
set total_cells 0
set total_area 0.0
foreach point $points {
    lassign $point row column x y
    set prefix "spare_${row}_${column}"
    set cells {}
    foreach {kind name} $recipe {
        set site [find_site $masters($kind) $x $y]
        if {$site eq ""} {
            utl::error FLW 992 "No free site for $prefix $kind near\
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um."
        }
        lassign $site -> site_x site_y orient
        set inst [odb::dbInst_create $block $masters($kind) "${prefix}_$kind"]
        $inst setOrient $orient
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus FIRM
        lappend occupied($site_y) [list $site_x [expr {$site_x + [$masters($kind) getWidth]}]]
        lappend cells $inst
    }

    set tie [$block findInst "${prefix}_tie"]
    set tie_net [odb::dbNet_create $block "${prefix}_low"]
    [$tie findITerm L] connect $tie_net
    foreach inst $cells {
        if {$inst eq $tie} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] in {CLK SE SI}} {
                continue
            }
            $iterm connect $tie_net
        }
    }

    set flop [$block findInst "${prefix}_flop"]
    set clock [nearest_tree $x $y]
    set clock_net $tree_net($clock)
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    incr clock_count($clock)

    set area 0.0
    foreach inst $cells {
        if {$inst ne $flop} {
            $inst setDoNotTouch 1
        }
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    $tie_net setDoNotTouch 1
    incr total_cells [llength $cells]
    set total_area [expr {$total_area + $area}]
    puts $report [format "%-14s %9.3f %9.3f %6d %9.3f  %-9s %s" $prefix \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $cells] $area $clock \
        [$clock_net getName]]
}

puts $report ""
puts $report [format "%-14s %19s %6d %9.3f  (%.2f %% of %.1f um2 of standard cells)" Total "" \
    $total_cells $total_area [expr {100.0 * $total_area / $cell_area}] $cell_area]
close $report

utl::info FLW 993 [format "Spare cells: %d clusters, %d cells, %.1f um2 (%.2f %%),\
    flops on clk_core %d and clk_fab %d." [llength $points] $total_cells $total_area \
    [expr {100.0 * $total_area / $cell_area}] $clock_count(clk_core) $clock_count(clk_fab)]
