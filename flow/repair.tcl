# ---------------------------------------------------------------------------
# repair.tcl    Setup and hold repair with hold buffers named by class
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Hold endpoint classes
# ---------------------------------------------------------------------------

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Each endpoint that hold repair will pad takes the class of its worst hold
# path: scan for shift paths and the test ports, crossing for paths between
# clk_core and clk_fab or through an xfer_ register, macro for paths into
# an SRAM, and other for the rest.
proc hold_endpoint_classes {margin} {
    set classes [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set start_name [plain_name [get_full_name [get_property $path startpoint]]]
        set end_name   [plain_name [get_full_name [get_property $path endpoint]]]
        set start_clock [get_property $path startpoint_clock]
        set end_clock   [get_property $path endpoint_clock]

        if {[regexp {/(SI|SE)$} $end_name]
            || [regexp {^(scan_in|scan_en|test_mode)} $start_name]
            || [regexp {^scan_out} $end_name]} {
            set class scan
        } elseif {($start_clock ne "" && $end_clock ne ""
                   && [get_name $start_clock] ne [get_name $end_clock])
                  || [string match *xfer_* $start_name] || [string match *xfer_* $end_name]} {
            set class crossing
        } elseif {[string match */wd_in* $end_name] || [string match */addr_in* $end_name]
                  || [string match */we_in $end_name] || [string match */ce_in $end_name]
                  || [string match */w_mask_in* $end_name]} {
            set class macro
        } else {
            set class other
        }
        dict set classes $end_name $class
    }
    return $classes
}

# The endpoints behind an instance: the walk follows its outputs through
# combinational cells and stops at registers, macros and ports.
proc endpoints_behind {inst} {
    set found {}
    set seen [dict create [$inst getName] 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                lappend found [$bterm getName]
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set next [$sink getInst]
                set master [$next getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    lappend found "[$next getName]/[[$sink getMTerm] getName]"
                } elseif {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

proc endpoint_class {name} {
    if {[regexp {/(SI|SE)$} $name] || [string match scan_out* $name]} {
        return scan
    }
    if {[string match *xfer_* $name]} {
        return crossing
    }
    if {[regexp {/(wd_in|addr_in|we_in|ce_in|w_mask_in)} $name]} {
        return macro
    }
    return other
}

# ---------------------------------------------------------------------------
# Hold buffer names
# ---------------------------------------------------------------------------

# A hold buffer is a cell that hold repair added (holdN, also from the
# setup pass, which pads the worst hold ends on its way) or sized to a hold
# cell, such as a port buffer. Each is renamed hold_CLASS_N, numbered on
# from the buffers of earlier stages. Where a buffer serves endpoints of
# several classes, the first of scan, crossing, macro and other wins.
proc name_hold_buffers {classes report_file} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set order {scan crossing macro other}

    foreach class $order {
        set next($class) 0
        set count($class) 0
        set area($class) 0.0
    }
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^hold_([a-z]+)_(\d+)$} $name -> class number] && [info exists next($class)]} {
            set next($class) [expr {max($next($class), $number + 1)}]
        } elseif {[regexp {^hold\d+$} $name] || [string match HB* [[$inst getMaster] getName]]} {
            lappend added $inst
        }
    }

    foreach inst $added {
        set served {}
        foreach endpoint [endpoints_behind $inst] {
            set endpoint [plain_name $endpoint]
            if {[dict exists $classes $endpoint]} {
                lappend served [dict get $classes $endpoint]
            } else {
                lappend served [endpoint_class $endpoint]
            }
        }
        set class other
        foreach candidate $order {
            if {$candidate in $served} {
                set class $candidate
                break
            }
        }
        set master [$inst getMaster]
        $inst rename "hold_${class}_$next($class)"
        incr next($class)
        incr count($class)
        set area($class) [expr {$area($class) + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }

    set handle [open $report_file w]
    puts $handle [format "%-10s %8s %12s" Class Buffers "Area (um2)"]
    foreach class $order {
        puts $handle [format "%-10s %8d %12.2f" $class $count($class) $area($class)]
    }
    close $handle
    utl::info FLW 960 "Hold buffers named by class: [llength $added]; see $report_file."
}

# ---------------------------------------------------------------------------
# Slew and load
# ---------------------------------------------------------------------------

# The repair passes over a net held constant, so test_mode is set free
# while it runs: its wires to the clock gates' test enables had grown past
# the 320 ps slew limit.
proc repair_slew_and_load {} {
    unset_case_analysis [get_ports test_mode]
    repair_design_helper
    set_case_analysis 0 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Falling-edge registers
# ---------------------------------------------------------------------------

# The falling-edge arrival of a clock at a pin, less the falling edge, in
# the middle between early and late at the slow corner.
proc falling_arrival {pin clock} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp "\\($clock v\\) r \\S+ f (\\S+):(\\S+)" $text -> early late]} {
        return ""
    }
    set fall [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    return [expr {($early + $late) / 2 - $fall}]
}

# Most registers sit behind clock gates, and on routed wires the mean
# arrival came 40 ps after the ungated leaves. The falling-edge registers
# are on port paths: the phase sampler leads a scan chain, and its scan
# input has half a cycle from the port, of which the tree's early and
# late derates take about 20 ps more. Small buffers in front of each one's
# clock pin bring it to 20 ps or more after its clock's mean at the slow
# corner. Steps of BUFx4 overshot by 25 ps, and the sampler then set both
# the clock skew and the port skew of clk_core.
proc align_falling_registers {estimate} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFL* [[$inst getMaster] getName]]} {
            continue
        }
        set pin_name "[$inst getName]/CLK"
        foreach clock {clk_core clk_fab} {
            if {[falling_arrival [get_pins $pin_name] $clock] eq ""} {
                continue
            }
            for {set step 0} {$step < 5} {incr step} {
                set gap [expr {[mean_clock_arrival $clock slow] - [falling_arrival [get_pins $pin_name] $clock]}]
                utl::info FLW 958 [format "Falling-edge register %s: %.1f ps before the mean." [$inst getName] $gap]
                if {$gap < -20} {
                    break
                }
                insert_buffer -load_pins [get_pins $pin_name] -buffer_cell BUFx2_ASAP7_75t_SL \
                    -buffer_name falling_clock_delay -net_name falling_clock_delay
                estimate_parasitics $estimate
            }
        }
    }
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The rising-edge arrival of clk_core at a pin, less the edge, in the
# middle between early and late at the slow corner.
proc rising_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# The SRAMs hang one level above the register leaves so that their inputs
# need few hold cells, which left those fed two levels up 35 ps before the
# mean and set the skew of clk_core. Each SRAM clock buffer is made weaker,
# one size at a time, until its pin is at most 28 ps before the mean.
proc align_sram_clocks {estimate} {
    set sizes {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
    set mean [mean_clock_arrival clk_core slow]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sram_clock_buffer* [$inst getName]]} {
            continue
        }
        set sram_pin [lindex [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] \
            -filter "direction == input"] 0]
        while {1} {
            set gap [expr {$mean - [rising_arrival $sram_pin]}]
            set size [lsearch $sizes [regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {}]]
            utl::info FLW 961 [format "SRAM clock %s: %.1f ps before the mean." [get_full_name $sram_pin] $gap]
            if {$gap <= 28 || $size < 0 || $size == [llength $sizes] - 1} {
                break
            }
            $inst swapMaster [[ord::get_db] findMaster "[lindex $sizes [expr {$size + 1}]]_ASAP7_75t_SL"]
            estimate_parasitics $estimate
        }
    }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# In shift mode the data ports count from a register on scan_clk, whose
# path runs through the test clock mux. At SS its derate costs the port
# registers about 20 ps of hold slack that the functional constraints do
# not show, so each register behind a data input is given PORT_HOLD_MARGIN
# by delay cells ahead of it.
proc pad_port_hold {margin estimate} {
    set ports [get_ports {rx_* fab_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hready ahb_hwdata*}]
    for {set round 0} {$round < 6} {incr round} {
        set pins {}
        foreach path [find_timing_paths -from $ports -path_delay min -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
            lappend pins [get_full_name [get_property $path endpoint]]
        }
        if {![llength $pins]} {
            return
        }
        utl::info FLW 959 "Port hold round $round: [llength $pins] registers under $margin ps."
        foreach pin $pins {
            insert_buffer -load_pins [get_pins $pin] -buffer_cell HB1xp67_ASAP7_75t_R \
                -buffer_name port_hold -net_name port_hold
        }
        estimate_parasitics $estimate
    }
    utl::warn FLW 957 "Port registers still under $margin ps of hold slack after six rounds."
}

# Setup is repaired first without the hold cells. Hold repair then may use
# HB1xp67 to HB4xp67, and every instance that it adds is a hold buffer.
proc repair_setup_and_hold {report_file {estimate -placement}} {
    set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

    set classes [hold_endpoint_classes $::env(HOLD_SLACK_MARGIN)]
    set_dont_use $hold_cells
    repair_timing_helper -setup

    set classes [dict merge [hold_endpoint_classes $::env(HOLD_SLACK_MARGIN)] $classes]
    unset_dont_use $hold_cells
    repair_timing_helper -hold
    pad_port_hold $::env(PORT_HOLD_MARGIN) $estimate
    set_dont_use $hold_cells

    name_hold_buffers $classes $report_file
}
