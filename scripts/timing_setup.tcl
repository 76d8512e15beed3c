# ---------------------------------------------------------------------------
# timing_setup.tcl    Layout, one corner and one mode for timing
# ---------------------------------------------------------------------------

# Each input must exist: a missing file ends the session before any figure.
proc required_files {names} {
    set files {}
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
        foreach file $::env($name) {
            if {![file readable $file]} {
                error "$name names $file, which cannot be read"
            }
            lappend files $file
        }
    }
    return $files
}

# ---------------------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------------------

foreach lef [required_files CHECK_LEFS] {
    read_lef $lef
}
foreach liberty [required_files CHECK_LIBS] {
    read_liberty $liberty
}
read_def [required_files CHECK_DEF]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Extracted parasitics where the layout has them, otherwise the platform's
# layer values on placement estimates.
proc load_parasitics {} {
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef [required_files CHECK_SPEF]
        return "extracted, [file tail $::env(CHECK_SPEF)]"
    }
    source [required_files CHECK_RC]
    estimate_parasitics -placement
    return "estimated from placement"
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick, so the parasitics come first. They are read
# again after the constraints, since a load set later is timed wrongly
# until then.
set parasitics [load_parasitics]

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------

# The functional constraints hold the test ports once a sign-off mode is
# named. After the tree the clocks are propagated and the port budgets
# follow it. A placed layout keeps ideal clocks.
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
read_sdc [required_files CHECK_SDC]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
load_parasitics
