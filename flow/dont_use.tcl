# ---------------------------------------------------------------------------
# dont_use.tcl    Barred cells up to the clock tree
# ---------------------------------------------------------------------------

# The floorplan step sizes cells without the flow's barred list, so it is
# given here. The hold cells HB1xp67 to HB4xp67 serve hold repair after
# the clock tree. Until then sizing would take them for small buffers.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {HB*_ASAP7*}
