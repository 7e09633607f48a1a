# ==============================================================================
# eco_parasitics.tcl : sign-off extraction of a routed dbr
# ==============================================================================

# Extraction alters the database's wiring as the detailed router reads it
# (run 07's database then started detailed routing with 338,594 markers), so
# it runs in a session of its own that writes no database. ECO_INPUT names
# the database, ECO_NAME the parasitics written beside it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

set ::clock_tree_built 1
source $::env(DBR_FLOW_SDC)

# ------------------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------------------
# Extracted as sign-off extracts: the kit's OpenRCX rules, every cut at the
# technology LEF's resistance, and one result scaled to 1.12 of its
# capacitance at the slow corner and 0.88 at the fast one. The cut values are
# put back before the database is written.
proc eco_cut_resistance {} {
    set channel [open $::env(TECH_LEF)]
    set lef [read $channel]
    close $channel
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} continue
        set name [$layer getName]
        if {[regexp "\nLAYER $name\n(.*?)\nEND $name\n" $lef -> body]
            && [regexp {\n\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            lappend cuts $layer $ohms
        }
    }
    return $cuts
}

proc eco_extract {name} {
    set saved {}
    foreach {layer ohms} [eco_cut_resistance] {
        lappend saved $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach {layer ohms} $saved {
        $layer setResistance $ohms
    }

    set channel [open $::env(RESULTS_DIR)/$name.spef]
    set spef [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF"]
        if {$scaled eq $spef} {
            error "eco.tcl: no *C_UNIT 1 PF line in $name.spef"
        }
        set channel [open $::env(RESULTS_DIR)/${name}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
    }
}

proc eco_worst {corner delay} {
    set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e9 : 0.0}]
}

proc eco_report {label} {
    foreach corner {slow fast} {
        utl::info FLW 963 [format "%s, %s corner: worst setup slack %.3f ns, hold %.3f ns" $label $corner \
            [eco_worst $corner max] [eco_worst $corner min]]
    }
    report_check_types -max_slew -max_capacitance -violators
}

eco_extract $::env(ECO_NAME)
eco_report $::env(ECO_NAME)
