# ==============================================================================
# clock.tcl : timing repair on the built clock tree of dbr
# ==============================================================================

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(DBR_FLOW_SDC)
source $::env(DBR_ROOT)/flow/rc.tcl
estimate_parasitics -placement

# The SRAM clock pins lead their lane's registers (flow/sram_lead.tcl)
source $::env(DBR_ROOT)/flow/sram_lead.tcl

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
repair_timing_helper -setup

source $::env(DBR_ROOT)/flow/evaluator_nets.tcl
utl::info FLW 942 "[hold_evaluator_nets 1] evaluator input nets held from hold repair"
repair_timing_helper -hold
hold_evaluator_nets 0

source $::env(DBR_ROOT)/flow/sram_drivers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
