# ---------------------------------------------------------------------------
# image.tcl    Picture of the placed layout
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros only: the supply straps would cover the placement. At
# under 0.25 um a pixel every cell row is drawn.
save_image -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    $::env(IMAGE_FILE)
