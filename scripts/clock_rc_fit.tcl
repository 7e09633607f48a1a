# ===========================================================================
# clock_rc_fit.tcl : clock sink arrivals, extracted or estimated
# ===========================================================================
# Run through ORFS's 'run' target on a final database, with FIT_MODE set to
# 'spef' (sign-off's parasitics in FIT_SPEF_SLOW and FIT_SPEF_FAST) or to
# 'R_C', a clock wire estimate in 1e-3 kohm/um and 1e-4 pF/um, and FIT_OUT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set mode $::env(FIT_MODE)
if {$mode eq "spef"} {
    read_spef -corner slow $::env(FIT_SPEF_SLOW)
    read_spef -corner fast $::env(FIT_SPEF_FAST)
} else {
    source $::env(DBR_ROOT)/flow/rc.tcl
    lassign [split $mode _] resistance capacitance
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set_wire_rc -corner $corner -clock -resistance [expr {$resistance * 1e-3}] \
            -capacitance [expr {$capacitance * 1e-4 * $scale}]
    }
    estimate_parasitics -placement
}

# Every tenth scan flip-flop, and every SRAM. The spare flip-flops
# (spare_c*) have no clock and are left out.
set pins {}
set count 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend pins [get_pins "[$inst getName]/A_ADDR\[0\]"]
    } elseif {[$inst findITerm SCD] eq "NULL"} {
        continue
    } elseif {[string match spare_c* [$inst getName]]} {
        incr spares
    } elseif {[incr count] % 10 == 0} {
        lappend pins [get_pins "[$inst getName]/D"]
    }
}
puts "clock_rc_fit: every tenth of $count scan flip-flops, $spares spare flip-flops (spare_c*) left out"

set out [open $::env(FIT_OUT) w]
foreach corner {slow fast} {
    foreach end [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        puts $out [format "%s %s %.4f" $corner [get_full_name [$end pin]] [expr {[$end target_clk_delay] * 1e9}]]
    }
}
close $out
