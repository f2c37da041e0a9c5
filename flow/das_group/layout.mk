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

# Global routing: the routing capacity (route.tcl, which the ECO rounds read
# too), then the antenna diodes (antenna.tcl reads route.tcl first). The
# antenna repair after detailed routing aims below the limits.
export PRE_GLOBAL_ROUTE_TCL = $(GROUP_DIR)/antenna.tcl
export PRE_DETAIL_ROUTE_TCL = $(LIBRARY_DIR)/antenna_margin.tcl

# Repair margins
# Sign-off extracts the slow corner at the maximum RC, above the flow's
# estimates, so the first routed partition missed setup by 0.28 ns on the echo
# control and the slew limit of the macros' address pins. Repair after global
# routing aims inside the limits by these margins.
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN        = 30
export CAP_MARGIN         = 30
