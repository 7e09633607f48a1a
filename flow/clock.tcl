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

# Delay cells on the evaluators' sum inputs come straight off their setup
# slack (run 08), so those nets are held from hold repair
set evaluator_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {\.u_(delay|phase)\.\S+_reg$} [$inst getName]]} continue
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL" && ![[$data getNet] isDoNotTouch]} {
        lappend evaluator_nets [$data getNet]
        [$data getNet] setDoNotTouch 1
    }
}
utl::info FLW 942 "[llength $evaluator_nets] evaluator input nets held from hold repair"
repair_timing_helper -hold
foreach net $evaluator_nets {
    $net setDoNotTouch 0
}

source $::env(DBR_ROOT)/flow/sram_drivers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
