# ---------------------------------------------------------------------------
# equiv_synth_ports.sed    Scan outputs taken off a synthesized netlist
# ---------------------------------------------------------------------------

# Run with sed -z, so that a pattern can span the lines of the port list.
s/,\n    scan_out)/)/
s/\n    scan_out,//
s/\n  output \(\[[0-9]*:[0-9]*\] \)\?scan_out;/\n  wire \1scan_out;/
