# ---------------------------------------------------------------------------
# view_timing.tcl    Liberty timing view of one corner
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output delays and hide hold misses in the parent.
set corner $::env(CHECK_CORNER)
set folder [file dirname $::env(CHECK_REPORT)]
set ::env(TIMING_VIEW) 1

if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. scripts timing_setup.tcl]
    set view [file join $folder frm_top_$corner.lib]
    write_timing_model -library_name frm_top_$corner -cell_name frm_top $view
    if {![file size $view]} {
        error "$view is empty"
    }
} message]} {
    puts "FAIL views/timing/$corner: $message"
    exit 1
}

set handle [open $::env(CHECK_REPORT) w]
puts $handle "PASS views/timing/$corner: [file tail $view], func mode, parasitics $parasitics"
close $handle
