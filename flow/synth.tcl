# ==============================================================================
# synth.tcl : flat Yosys synthesis of dbr with inferred clock gates
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
set carry_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -flatten -run :fine {*}$carry_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$carry_map
chformal -remove
delete t:\$print
opt -purge
techmap -map $::env(LATCH_MAP_FILE)

# Register enables to clock gates
# The gate's test enable is tied low by clockgate and then moved to scan_mode,
# so that scan mode opens these gates as it opens the RTL's own.
set gate_cell $::env(CLOCK_GATE_CELL)
clockgate -pos $gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
    connect -port [lindex [split $gate /] end] SCE \\$::env(SCAN_MODE_PORT)
}
yosys cd ..

# Flip-flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
yosys rename -wire -suffix _reg t:sg13g2_df*
setundef -zero

# ABC recovers area up to the depth of the design's deepest cone, the
# rotators' products, so it mapped the evaluators' 29-bit sums as ripple
# chains of 6.9 ns at the slow corner (run 03 missed setup on them by
# 1.5 ns). The cones into the evaluators' registers are mapped first, on
# their own, where their own depth sets the target: 3.5 ns, at equal area.
select -set evaluator_regs c:*.u_delay.*_reg c:*.u_phase.*_reg
select -set evaluator_cone @evaluator_regs {%x:+[D]} @evaluator_regs %d %cie*
select -assert-min 1000 @evaluator_cone
log_cmd abc {*}$abc_args @evaluator_cone
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
