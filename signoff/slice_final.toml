# ------------------------------------------------------------------------------
# slice_final.toml   Instance slice sign-off, final revision
# ------------------------------------------------------------------------------

include = "signoff/slice.limits.toml"
name    = "slice-final"
design  = "designs/slice_final.json"

[files]
synth = "build/final/slice/synth/synth.v"
def   = "build/final/slice/6_final.def"
gds   = "build/final/slice/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slice_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Shares of a hop between levels. The derivation stands in the constraints.
[[timing.port]]
name      = ["shim_*"]
modes     = ["func"]
input_ns  = [-0.040, 0.420]
output_ns = [ 0.000, 0.420]

[[timing.port]]
name      = ["chain_*", "ring_*", "rst_n"]
modes     = ["func"]
input_ns  = [-0.015, 0.3842]
output_ns = [ 0.000, 0.4342]

# Scan ports carry no functional data and take the tester's share.
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [-0.015, 0.1773]
output_ns = [ 0.000, 0.1773]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [-0.15, 25.0]
output_pct = [ 0.0, 25.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is declared with the scan ports for the tester. The clock gates take their test enable from scan_en, and no level has a clock mux or an asynchronous reset outside the core reset synchronizer for it to control, so in this revision it drives nothing."

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flow swaps the flip-flops for scan flip-flops and stitches the chains after placement, and until then the RTL ties scan_out low."

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The grid is fed over the slice's M6 supply pins, where the top's M7 straps
# land, so no other feed points are given.

# ------------------------------------------------------------------------------
# Frozen from the base revision
# ------------------------------------------------------------------------------

[frozen]
start  = "build/slice/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "The final revision adds the test pattern units inside the base revision's outline, with the base's ports and pins, so that the top places either revision in the same place."
