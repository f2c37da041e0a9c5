# ============================================================================
# das_group.toml  Sign-off configuration of the channel-group partition
# ============================================================================

include = ["signoff/das_group.limits.toml", "signoff/das_group_$variant.toml"]
design  = "designs/das_group.json"

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# The files of each build stand in signoff/das_group_VARIANT.toml: frozen,
# the default, or eco, the kit-update ECO (-D variant=eco).

[vars]
variant = "frozen"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/das_group_func.sdc", "constraints/das_group_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/das_group_shift.sdc", "constraints/das_group_scan.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top in constraints/das_group_func.sdc
# ----------------------------------------------------------------------------
# The first entry that matches a port binds, so the scan ports come first.

[[timing.port]]
name      = "clk_core"
driver    = "sg13g2_buf_2"
load_ff   = 25

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_2"
load_ff   = 25

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 4.0]
driver    = "sg13g2_buf_2"
load_ff   = 25

[[timing.port]]
name      = "echo*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_2"
load_ff   = 25

[[timing.port]]
name      = "bc_*"
input_ns  = [0.3, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 25

[[timing.port]]
name      = "advance"
input_ns  = [0.3, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 25

[[timing.port]]
name      = "rst_n"
input_ns  = [0.3, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 25

[[timing.port]]
name      = "capture_done"
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 25

[[timing.port]]
name      = "*_in*"
input_ns  = [0.15, 1.7]
driver    = "sg13g2_buf_2"
load_ff   = 25

[[timing.port]]
name      = "*_out*"
output_ns = [-0.15, 6.8]
driver    = "sg13g2_buf_2"
load_ff   = 25

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["bc_index[10]", "test_mode"]
reason = "bc_index[10] selects nothing inside a partition, whose bank address takes bits 9 to 0; test_mode has no load here, since the clock gates take scan_en and the reset arrives synchronized from the top. Both stay as pins so that every copy meets the top's buses."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are put in by the flow before placement; the RTL ties scan_out low"
