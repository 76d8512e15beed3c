# ---------------------------------------------------------------------------
# macros.tcl    Packet buffer SRAM row along the north edge
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure.
global block dbu core site_width row_height m4_pitch

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# SRAMs by master
# ---------------------------------------------------------------------------

set buffers {}
set descriptors {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend buffers $inst }
        fakeram_256x64  { lappend descriptors $inst }
    }
}
if {[llength $buffers] != 8 || [llength $descriptors] != 1} {
    utl::error FLW 910 "Expected 8 fakeram_256x128 and 1 fakeram_256x64,\
        found [llength $buffers] and [llength $descriptors]."
}
set descriptor [lindex $descriptors 0]

# The buffer SRAM that holds segments 2k and 2k+1 is the one whose instance
# name carries index k.
foreach inst $buffers {
    set name [$inst getName]
    if {![regexp {\[(\d+)\]} $name -> index] && ![regexp {(\d+)\D*$} $name -> index]} {
        utl::error FLW 911 "No bank index in SRAM instance $name."
    }
    if {[info exists sram($index)] || $index > 7} {
        utl::error FLW 912 "Bank index $index of $name is repeated or out of range."
    }
    set sram($index) $inst
}

# ---------------------------------------------------------------------------
# Output segment pin centers
# ---------------------------------------------------------------------------

proc segment_pins {segment} {
    set names {}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend names "fab_data\[[expr {64 * $segment + $bit}]\]"
    }
    foreach port {fab_valid fab_sop fab_eop fab_err} {
        lappend names "$port\[$segment\]"
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend names "fab_empty\[[expr {3 * $segment + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "fab_chan\[[expr {8 * $segment + $bit}]\]"
    }
    return $names
}

proc pins_center_x {segments} {
    set sum 0
    set count 0
    foreach segment $segments {
        foreach name [segment_pins $segment] {
            set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
            incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# An SRAM sits on the placement sites in x. In y it sits on a row boundary
# that also puts its pins (M4, pitch 0.048 um from the die origin) on their
# tracks, which repeats every 2.16 um, the common multiple of the row
# height and the M4 pitch.
set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set m4_pitch    [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_pitch    [expr {[lindex $m4_pitch 1] - [lindex $m4_pitch 0]}]

proc snap_x {x} {
    set origin [$::core xMin]
    return [expr {$origin + round(double($x - $origin) / $::site_width) * $::site_width}]
}

proc top_row_y {height} {
    set origin [$::core yMin]
    set y [expr {$origin + (([$::core yMax] - $height - $origin) / $::row_height) * $::row_height}]
    while {$y % $::m4_pitch != 0} {
        set y [expr {$y - $::row_height}]
    }
    return $y
}

# ---------------------------------------------------------------------------
# Buffer SRAM pairs
# ---------------------------------------------------------------------------

# SRAMs 2j and 2j+1 form pair j over the pins of segments 4j to 4j+3. The
# west one is mirrored, so both pin edges (west edge, M4) face a 16 um
# channel centered on the pair's pins: 2 um of halo on each side and 12 um
# of rows for the write registers, read capture and hold buffers. With
# 12 um the global routes overflowed at the top of the two west channels.
set channel [expr {round(16.0 * $dbu)}]
set width   [[$sram(0) getMaster] getWidth]
set height  [[$sram(0) getMaster] getHeight]
# The row stands about 5 um below the core's north edge. The SRAMs' control
# pins are at the top of their pin edges, and the corridor above the row
# carries the nets to them and across the row on M2 and M4.
set corridor [expr {round(4.0 * $dbu)}]
set top_y   [top_row_y [expr {$height + $corridor}]]

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -orientation $orientation -exact
}

set centers {}
for {set pair 0} {$pair < 4} {incr pair} {
    lappend centers [pins_center_x [list [expr {4 * $pair}] [expr {4 * $pair + 1}] \
        [expr {4 * $pair + 2}] [expr {4 * $pair + 3}]]]
}

# On an outline under about 306 um the pins of two pairs lie closer than a
# pair is wide. The pairs then stand back to back, 1 um apart, centered on
# their pins.
set pair_width [expr {2 * $width + $channel + round(1.0 * $dbu)}]
set spacing    [expr {[lindex $centers 1] - [lindex $centers 0]}]
if {$spacing < $pair_width} {
    set middle [expr {([lindex $centers 0] + [lindex $centers 3]) / 2}]
    set centers {}
    for {set pair 0} {$pair < 4} {incr pair} {
        lappend centers [expr {round($middle + ($pair - 1.5) * $pair_width)}]
    }
    utl::warn FLW 916 "SRAM pairs moved back to back: their pins are\
        [expr {double($spacing) / $dbu}] um apart."
}

for {set pair 0} {$pair < 4} {incr pair} {
    set center [lindex $centers $pair]
    place $sram([expr {2 * $pair}]) \
        [snap_x [expr {$center - $channel / 2 - $width}]] $top_y MY
    place $sram([expr {2 * $pair + 1}]) \
        [snap_x [expr {$center + $channel / 2}]] $top_y R0
}

# ---------------------------------------------------------------------------
# Descriptor SRAM
# ---------------------------------------------------------------------------

# West of SRAM 0, back to back with it. Its pins face the packer control
# in the west region.
set halo [expr {round(2.0 * $dbu)}]
set descriptor_width  [[$descriptor getMaster] getWidth]
set descriptor_height [[$descriptor getMaster] getHeight]
# Its top is the first place on the rows and M4 tracks at or above the
# data SRAMs' top, so that the whole row keeps to the north edge.
set descriptor_y [expr {$top_y + $height - $descriptor_height}]
set offset [expr {($descriptor_y - [$core yMin]) % $row_height}]
if {$offset} {
    set descriptor_y [expr {$descriptor_y + $row_height - $offset}]
}
while {$descriptor_y % $m4_pitch != 0} {
    set descriptor_y [expr {$descriptor_y + $row_height}]
}
if {$descriptor_y + $descriptor_height > [$core yMax]} {
    utl::error FLW 917 "Descriptor SRAM at y $descriptor_y leaves the core."
}
place $descriptor \
    [snap_x [expr {[[$sram(0) getBBox] xMin] - 2 * $halo - $descriptor_width}]] \
    $descriptor_y R0

# ---------------------------------------------------------------------------
# Keep-outs between SRAM backs
# ---------------------------------------------------------------------------

# Rows between two SRAM backs would be short, tap-poor and useless to the
# logic, so the gap gets a hard placement blockage.
set row [list $descriptor]
for {set index 0} {$index < 8} {incr index} {
    lappend row $sram($index)
}
for {set index 0} {$index < 8} {incr index} {
    set west [lindex $row $index]
    set east [lindex $row [expr {$index + 1}]]
    if {$index % 2 == 1} {
        continue
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set low_y    [expr {max([$west_box yMin], [$east_box yMin]) - $halo}]
    set high_y   [expr {min([$west_box yMax], [$east_box yMax])}]
    odb::dbBlockage_create $block [$west_box xMax] $low_y [$east_box xMin] $high_y
}

# The corridor takes no logic, so that its tracks stay free for routing.
# The blockage is soft, since the taps of its rows must stay.
set row_west [[$descriptor getBBox] xMin]
set row_east [[$sram(7) getBBox] xMax]
set blockage [odb::dbBlockage_create $block [expr {$row_west - $halo}] [[$sram(0) getBBox] yMax] \
    [expr {$row_east + $halo}] [$core yMax]]
$blockage setSoft

# A layout may cap the cell density in the upper half of each channel,
# where the SRAMs' control and upper write-data pins are, to leave the
# vertical tracks there to the nets that reach them.
if {[info exists ::env(CHANNEL_TOP_DENSITY)]} {
    for {set pair 0} {$pair < 4} {incr pair} {
        set west_box [$sram([expr {2 * $pair}]) getBBox]
        set east_box [$sram([expr {2 * $pair + 1}]) getBBox]
        set middle_y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
        set blockage [odb::dbBlockage_create $block [$west_box xMax] $middle_y \
            [$east_box xMin] [$west_box yMax]]
        $blockage setSoft
        $blockage setMaxDensity $::env(CHANNEL_TOP_DENSITY)
    }
}

# ---------------------------------------------------------------------------
# Macro check
# ---------------------------------------------------------------------------

set placed [concat [list $descriptor] $buffers]
foreach inst $placed {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        utl::error FLW 913 "SRAM [$inst getName] is outside the core."
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0
        || ([$box yMin] - [$core yMin]) % $row_height != 0} {
        utl::error FLW 914 "SRAM [$inst getName] is off the placement grid."
    }
    foreach other $placed {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 915 "SRAMs [$inst getName] and [$other getName] overlap."
        }
    }
    puts [format "%-40s %-16s %-3s %9.3f %9.3f" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
