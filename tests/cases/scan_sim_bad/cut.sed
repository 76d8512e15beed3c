# ---------------------------------------------------------------------------
# cut.sed    Netlist edit that ties one scan input low
# ---------------------------------------------------------------------------

# The scan flop of input lane bit 300 loses its scan input, so its chain
# shifts zeros from there on.
/^ *SDF[A-Za-z0-9_]* \\u_decode\.in_data\[300\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
