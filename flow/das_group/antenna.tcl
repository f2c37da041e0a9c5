# ============================================================================
# antenna.tcl  Antenna diodes at the partition's inputs and the macros'
# ============================================================================
# PRE_GLOBAL_ROUTE_TCL of the partition (layout.mk): the routing capacity of
# route.tcl, then the diodes. The top's nets end on the partition's pins, and
# the top sees only its abstract, so the partition protects its own inputs: a
# diode at each input pin and one beside each gate that the input drives. Each
# signal input of an echo macro gets a diode at its pin too, since the macro's
# own wire and gates add to the net's ratio in the GDS; its tied inputs have a
# tie cell each beside them (flow/lib/antenna.tcl).

source $::env(PROJECT_ROOT)/flow/das_group/route.tcl
source $::env(PROJECT_ROOT)/flow/lib/antenna.tcl

set ports  [antenna::port_inputs input_diode]
set macros [antenna::macro_inputs RM_IHPSG13_1P_512x64_c2_bm_bist macro_diode]
puts "antenna: $ports diodes at input pins and their gates, $macros at macro inputs"

global_connect
detailed_placement
check_placement

# The flow's repair after global routing aims below the limits
antenna::use_margin
