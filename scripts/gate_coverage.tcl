# ===========================================================================
# gate_coverage.tcl : flip-flops whose clock passes a clock gate
# ===========================================================================

set netlist $::env(NETLIST)
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
source [file join [file dirname [info script]] spares_used.tcl]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {[string match *.odb $netlist]} {
    read_db $netlist
} else {
    read_lef $lef_dir/sg13g2_tech.lef
    read_lef $lef_dir/sg13g2_stdcell.lef
    read_lef $sram_lef
    read_verilog $netlist
    link_design dbr
}
set block [ord::get_db_block]

# Spare cells on the used list count as functional cells
if {[catch {spares_used} used_spares]} {
    puts "gate_coverage $used_spares"
    exit 1
}
foreach name $used_spares {
    if {[$block findInst $name] eq "NULL"} {
        puts "gate_coverage used spare $name is not in $netlist"
        exit 1
    }
}

proc grouped {number} {
    while {[regsub {^(\d+)(\d{3})} $number {\1,\2} number]} {}
    return $number
}

# ---------------------------------------------------------------------------
# Clock source of each flip-flop
# ---------------------------------------------------------------------------
# The clock is followed back through buffers, inverters and delay cells. The
# first other driver decides, and a port or any other cell leaves the flop
# ungated.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "unconnected"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] > 0} {
                return "port [$net getName]"
            }
            return "undriven [$net getName]"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            return "gate"
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return "cell $master"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return "loop"
}

# Unused spare flip-flops (spare_c*) are clocked by a tie cell and left out
set flops 0
set gated 0
set spares 0
set used_flops 0
set others [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_c* [$inst getName]]} {
        if {[$inst getName] ni $used_spares} {
            incr spares
            continue
        }
        incr used_flops
    }
    incr flops
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq "gate"} {
        incr gated
    } else {
        dict incr others $source
    }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
if {$flops == 0} {
    puts "gate_coverage no flip-flops in $netlist"
    exit 1
}
set share [expr {100.0 * $gated / $flops}]
puts [format "gate_coverage %.1f %% (%s of %s flops) in %s, %d spare flip-flops (spare_c*) left out%s" \
    $share [grouped $gated] [grouped $flops] $netlist $spares \
    [expr {[llength $used_spares] ? ", $used_flops used spare flip-flops counted" : ""}]]
dict for {source count} $others {
    puts [format "gate_coverage ungated %6s  %s" [grouped $count] $source]
}
exit 0
