# ---------------------------------------------------------------------------
# synth.tcl    Slow-corner synthesis of frm_top
# ---------------------------------------------------------------------------

set top         $env(DESIGN_NAME)
set out_dir     $env(SYNTH_DIR)
set file_list   $env(RTL_FILE_LIST)
set sdc_file    $env(SYNTH_SDC)

set_thread_count $env(NUM_CORES)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
    read_lef -library $lef
}

set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -per_port

# ---------------------------------------------------------------------------
# Register and clock gate rules
# ---------------------------------------------------------------------------

# Registers pair by name with the RTL, so that the RTL check of sign-off
# and the write-offset copies in the packer slices survive synthesis.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

set sources {}
set list_dir [file dirname $file_list]
set handle [open $file_list r]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        read_rtl -include [string trimright $folder +]
        continue
    }
    if {![file exists $line]} {
        set line [file join $list_dir $line]
    }
    lappend sources $line
}
close $handle

set parameters {}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}

# Reset synchronizers are kept whole, so that nothing joins their stages
# and layout can find them by name; the netlist is written flat.
set_keep_hierarchy frm_reset_sync

read_rtl -top $top {*}$parameters {*}$sources
link_design $top
read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc_file

# Reset synchronizers stay out of the scan chains; layout finds their
# flops by these instance names.
set handle [open $out_dir/reset_sync.txt w]
foreach cell [get_cells -hierarchical * -filter "ref_name == frm_reset_sync"] {
    puts $handle [get_full_name $cell]
}
close $handle

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_netlist -flat $out_dir/$top.v

# ---------------------------------------------------------------------------
# Counts for the size of the design
# ---------------------------------------------------------------------------

set cells 0
set area 0.0
set flops 0
set clock_gates 0
array set by_vt {LVT 0 RVT 0 SLVT 0}
array set vt_suffix {_L LVT _R RVT _SL SLVT}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
    if {[regexp {^ICG} $master]} {
        incr clock_gates
    }
    if {[regexp {_ASAP7_75t(_L|_R|_SL)$} $master -> suffix]} {
        incr by_vt($vt_suffix($suffix))
    }
}
set macros [llength [get_cells * -filter "is_macro == true"]]

set report [open $out_dir/size.txt w]
puts $report [format "%-22s %s" "Design" $top]
puts $report [format "%-22s %s" "Parameters" $env(SYNTH_PARAMETERS)]
puts $report [format "%-22s %d" "Standard cells" $cells]
puts $report [format "%-22s %d" "Flip-flops" $flops]
puts $report [format "%-22s %d" "Clock gates" $clock_gates]
puts $report [format "%-22s %d" "Macros" $macros]
puts $report [format "%-22s %.1f" "Cell area (um2)" $area]
puts $report [format "%-22s %.1f" "Setup WNS (ps, ideal)" [worst_slack -max]]
foreach vt {LVT RVT SLVT} {
    set share [expr {$cells ? 100.0 * $by_vt($vt) / $cells : 0.0}]
    puts $report [format "%-22s %d (%.1f%%)" "$vt cells" $by_vt($vt) $share]
}
close $report
