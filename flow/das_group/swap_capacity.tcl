# ============================================================================
# swap_capacity.tcl  Global-routing capacity of the partition's kit-update swap
# ============================================================================

# The swap reroutes only the nets of swapped cells (about 6,100 of 25,700),
# and the global router counts the guides of every other net as used, so
# the reserve that route.tcl keeps for detailed routing is charged again on
# tracks whose use is already known. With route.tcl's reserve the swap of the
# partition built with the 4.0 ns echo budget overflowed by 112 units (three
# nets, through cells that the reserve left with no track: the gap between
# the macro pairs and the south-east corner) and stopped with GRT-0116; with
# half of it the same swap routes with no overflow.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.00
