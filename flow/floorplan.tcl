# ---------------------------------------------------------------------------
# floorplan.tcl    Outline check and south-edge pin order
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure.
global block tech dbu

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline is frozen as DIE_AREA and CORE_AREA: 19,969 um2 of
# synthesized cells and SRAMs at 50% utilization, 2:1.
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height [microns [$core dx]] [microns [$core dy]]]

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

proc bits {name first last} {
    set result {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend result "$name\[$i\]"
    }
    return $result
}

set pin_order {rx_valid}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend pin_order {*}[bits rx_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
    lappend pin_order "rx_ctrl\[$lane\]"
}

lappend pin_order clk_core clk_fab rst_core_n rst_fab_n

lappend pin_order fab_ready
for {set segment 0} {$segment < 16} {incr segment} {
    lappend pin_order {*}[bits fab_data [expr {64 * $segment}] [expr {64 * $segment + 63}]]
    lappend pin_order "fab_valid\[$segment\]" "fab_sop\[$segment\]" \
        "fab_eop\[$segment\]" "fab_err\[$segment\]"
    lappend pin_order {*}[bits fab_empty [expr {3 * $segment}] [expr {3 * $segment + 2}]]
    lappend pin_order {*}[bits fab_chan [expr {8 * $segment}] [expr {8 * $segment + 7}]]
}

lappend pin_order ahb_hsel {*}[bits ahb_haddr 0 11] {*}[bits ahb_htrans 0 1] \
    ahb_hwrite {*}[bits ahb_hsize 0 2] {*}[bits ahb_hburst 0 2] \
    {*}[bits ahb_hprot 0 3] ahb_hmastlock ahb_hready {*}[bits ahb_hwdata 0 31] \
    {*}[bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp

lappend pin_order scan_clk test_mode scan_en {*}[bits scan_in 0 15] {*}[bits scan_out 0 15]

# Every port of the netlist is placed exactly once.
proc names_not_in {names reference} {
    set known [dict create]
    foreach name $reference {
        dict set known $name 1
    }
    set result {}
    foreach name $names {
        if {![dict exists $known $name]} {
            lappend result $name
        }
    }
    return $result
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lappend ports [$bterm getName]
}
set missing [names_not_in $ports $pin_order]
set unknown [names_not_in $pin_order $ports]
if {[llength $missing] || [llength $unknown] || [llength $pin_order] != [llength $ports]} {
    utl::error FLW 901 "Pin order and ports differ: not in order [lrange $missing 0 9],\
        not in netlist [lrange $unknown 0 9]."
}

# ---------------------------------------------------------------------------
# Pin placement
# ---------------------------------------------------------------------------

# The pins share the south edge evenly from one core corner to the other,
# alternating M5 and M7, so each layer carries every second pin and the
# two layers' tracks never compete.
set layers     {M5 M7}
set first_x    [microns [$core xMin]]
set last_x     [microns [$core xMax]]
set pin_count  [llength $pin_order]
set pin_pitch  [expr {($last_x - $first_x) / ($pin_count - 1)}]
puts [format "Pins %d, pitch %.4f um, %.4f um on each layer" \
    $pin_count $pin_pitch [expr {2 * $pin_pitch}]]

# Each pin goes onto the nearest free track of its layer at the die edge,
# which the placer reports pin by pin.
suppress_message PPL 70

set index 0
foreach name $pin_order {
    set layer [lindex $layers [expr {$index % 2}]]
    set x [expr {$first_x + $index * $pin_pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x [microns [$die yMin]]] \
        -force_to_die_boundary
    incr index
}
unsuppress_message PPL 70

# ---------------------------------------------------------------------------
# Pin check
# ---------------------------------------------------------------------------

set previous_x -1
set index 0
foreach name $pin_order {
    set bterm [$block findBTerm $name]
    set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] != [$die yMin] || $x <= $previous_x
        || $layer ne [lindex $layers [expr {$index % 2}]]} {
        utl::error FLW 902 "Pin $name is off the south edge, out of order or on $layer."
    }
    set previous_x $x
    incr index
}
