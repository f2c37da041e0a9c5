# ============================================================================
# layout.mk  Flow settings of the top from the clock tree on
# ============================================================================
# The clock-tree, routing and final stages read this file, which adds to the
# settings of config.mk. A change here reruns those stages only.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
export PRE_CTS_TCL = $(TOP_DIR)/clock_taps.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL         = $(TOP_DIR)/antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# The antenna repair after detailed routing aims below the limits.
export PRE_DETAIL_ROUTE_TCL         = $(LIBRARY_DIR)/antenna_margin.tcl

# Plain fill only, because the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The partition's layout goes into the top's GDS.
GROUP_GDS ?= $(PROJECT_ROOT)/build/das_group/results/ihp-sg13g2/das_group/base/6_final.gds
export ADDITIONAL_GDS += $(GROUP_GDS)

# Repair margins
# Sign-off extracts the slow corner at the maximum RC, above the flow's
# estimates, so repair from the tree on aims inside the limits by these
# margins, as in the partition.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN  = 0.05
export SLEW_MARGIN        = 30
export CAP_MARGIN         = 30
