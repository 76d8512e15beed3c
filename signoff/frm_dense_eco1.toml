# ---------------------------------------------------------------------------
# frm_dense_eco1.toml    Sign-off of revision 1.2 on the dense derivative
# ---------------------------------------------------------------------------

include        = "signoff/frm_dense.limits.toml"
design         = "build/frm_dense_eco1/src/design.json"
related_clocks = [["clk_core", "clk_fab"]]

# The proofs that the mutant check runs on its survivors stopped at their
# time limit in run mutants4, so every time-out is 30 times as long, as in
# the configurations of releases 1.0 and 1.1.
patience       = 30

# The copy of the revision 1.2 sources with its own synthesis, and the
# layout of the metal-only change
[vars]
layout = "build/frm_dense_eco1/results/asap7/frm/base/6_final.def"

[files]
synth = "build/frm_dense_eco1/synth/frm_top.v"
def   = "$layout"
gds   = "build/frm_dense_eco1/results/asap7/frm/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/frm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frm_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit's model ORs each write into the old word, so both take the
# project's model with ordinary writes.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n"]
modes  = ["func"]
reason = "each asynchronous reset meets only frm_reset_sync chains, one in each clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fab_n"]
modes  = ["shift"]
reason = "test_mode holds the synchronised resets inactive, and the synchronisers stay out of the chains"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The scan flops check their scan inputs in functional mode too, so the
# scan ports take the input lanes' budget on clk_core there.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.040, 0.400]
output_ns = [-0.040, 0.400]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every access is a word access, NONSEQ and SEQ are treated alike, and the slave needs no burst, protection or lock information"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CONTROL bits 0 to 2 are the only writable bits"

[[allow]]
what   = "constant_output"
names  = ["fab_err[1]", "fab_err[2]", "fab_err[3]", "fab_err[4]", "fab_err[5]", "fab_err[6]", "fab_err[7]", "fab_err[8]", "fab_err[9]", "fab_err[10]", "fab_err[11]", "fab_err[12]", "fab_err[13]", "fab_err[14]", "fab_err[15]"]
reason = "the segment that closes a packet after a core reset is always segment 0"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# Revision 1.2 is a metal-only change on the derivative's routed layout:
# every cell, fill included, keeps its master, place and orientation, and
# the ports, pins, pin order and outline stay those of the derivative. The
# patch only reconnects spare cells, so no cell is added, removed, resized
# or moved, and the nets routed again are the patch's 33 new nets, the nine
# tie nets of the clusters it touches and the existing nets it taps.
[frozen]
start  = "build/frm_dense/results/asap7/frm/base/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision 1.2 is made in the metal layers alone on the routed layout of release 1.3, with spare cells already in its base layers"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The patch routes 70 nets again (33 new nets, the nine tie nets of the
# clusters it touches and the 28 existing nets it taps, specification
# 17.3), and the router moved 2 others in run eco12a. A further net moved
# is a change beyond the patch and fails the goal.
[[goal]]
figure = "nets_rerouted"
max    = 72
