# ==============================================================================
# sram_lead.tcl : useful skew at the SRAM clock pins of dbr
# ==============================================================================

# The SRAM's clock-to-output takes 6.31 ns of the 8.695 ns period at the slow
# corner, so each bank's clock is made to lead its lane's registers by
# SRAM_CLOCK_LEAD: the read gains that time, the SRAM inputs' hold times are
# eased by it, and the SRAM inputs, driven by registers under their pins,
# have setup slack to give. flow/clock_build.tcl builds the tree with the
# lead. A bank that ends outside SRAM_CLOCK_LEAD_MIN to SRAM_CLOCK_LEAD_MAX
# has its clock gate moved to the net of its lane's tree that gives the lead
# nearest the middle of that range and has a load to spare, and then the buffer on
# its SRAM clock pins sized for the rest. Arrivals are the slow corner's.

set lead_target [expr {($::env(SRAM_CLOCK_LEAD_MIN) + $::env(SRAM_CLOCK_LEAD_MAX)) / 2.0}]
set lead_block  [ord::get_db_block]
set gate_master $::env(CLOCK_GATE_CELL)

proc lead_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc lead_arrival {iterm} {
    return [get_property [lead_pin $iterm] arrival_max_rise]
}
proc lead_fast_arrival {iterm} {
    return [get_property [lead_pin $iterm] arrival_min_rise]
}
# The clock input of a buffer on a clock net, or "" for any other cell
proc lead_buffer_input {inst} {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Mean slow and fast clock arrival at each lane's registers
proc lead_lane_means {block} {
    set means [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} continue
        if {![[$inst getMaster] isSequential]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        dict lappend means $lane,slow [lead_arrival $clock]
        dict lappend means $lane,fast [lead_fast_arrival $clock]
    }
    dict for {key values} $means {
        dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

proc lead_report {block title} {
    set means [lead_lane_means $block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
        regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.(u_bank_\w+)} [$inst getName] -> lane bank
        set clock [$inst findITerm A_CLK]
        utl::info FLW 950 [format "%s: lane %d %s clock %.3f ns slow, %.3f ns fast; lead over the lane's registers %.3f ns slow, %.3f ns fast" \
            $title $lane $bank [lead_arrival $clock] [lead_fast_arrival $clock] \
            [expr {[dict get $means $lane,slow] - [lead_arrival $clock]}] \
            [expr {[dict get $means $lane,fast] - [lead_fast_arrival $clock]}]]
    }
}

estimate_parasitics -placement
lead_report $lead_block "SRAM clock before the lead"

set means [lead_lane_means $lead_block]
set moved 0
foreach inst [$lead_block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
    regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane
    set sram_clock [$inst findITerm A_CLK]

    # The bank's clock gate, up the SRAM's own buffers
    set driver [[$sram_clock getNet] getFirstOutput]
    while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne $gate_master} {
        set input [lead_buffer_input [$driver getInst]]
        if {$input eq ""} {
            error "sram_lead.tcl: no clock gate found above [$inst getName]"
        }
        set driver [[$input getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
        error "sram_lead.tcl: no clock gate found above [$inst getName]"
    }
    set gate_clock [[$driver getInst] findITerm CLK]

    # Only a bank outside the lead's range moves
    set lead [expr {[dict get $means $lane,slow] - [lead_arrival $sram_clock]}]
    if {$lead >= $::env(SRAM_CLOCK_LEAD_MIN) && $lead <= $::env(SRAM_CLOCK_LEAD_MAX)} continue

    # Up to the lane gate, then every buffered net of its tree
    set below [expr {[lead_arrival $sram_clock] - [lead_arrival $gate_clock]}]
    set top [[$gate_clock getNet] getFirstOutput]
    while {$top ne "NULL" && [lead_buffer_input [$top getInst]] ne ""} {
        set top [[[lead_buffer_input [$top getInst]] getNet] getFirstOutput]
    }
    if {$top eq "NULL"} {
        error "sram_lead.tcl: no lane gate found above [$inst getName]"
    }
    set nets [list [$top getNet]]
    set candidates {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set buffer [$iterm getInst]
            if {[lead_buffer_input $buffer] ne ""} {
                lappend nets [[$buffer findITerm X] getNet]
            }
        }
        # Never on a gate's own output, which drives one buffer only
        if {$loads >= $::env(CLOCK_TREE_FANOUT) || $net eq [$gate_clock getNet]
            || [[[[$net getFirstOutput] getInst] getMaster] getName] eq $gate_master} continue
        set arrival [expr {[lead_arrival [$net getFirstOutput]] + $below}]
        lappend candidates [list $net [expr {abs([dict get $means $lane,slow] - $arrival - $lead_target)}]]
    }

    # The nearest few by estimate, each timed in place; the best one stays
    set home [$gate_clock getNet]
    set best $home
    set best_error [expr {abs($lead - $lead_target)}]
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 3] {
        set net [lindex $candidate 0]
        $gate_clock disconnect
        $gate_clock connect $net
        estimate_parasitics -placement
        set error [expr {abs([dict get $means $lane,slow] - [lead_arrival $sram_clock] - $lead_target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    $gate_clock disconnect
    $gate_clock connect $best
    if {$best ne $home} {
        incr moved
    }
    estimate_parasitics -placement

    # The finer step: the size of the buffer that drives the two SRAMs
    set head [[[$sram_clock getNet] getFirstOutput] getInst]
    if {[lead_buffer_input $head] eq ""} continue
    set best [$head getMaster]
    foreach size $::env(SRAM_CLOCK_BUFFERS) {
        $head swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set error [expr {abs([dict get $means $lane,slow] - [lead_arrival $sram_clock] - $lead_target)}]
        if {$error < $best_error} {
            set best [$head getMaster]
            set best_error $error
        }
    }
    $head swapMaster $best
    estimate_parasitics -placement
}
utl::info FLW 951 "SRAM clock lead: $moved bank clock gates moved in their lane's tree"

estimate_parasitics -placement
lead_report $lead_block "SRAM clock with the lead"
