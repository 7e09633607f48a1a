# ==============================================================================
# route.tcl : global routing capacity per layer
# ==============================================================================

# The repairs after global routing estimate parasitics as sign-off extracts them
source $::env(DBR_ROOT)/flow/rc.tcl

# Metal2 is kept light because crowding it slows detailed routing most.
# The SRAMs block Metal1 to Metal4 and Metal5 runs west to east, so every
# net between the SRAM channels of different bands runs down the strip east
# of the SRAM column. With timing-driven placement, that strip overflowed
# by 3 to 17 edges near x = 500 um between bands 1 and 2 (0.5 and 0.15 on
# Metal3 and Metal5 in run 04, then 0.4 and 0.1 with 300 um wire segments
# in run 05). A region adjustment can only take capacity away, so the
# layers give more everywhere.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# The repairs after global routing and the ECO keep off the evaluators' inputs
source $::env(DBR_ROOT)/flow/evaluator_nets.tcl
utl::info FLW 943 "[hold_evaluator_nets 1] evaluator input nets held from the repairs after global routing"
