# ---------------------------------------------------------------------------
# frm_eco1.toml    Sign-off of revision 1.1, the overflow flag ECO
# ---------------------------------------------------------------------------

include        = "signoff/frm.limits.toml"
design         = "build/frm_eco1/src/design.json"
related_clocks = [["clk_core", "clk_fab"]]

# The proofs that the mutant check runs on its survivors stopped at their
# time limit in run mutants4, so every time-out is 30 times as long. In that
# run the limits of those proofs did not change with it.
patience       = 30

# The patched copy of the sources and its synthesis are the reference
[vars]
layout = "build/frm_eco1/results/asap7/frm/base/6_final.def"

[files]
synth = "build/frm_eco1/synth/frm_top.v"
def   = "$layout"
gds   = "build/frm_eco1/results/asap7/frm/base/6_final.gds"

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
names  = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CONTROL bits 0 and 1 are the only writable bits"

[[allow]]
what   = "constant_output"
names  = ["fab_err[1]", "fab_err[2]", "fab_err[3]", "fab_err[4]", "fab_err[5]", "fab_err[6]", "fab_err[7]", "fab_err[8]", "fab_err[9]", "fab_err[10]", "fab_err[11]", "fab_err[12]", "fab_err[13]", "fab_err[14]", "fab_err[15]"]
reason = "the segment that closes a packet after a core reset is always segment 0"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# The ECO starts from the routed and filled 1.0 layout. The five new
# registers are sinks that the clock tree gains: each hangs on a leaf of
# the clock that the patched netlist gives it. The five gates removed are
# the old logic of STATUS and ID read data bits 0 and 1 in the AHB-Lite
# slave, which drives nothing once the new logic takes its place.
[frozen]
start  = "build/frm/results/asap7/frm/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_ahb.stat_flag_clear_fab$_SDFF_PP0_",       # clear request, clk_fab
    "u_stats.xfer_fab_flag_clear$_SDFFE_PP0P_",   # its transfer register
    "u_stats.flag_clear_core$_SDFF_PP0_",         # one-cycle clear pulse
    "u_stats.overflow_flag$_SDFF_PP0_",           # the flag
    "u_stats.xfer_core_overflow$_DFFE_PP_",       # phased copy for STATUS
    "_056631_",                                   # address decode of the old read data
    "_056649_",                                   # old read data bit 0 and 1 logic
    "_056650_",
    "_056651_",
    "_056652_",
]
reason = "revision 1.1 adds five registers and replaces the logic of read data bits 0 and 1; nothing else may change"

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------

# No start cell moves. The patch adds 39 cells (5 registers, 33 gates
# copied from the patched netlist and a port buffer for CONTROL bit 1), and
# the timing ECO may add up to two hold buffers for each new register.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 49
