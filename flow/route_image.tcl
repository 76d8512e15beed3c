# ---------------------------------------------------------------------------
# route_image.tcl    Picture of the routed layout
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, SRAMs and the signal wires on M2 to M4. The supply grid, the
# filler cells and the long wires on M5 to M7 would hide the rest, and at
# about 0.4 um a pixel the picture stays small enough for the README.
save_image -width 720 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    $::env(IMAGE_FILE)
