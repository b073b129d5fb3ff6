# ------------------------------------------------------------------------------
# courser_final.toml   Top level sign-off, final revision
# ------------------------------------------------------------------------------

include = "signoff/courser.limits.toml"
name    = "courser-final"
design  = "design_final.json"

[files]
synth = "build/final/courser/synth/synth.v"
def   = "build/final/courser/6_final.def"
gds   = "build/final/courser/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/courser_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/courser_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Scan ports carry no functional data and take the tester's share.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.1773]
output_ns = [0.0, 0.1773]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "courser_aligner"
lef  = "build/aligner/abstract/aligner.lef"
gds  = "build/aligner/6_final.gds"
lib  = { slow = "build/aligner/abstract/aligner_ss.lib", typical = "build/aligner/abstract/aligner_tt.lib", fast = "build/aligner/abstract/aligner_ff.lib" }

[[macro]]
name = "courser_slice"
lef  = "build/final/slice/abstract/slice.lef"
gds  = "build/final/slice/6_final.gds"
lib  = { slow = "build/final/slice/abstract/slice_ss.lib", typical = "build/final/slice/abstract/slice_tt.lib", fast = "build/final/slice/abstract/slice_ff.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flow swaps the flip-flops for scan flip-flops and stitches the chains after placement, and until then the RTL ties scan_out low."

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "The slave answers single 32-bit transfers. A burst's beats reach it as separate NONSEQ or SEQ transfers, which need only HTRANS[1], and protection and lock change nothing in a register file (interface specification, section 4.4)."

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Scan data in func mode
[[crossing]]
scheme = "other"
from   = ["scan_in*"]
modes  = ["func"]
reason = "In func mode scan_en holds every SI pin deselected, so scan_in carries no data and its setup is false. The equivalence run proves each netlist with scan_en at 0 equal to the RTL, where scan_in drives nothing. Shift mode times the chains against their own clocks."

# Core reset
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core_rst_n asserts asynchronously and reaches only the two stages of the core reset synchronizer, which release it on core_clk."

# Fabric reset
[[crossing]]
scheme = "synchroniser"
from   = ["fab_rst_n"]
to     = ["u_ahb_slave.u_reset_sync.stage1*"]
reason = "The assertion of fab_rst_n acts on the bridge only after two fab_clk stages."

[[crossing]]
scheme = "other"
from   = ["fab_rst_n"]
reason = "fab_rst_n also gates the bridge's reset directly, so that its release acts on the first fab_clk edge that samples it high. AHB-Lite releases the reset on an HCLK edge, so that path is synchronous, and the SDC times it against fab_clk with the 1.1 ns budget."

# Register bridge handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.request*", "u_crossing.reset_echo*"]
reason = "The request line and the fabric's echo of a core reset each pass a two-stage synchronizer into core_clk."

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.acknowledge*"]
reason = "The acknowledge line passes a two-stage synchronizer into fab_clk."

# Core reset state
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.core_reset_flag*"]
reason = "The core reset state passes a two-stage synchronizer into fab_clk. It stays high for at least eight core_clk cycles (5.7 ns) however short the reset pulse, so the fabric samples it while fab_clk runs during the reset at a period under eight core_clk periods (2.0 ns against 5.67 ns at the rated clocks)."

# Held address, write data and read data
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.held_*", "u_crossing.reply_*_hold*"]
reason = "The core copies the held address and write data through a clock gate enabled from the synchronized request, at most four core_clk edges after the request rises. The bridge takes no new address phase until the access has ended, except after a fabric reset, whose release comes at the earliest two fab_clk cycles after the request rose. The copy therefore comes first while four core_clk periods are shorter than two fab_clk periods (2.84 ns against 4.0 ns at the rated clocks). The held read data and error stay unchanged until the next access, and the fabric copies them through a clock gate and a state change enabled from the synchronized acknowledge."

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Feed points are not given yet. The bump map of the package is not part of the
# specification, so until it is the grid is fed over all of its M9 pins, which
# reads a lower drop than real bumps would.

# ------------------------------------------------------------------------------
# Frozen from the base revision
# ------------------------------------------------------------------------------

[frozen]
start  = "build/courser/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "The final revision keeps the base revision's outline, ports and pins, and the aligner's layout, so that either revision drops into the same place in a switch."
