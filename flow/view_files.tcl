# ---------------------------------------------------------------------------
# view_files.tcl    Constraints of one mode, abstract and netlist
# ---------------------------------------------------------------------------

set mode   $::env(CHECK_MODE)
set folder [file dirname $::env(CHECK_REPORT)]

if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. scripts timing_setup.tcl]

    # The written constraints stand alone, with every port budget resolved
    # to a number.
    set written [list frm_top_$mode.sdc]
    write_sdc -digits 4 [file join $folder frm_top_$mode.sdc]

    if {$mode eq "func"} {
        # The obstructions follow the block's own shapes, so that a chip grid
        # can reach the M6 supply pins where M7 is free.
        write_abstract_lef [file join $folder frm_top.lef]
        write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $folder frm_top.v]
        lappend written frm_top.lef frm_top.v
    }
} message]} {
    puts "FAIL views/files/$mode: $message"
    exit 1
}

set handle [open $::env(CHECK_REPORT) w]
puts $handle "PASS views/files/$mode: [join $written {, }]"
close $handle
