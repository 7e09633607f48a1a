# ===========================================================================
# scan_shift.tcl : scan chains traced from the netlist
# ===========================================================================

set netlist $::env(NETLIST)
set work    $::env(WORK)
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
source [file join [file dirname [info script]] spares_used.tcl]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {[string match *.odb $netlist]} {
    read_db $netlist
    write_verilog $work/written.v
    set source $work/written.v
} else {
    read_lef $lef_dir/sg13g2_tech.lef
    read_lef $lef_dir/sg13g2_stdcell.lef
    read_lef $sram_lef
    read_verilog $netlist
    link_design dbr
    set source $netlist
}
set block [ord::get_db_block]

proc stop {message} {
    puts "scan_shift error: $message"
    exit 1
}

# Spare cells on the used list count as functional cells
if {[catch {spares_used} used]} {
    stop $used
}
set used_spares [dict create]
foreach name $used {
    if {[set inst [$block findInst $name]] eq "NULL"} {
        stop "used spare $name is not in $netlist"
    }
    dict set used_spares $name $inst
}

proc is_unused_spare {inst} {
    global used_spares
    set name [$inst getName]
    return [expr {[string match spare_c* $name] && ![dict exists $used_spares $name]}]
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc is_clock_gate {master} {
    return [regexp {^sg13g2_s?lgcp_} $master]
}

# ---------------------------------------------------------------------------
# Clock port of a flip-flop, and the gates on the way
# ---------------------------------------------------------------------------
proc clock_source {inst} {
    set gates {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [list [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}] $gates]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[is_clock_gate $master]} {
            lappend gates $cell
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [list "cell $master" $gates]
        }
    }
    return [list none $gates]
}

# ---------------------------------------------------------------------------
# Chains, traced back from each scan output
# ---------------------------------------------------------------------------
# Unused spare flip-flops (spare_c*) have a scan pin but are on no chain
set scan_total 0
set spare_flops 0
set spare_cells 0
foreach inst [$block getInsts] {
    if {[is_unused_spare $inst]} {
        incr spare_cells
        if {[is_scan_flop $inst]} {
            incr spare_flops
        }
    } elseif {[is_scan_flop $inst]} {
        incr scan_total
    }
}
if {$scan_total == 0} {
    stop "no scan flip-flops in $netlist"
}

set chain_file [open $work/chains.hex w]
set on_chains 0
set chains {}
set latches 0
for {set index 0} {$index < 10} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        stop "no port scan_out\[$index\]"
    }
    set net [$port getNet]
    set invert 0
    set chain {}
    while {1} {
        if {$net eq "NULL"} {
            stop "chain $index is open after [llength $chain] flops"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set names {}
            foreach bterm [$net getBTerms] {
                lappend names [$bterm getName]
            }
            if {[lsearch -exact $names "scan_in\[$index\]"] < 0} {
                stop "chain $index starts at net [$net getName] ($names), not at scan_in\[$index\]"
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_dllrq} $master]} {
            incr latches
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set invert [expr {!$invert}]
            set net [[$inst findITerm A] getNet]
        } elseif {[is_scan_flop $inst]} {
            if {[is_unused_spare $inst]} {
                stop "chain $index passes the unlisted spare [$inst getName]"
            }
            if {[[$driver getMTerm] getName] eq "Q_N"} {
                set invert [expr {!$invert}]
            }
            lappend chain $inst
            set net [[$inst findITerm SCD] getNet]
        } else {
            stop "chain $index reaches [$inst getName] ($master) after [llength $chain] flops"
        }
        if {[llength $chain] > $scan_total} {
            stop "chain $index loops"
        }
    }
    if {[llength $chain] == 0} {
        stop "chain $index holds no flip-flop"
    }

    # Clock of every flop on the chain
    set expected [expr {$index < 9 ? "core_clk" : "cfg_clk"}]
    set foreign 0
    foreach inst $chain {
        if {[lindex [clock_source $inst] 0] ne $expected} {
            incr foreign
        }
    }
    if {$foreign} {
        stop "chain $index has $foreign of [llength $chain] flops off $expected"
    }

    puts [format "scan_shift chain %d: %5d flops on %s%s" $index [llength $chain] $expected \
        [expr {$invert ? ", inverting" : ""}]]
    puts $chain_file [format "%08x" [expr {($invert << 16) | [llength $chain]}]]
    incr on_chains [llength $chain]
    lappend chains [lreverse $chain]
}
close $chain_file
puts "scan_shift traced $on_chains of $scan_total scan flops on chains, through $latches lockup latches"
puts "scan_shift left out $spare_cells spare cells (spare_c*), $spare_flops of them flip-flops"
if {[dict size $used_spares]} {
    set used_flops [llength [lmap inst [dict values $used_spares] {expr {[is_scan_flop $inst] ? $inst : [continue]}}]]
    puts "scan_shift counted [dict size $used_spares] used spare cells from $::env(SPARES_USED), $used_flops of them flip-flops"
}
if {$on_chains != $scan_total} {
    stop "[expr {$scan_total - $on_chains}] scan flops are on no chain"
}

# ---------------------------------------------------------------------------
# Simulation copy of the netlist
# ---------------------------------------------------------------------------
# The SDF reader of Icarus 13 drops every backslash of an escaped name and then
# splits the name at each dot, so a flat name such as
# g_lane[0].u_lane.active_reg is looked up as a hierarchy. Dots in instance
# names become slashes in the copy that is simulated and in its SDF.
proc sim_name {inst} {
    return [string map {. /} [string map {\\ ""} [$inst getName]]]
}

set masters {}
set renamed {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] 1
    set name [string map {\\ ""} [$inst getName]]
    if {[string first . $name] >= 0} {
        dict set renamed $name [sim_name $inst]
    }
}

# Unused spare cells are dropped from the copy. Their flip-flops never
# clock, so their probes would report flops that were never annotated. The
# tie cells stay, because used spares can take a constant from them.
set input [open $source r]
set output [open $work/netlist.v w]
set count 0
set dropped 0
set in_spare 0
while {[gets $input line] >= 0} {
    if {!$in_spare && [regexp {^\s*(\S+)\s+(spare_c\S*)\s*\(} $line -> master name]
        && [dict exists $masters $master] && ![dict exists $used_spares $name] && $master ne "sg13g2_tielo"} {
        set in_spare 1
        incr dropped
    }
    if {$in_spare} {
        set in_spare [expr {![regexp {\);\s*$} $line]}]
        continue
    }
    if {[regexp {^(\s*)(\S+)(\s+)\\(\S+)(\s.*)?$} $line -> indent master gap name rest]
        && [dict exists $masters $master] && [dict exists $renamed $name]} {
        set line "$indent$master$gap\\[dict get $renamed $name]$rest"
        incr count
    }
    puts $output $line
}
close $input
close $output
if {$count != [dict size $renamed]} {
    stop "renamed $count of [dict size $renamed] instances with a dot in their name"
}
set spare_ties [llength [lmap inst [$block getInsts] {
    expr {[is_unused_spare $inst] && [[$inst getMaster] getName] eq "sg13g2_tielo" ? $inst : [continue]}
}]]
if {$dropped + $spare_ties != $spare_cells} {
    stop "dropped $dropped of $spare_cells spare cells from the simulated copy, $spare_ties tie cells kept"
}

# ---------------------------------------------------------------------------
# Delays for the simulation
# ---------------------------------------------------------------------------
# Every flip-flop gets a clock-to-output delay, because the kit's models lose
# bits behind a zero-delay clock tree otherwise. The clock gate next to each
# chain flop gets a delay of its own, rising in steps of 0.2 ns in the order
# in which the chains reach the gates, so that a shift step into a later
# branch carries skew and passes only through a lockup latch on the
# launching branch. Netlists from before the lockup latches are checked
# with SCAN_SKEW_STEP=0.
proc sdf_name {inst} {
    return [regsub -all {([^A-Za-z0-9_])} [sim_name $inst] {\\\1}]
}

set skew_step [expr {[info exists ::env(SCAN_SKEW_STEP)] ? $::env(SCAN_SKEW_STEP) : 0.2}]
set skew_levels 8
set gate_delay {}
foreach inst [concat {*}$chains] {
    set gate [lindex [clock_source $inst] 1 0]
    if {$skew_step > 0 && $gate ne "" && ![dict exists $gate_delay $gate]} {
        set level [expr {[dict size $gate_delay] % $skew_levels + 1}]
        dict set gate_delay $gate [format %.3f [expr {$level * $skew_step}]]
    }
}

# Latest flop clock, which must stay well before the scan output is sampled
# 10 ns after the clock edge
set latest 0.0
foreach inst [concat {*}$chains] {
    set arrival 0.0
    foreach gate [lindex [clock_source $inst] 1] {
        if {[dict exists $gate_delay $gate]} {
            set arrival [expr {$arrival + [dict get $gate_delay $gate]}]
        }
    }
    set latest [expr {max($latest, $arrival)}]
}
if {$latest > 8.0} {
    stop "a flop clock arrives [format %.1f $latest] ns late, beyond the 8 ns that the testbench allows"
}

set sdf [open $work/flops.sdf w]
puts $sdf "(DELAYFILE\n(SDFVERSION \"3.0\")\n(DESIGN \"dbr\")\n(DIVIDER .)\n(TIMESCALE 1ns)"
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?df} $master] || [is_unused_spare $inst]} {
        continue
    }
    set paths ""
    foreach output {Q Q_N} {
        if {[$inst findITerm $output] ne "NULL"} {
            append paths " (IOPATH (posedge CLK) $output (0.1) (0.1))"
        }
    }
    puts $sdf "(CELL (CELLTYPE \"$master\") (INSTANCE [sdf_name $inst]) (DELAY (ABSOLUTE$paths)))"
    incr flops
}
dict for {gate delay} $gate_delay {
    set master [[$gate getMaster] getName]
    puts $sdf "(CELL (CELLTYPE \"$master\") (INSTANCE [sdf_name $gate]) (DELAY (ABSOLUTE (IOPATH CLK GCLK ($delay) ($delay)))))"
}
puts $sdf ")"
close $sdf
puts [format "scan_shift delays: %d flip-flops at 0.1 ns, %d clock gates, latest flop clock at %.1f ns" \
    $flops [dict size $gate_delay] $latest]
exit 0
