# ------------------------------------------------------------------------------
# aligner.toml   Aligner partition sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/aligner.limits.toml"
design  = "designs/aligner.json"

[files]
synth = "build/aligner/synth/synth.v"
def   = "build/aligner/6_final.def"
gds   = "build/aligner/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/aligner_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aligner_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The top's budget plus the top's part of the path, and the shares of a hop
# between levels. The derivation stands in the constraints.
[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
input_ns  = [-0.040, 0.350]

[[timing.port]]
name      = ["enc_*"]
modes     = ["func"]
input_ns  = [-0.040, 0.440]
output_ns = [ 0.000, 0.440]

[[timing.port]]
name      = ["spine_*", "ring_*", "rst_n"]
modes     = ["func"]
input_ns  = [ 0.030, 0.3842]
output_ns = [ 0.000, 0.4342]

# Scan ports carry no functional data and take the tester's share.
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [-0.015, 0.1773]
output_ns = [ 0.000, 0.1773]

# The hops into the aligner keep their senders' repair while shifting.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [ 0.3, 25.0]
output_pct = [ 0.0, 25.0]

[[timing.port]]
name      = ["dec_*", "enc_*", "scan_*", "test_mode"]
modes     = ["shift"]
input_pct = [-0.15, 25.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Bit 1 of each block's sync header in the transmit bundle
[[allow]]
what   = "unread_input"
names  = ["spine_tx_in[1]", "spine_tx_in[67]", "spine_tx_in[135]", "spine_tx_in[201]",
          "spine_tx_in[269]", "spine_tx_in[335]", "spine_tx_in[403]", "spine_tx_in[469]"]
reason = "The slices write every transmit block with a valid sync header (01 or 10), so its first bit alone tells data from control, and the 256b/257b transcoder reads only that bit."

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

# The grid is fed over the aligner's M6 supply pins, where the top's M7 straps
# land, so no other feed points are given.
