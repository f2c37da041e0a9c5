# ============================================================================
# antenna_margin.tcl  Antenna repair below the limits, in detailed routing
# ============================================================================
# PRE_DETAIL_ROUTE_TCL of both levels: the flow's repair after detailed
# routing aims at the margin below the technology's ratios
# (flow/lib/antenna.tcl).

source $::env(PROJECT_ROOT)/flow/lib/antenna.tcl
antenna::use_margin
