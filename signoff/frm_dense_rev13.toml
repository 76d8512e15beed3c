# ---------------------------------------------------------------------------
# frm_dense_rev13.toml    Sign-off of revision 1.3 on the dense derivative
# ---------------------------------------------------------------------------

include        = "signoff/frm_dense.limits.toml"
design         = "build/frm_dense_rev13/src/design.json"
related_clocks = [["clk_core", "clk_fab"]]

# The proofs that the mutant check runs on its survivors stopped at their
# time limit in run mutants4, so every time-out is 30 times as long, as in
# the configurations of releases 1.0 and 1.1.
patience       = 30

# The copy of the revision 1.3 sources, and its own synthesis and layout
# on the derivative's floorplan
[vars]
layout = "build/frm_dense_rev13/results/asap7/frm/base/6_final.def"

[files]
synth = "build/frm_dense_rev13/synth/frm_top.v"
def   = "$layout"
gds   = "build/frm_dense_rev13/results/asap7/frm/base/6_final.gds"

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
# Pin compatibility
# ---------------------------------------------------------------------------

# Revision 1.3 is laid out afresh from its RTL with the derivative's
# floorplan, so it takes the place of releases 1.3 and 1.4 in the chip.
[frozen]
start  = "build/frm_dense/results/asap7/frm/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "revision 1.3 connects to the same bridge signals at the same pins and on the same outline as the dense derivative of release 1.3"
