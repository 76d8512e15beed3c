# ---------------------------------------------------------------------------
# equiv_synth.mk    Synthesized netlist proved equal to the RTL
# ---------------------------------------------------------------------------

# gatesyn indents its declarations by two spaces and the layout netlist by
# one, so the scan outputs come off a synthesized netlist by a sed script
# of its own. It takes the place of EQUIV_PORTS.
EQUIV_SYNTH_PORTS = $(FRM_ROOT)/tools/equiv_synth_ports.sed

# The verdict of a run, as eqcheck writes it in the run's folder, and the
# line of a run that found a difference
EQUIV_REPORT_FILE  = eqcheck.txt
EQUIV_VERDICT      = Verdict
EQUIV_DIFFERENT    = Verdict: NOT-EQUIVALENT (exit 1)
