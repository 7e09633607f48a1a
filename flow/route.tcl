# ==============================================================================
# route.tcl : global routing capacity per layer
# ==============================================================================

# The repairs after global routing estimate parasitics as sign-off extracts them
source $::env(DBR_ROOT)/flow/rc.tcl

# Metal2 is kept light because crowding it slows detailed routing most.
# With timing-driven placement, Metal3 and Metal5 at 0.5 and 0.15 overflowed
# by 3 to 17 edges where the lanes' SRAM nets leave the SRAM column, near
# x = 500 um between bands 1 and 2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
