# ============================================================================
# resize.tcl  Setup repair before detailed placement
# ============================================================================

# The sample registers sit in the pin channels, far from the multipliers they
# feed, and repair_design only mends slew and fanout on those wires. Setup is
# therefore repaired here, against ideal clocks and with a margin for the
# tree; hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 0.2
