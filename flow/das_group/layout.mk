# ============================================================================
# layout.mk  Flow settings of the channel group from the clock tree on
# ============================================================================
# The clock-tree, routing and final stages read this file, which adds to the
# settings of config.mk. A change here reruns those stages only, since the
# earlier stages are keyed on config.mk (see the Makefile).

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Every clock pin south of the macro stack's top edge is led down a side
# channel by taps placed before the tree is built.
export PRE_CTS_TCL = $(GROUP_DIR)/clock_taps.tcl
