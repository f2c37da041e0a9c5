# ============================================================================
# das_top.toml  Sign-off configuration of the beamformer top level
# ============================================================================

include = ["signoff/das_top.limits.toml", "signoff/das_top_$variant.toml"]
design  = "designs/das_top.json"

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# Files and partition views of each build stand in
# signoff/das_top_VARIANT.toml: frozen, the default, or eco, the kit-update
# ECO (-D variant=eco).

[vars]
variant = "frozen"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/das_top_func.sdc", "constraints/das_top_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/das_top_shift.sdc", "constraints/das_top_scan.sdc"]

# ----------------------------------------------------------------------------
# Port budgets that the locked limits leave out
# ----------------------------------------------------------------------------
# The first entry that matches a port binds.

[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 1.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 1.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 25

[[timing.port]]
name      = "clk_*"
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "rst_*"
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flip-flops are swapped at the floorplan and stitched after global placement; the partitions' chains pass through"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.u_handshake.request", "u_reg_port.u_file.core_ack"]
reason = "register handshake: request into clk_core and acknowledge into clk_reg, two stages each"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.u_handshake.hold_write", "u_reg_port.u_handshake.hold_addr", "u_reg_port.u_handshake.hold_wdata", "u_reg_port.u_file.core_rdata"]
reason = "address, data and direction held while the synchronized request is high; read data held while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
modes  = ["func"]
reason = "the core reset also clears the first stage of the acknowledge synchronizer on clk_reg; its assertion, asynchronous to clk_reg, reaches no other clk_reg register except through the second stage, which only the clk_reg reset clears and which retimes the first stage's fall as it retimes a falling acknowledge; its release changes no state, because the first stage's input, the core's acknowledge, is low while the core is in reset"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_tx_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each released through its own two-stage synchronizer"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The extra rules take hours on the whole die, where the partition's own run
# has already checked them inside each copy. A release leaves them out above
# 10,000 cells too.

[decks]
extra_rules = false
