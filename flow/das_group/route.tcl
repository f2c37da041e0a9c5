# ============================================================================
# route.tcl  Global-routing capacity of the channel group
# ============================================================================

# Every word read from the echo macros passes the upper pair through the two
# side channels, on Metal2 and Metal4, and runs along the upper pin channel
# on Metal3 and Metal5. At the shared adjustments those channels overflow and
# the router takes the last nets straight through a macro, so the partition
# keeps less of each layer in reserve. Detailed routing is slower for it.
# With the rows 2.16 um from the macros, 11 units still overflowed on Metal3
# and Metal5 at the east end of the upper pin channel at 0.30 on Metal3.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
