# ============================================================================
# das_group.toml  Sign-off configuration of the channel-group partition
# ============================================================================

include = "signoff/das_group.limits.toml"
design  = "designs/das_group.json"
