# ---------------------------------------------------------------------------
# break.tcl    Routed layout with a few hold and setup misses
# ---------------------------------------------------------------------------

# Threshold swaps keep each cell's footprint and pins, so the routing of
# the layout stays whole and only the timing moves.
define_corners SS FF
foreach corner {SS FF} {
    foreach liberty $::env(${corner}_LIB_FILES) {
        read_liberty -corner $corner $liberty
    }
}
read_db $::env(BAD_SOURCE)

# ---------------------------------------------------------------------------
# Functional timing on extracted wires
# ---------------------------------------------------------------------------

set spef_file [file rootname $::env(BAD_DB)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
read_spef $spef_file

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FRM_ROOT)/constraints/frm_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# ---------------------------------------------------------------------------
# Cells on a path and threshold swaps
# ---------------------------------------------------------------------------

proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_property $pin instance]]
        if {$name ni $cells} {
            lappend cells $name
        }
    }
    return $cells
}

# The scan input buffers are dont_touch and keep their cells.
proc swap_threshold {names flavor} {
    foreach name $names {
        set inst [get_cells $name]
        if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
            continue
        }
        set master [get_property $inst ref_name]
        if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavor" target] || $target eq $master} {
            continue
        }
        replace_cell $inst [lindex [get_lib_cells */$target] 0]
        puts "swapped [string map {\\ {}} $name] $master -> $target"
    }
}

proc worst {kind scene} {
    set path [lindex [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack] 0]
    return [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

puts "before: hold at FF [worst min FF], setup at SS [worst max SS]"

# ---------------------------------------------------------------------------
# Hold misses at FF
# ---------------------------------------------------------------------------

# Every cell on the eight tightest hold paths of each group at FF goes to
# SLVT, which shortens clock-to-output and the hold buffers' delay.
foreach path [find_timing_paths -path_delay min -scenes FF -sort_by_slack \
                  -group_path_count 8 -endpoint_path_count 1] {
    swap_threshold [path_cells $path] SL
}

# ---------------------------------------------------------------------------
# Setup misses at SS
# ---------------------------------------------------------------------------

# Every cell on the two worst setup paths of each group at SS goes to RVT.
foreach path [find_timing_paths -path_delay max -scenes SS -sort_by_slack \
                  -group_path_count 2 -endpoint_path_count 1] {
    swap_threshold [path_cells $path] R
}

puts "after: hold at FF [worst min FF], setup at SS [worst max SS]"
write_db $::env(BAD_DB)
