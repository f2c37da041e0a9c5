# ============================================================================
# placed_repair.tcl  Placement's timing repair without hold (flow 1.1)
# ============================================================================
# Flow 1.1 only (TOP_FLOW=1.1): top.mk names this file as the hook before
# the flow's timing repair after detailed placement.
#
# Clocks are ideal at placement. A partition view times its outputs from its
# clock pin without the tree inside it, whose delay (the view's clock tree
# path) counts only once clocks are propagated, so a partition output
# appears about one insertion delay early: 561 hold misses, down to
# -0.61 ns, at placement in the first build of flow 1.1, each gone once the
# tree adds that delay. Repairing them here would put delay on the strip and
# boundary nets that the built tree does not need. Hold is therefore
# repaired after the tree (flow/das_top/clock.tcl), with propagated clocks,
# and this stage repairs setup only.

rename repair_timing ::placed_repair_timing
proc repair_timing {args} {
  puts "placed_repair: repair_timing -setup $args (hold is repaired after the tree)"
  ::placed_repair_timing -setup {*}$args
}
