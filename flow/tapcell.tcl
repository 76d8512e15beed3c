# ---------------------------------------------------------------------------
# tapcell.tcl    Row cuts around the SRAMs and well taps
# ---------------------------------------------------------------------------

# Rows keep 2 um from each SRAM, the halo that the channels allow for.
# Taps every 25 um leave every cell within 12.5 um of one in its own row,
# against the kit's 30 um. Each short channel row gets its two end taps.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2 \
    -halo_width_y 2
