# ==============================================================================
# sram_lead.tcl : useful skew at the SRAM clock pins of dbr
# ==============================================================================

# The SRAM's clock-to-output takes 6.31 ns of the 8.695 ns period at the slow
# corner, so each bank's clock is made to lead its lane's registers by
# SRAM_CLOCK_LEAD: the read gains that time, the SRAM inputs' hold times are
# eased by it, and the SRAM inputs, driven by registers under their pins,
# have setup slack to give. The tree builder balances the SRAMs with the
# registers, so the lead is built on the finished tree: each bank's clock
# gate is moved up its lane's tree, buffer by buffer, to the first net that
# arrives at least the missing lead earlier. Arrivals are the slow corner's.

set lead_target $::env(SRAM_CLOCK_LEAD)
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

    # How much earlier the gate's clock must come
    set missing [expr {[lead_arrival $sram_clock] - ([dict get $means $lane,slow] - $lead_target)}]
    if {$missing <= 0} continue
    set wanted [expr {[lead_arrival $gate_clock] - $missing}]

    # Up the lane's tree, buffer by buffer
    set net [$gate_clock getNet]
    while {1} {
        set upper [$net getFirstOutput]
        if {$upper eq "NULL"} break
        set input [lead_buffer_input [$upper getInst]]
        if {$input eq ""} break
        set net [$input getNet]
        if {[lead_arrival $input] <= $wanted} break
    }
    if {$net ne [$gate_clock getNet]} {
        $gate_clock disconnect
        $gate_clock connect $net
        incr moved
    }
}
utl::info FLW 951 "SRAM clock lead: $moved bank clock gates moved up their lane's tree"

estimate_parasitics -placement
lead_report $lead_block "SRAM clock with the lead"
