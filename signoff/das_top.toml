# ============================================================================
# das_top.toml  Sign-off configuration of the beamformer top level
# ============================================================================

include = "signoff/das_top.limits.toml"
design  = "designs/das_top.json"

# Hardened partition, four copies
[[macro]]
name = "das_group"
lef  = "build/das_group/das_group.lef"
gds  = "build/das_group/das_group.gds"
lib  = { slow = "build/das_group/das_group_slow.lib", typical = "build/das_group/das_group_typical.lib", fast = "build/das_group/das_group_fast.lib" }
