# ==============================================================================
# check_floorplan.tcl : floorplan, pin and scan rules on a placed dbr
# ==============================================================================
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DB and CHECK_CONFIG set

set utilization_range {53.5 54.5}
set aspect_range      {1.49 1.51}
set beam_window       60.0
set scan_chains       10
set signal_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER LANE_BAND_ROWS MACRO_HALO SRAM_NAME SCAN_CHAINS_CORE BANK_CHANNEL_REACH} {
    if {![dict exists $settings $name]} {
        fail "config.mk sets no $name"
        exit 1
    }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[dict get $settings $name] ni $signal_layers} {
        fail "$name is [dict get $settings $name], outside Metal1 to Metal5"
    }
}
if {[dict get $settings SCAN_CHAINS_CORE] + 1 != $scan_chains} {
    fail "config.mk plans [dict get $settings SCAN_CHAINS_CORE] core chains and one cfg_clk chain, not $scan_chains"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Spare cells on the used list count as functional cells
source [file join [file dirname [info script]] spares_used.tcl]
if {[catch {spares_used} used_spares]} {
    fail $used_spares
    exit 1
}
foreach name $used_spares {
    if {[$block findInst $name] eq "NULL"} {
        fail "used spare $name is not in $::env(CHECK_DB)"
        exit 1
    }
}
proc is_unused_spare {inst} {
    global used_spares
    set name [$inst getName]
    return [expr {[string match spare_c* $name] && $name ni $used_spares}]
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_x0     [um [$core xMin]]
set core_y1     [um [$core yMax]]
set row_height  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_height [expr {[dict get $settings LANE_BAND_ROWS] * $row_height}]
lassign [dict get $settings MACRO_HALO] halo_x halo_y

foreach {name level} [list min [$block getMinRoutingLayer] max [$block getMaxRoutingLayer]] {
    set layer [[$tech findRoutingLayer $level] getName]
    if {$layer ni $signal_layers} {
        fail "database $name routing layer is $layer"
    }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set aspect [expr {$die_width / $die_height}]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    fail [format "die aspect %.4f (%.2f x %.2f um)" $aspect $die_width $die_height]
} else {
    pass [format "die aspect %.4f (%.2f x %.2f um)" $aspect $die_width $die_height]
}

# An ECO layout keeps its start's placement, and its final database also
# holds the clock tree and repair cells, so its utilization is read from the
# placed database in CHECK_PLACED_DB
set area_block $block
set area_label ""
if {[info exists ::env(CHECK_PLACED_DB)]} {
    set placed_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $placed_db $::env(CHECK_PLACED_DB)} message]} {
        fail "cannot read $::env(CHECK_PLACED_DB): $message"
        exit 1
    }
    set area_block [[$placed_db getChip] getBlock]
    set area_label " in [file tail $::env(CHECK_PLACED_DB)]"
}

set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$area_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_ANTENNACELL}
              && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[is_unused_spare $inst]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
}

# The band applies to the placed area with the spare clusters
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set without     [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
set message [format "utilization %.2f%% with spares, %.2f%% without (cells %.0f um2 including %.0f um2 of spares, SRAMs %.0f um2, core %.0f um2)%s" \
    $utilization $without $cell_area $spare_area $macro_area $core_area $area_label]
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
    fail $message
} else {
    pass $message
}

# ------------------------------------------------------------------------------
# SRAMs and keep-outs
# ------------------------------------------------------------------------------
proc band_top {lane} {
    global core_y1 band_height
    return [expr {$core_y1 - $lane * $band_height}]
}

set macros {}
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $settings SRAM_NAME]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0 [um [$box xMin]]
    set y1 [um [$box yMax]]
    if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.u_bank_(even|odd)\.} $name -> lane bank]} {
        fail "SRAM $name belongs to no lane bank"
        continue
    }
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getOrient] [$inst getPlacementStatus], not fixed in R0"
    }
    if {abs($y1 - [band_top $lane]) > 0.01} {
        fail "$name top at $y1 um, band $lane top at [band_top $lane] um"
    }
    if {$bank eq "even" && abs($x0 - $core_x0) > 0.01} {
        fail "$name at x $x0 um, not flush with the core edge at $core_x0 um"
    }
    if {$bank eq "odd" && ($x0 < $core_x0 + [um [[$inst getMaster] getWidth]] || $x0 > $core_x0 + 2 * [um [[$inst getMaster] getWidth]])} {
        fail "$name at x $x0 um, not beside its even bank"
    }
    set halo_dx [ord::microns_to_dbu $halo_x]
    set halo_dy [ord::microns_to_dbu $halo_y]
    lappend keepouts [list [expr {[$box xMin] - $halo_dx}] [expr {[$box yMin] - $halo_dy}] \
        [expr {[$box xMax] + $halo_dx}] [expr {[$box yMax] + $halo_dy}] $name]
}
if {[llength $macros] != 8} {
    fail "[llength $macros] SRAMs, expected 8"
} else {
    pass "8 SRAMs checked for band, edge and orientation"
}

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {[incr intruders] <= 5} {
                fail "[$inst getName] inside the keep-out of $name"
            }
        }
    }
}
if {$intruders} {
    fail "$intruders cells inside SRAM keep-outs"
} else {
    pass "no cell inside the SRAM keep-outs"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set lane0_east 0.0
foreach inst $macros {
    if {[regexp {g_lane\\?\[0\\?\]} [$inst getName]]} {
        set lane0_east [expr {max($lane0_east, [um [[$inst getBBox] xMax]])}]
    }
}

proc pin_edge {box} {
    global die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

set pin_faults 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        fail "port $name is not placed once"
        incr pin_faults
        continue
    }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set edge  [pin_edge $box]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]

    if {[regexp {^ant_(?:i|q)\[(\d+)\]$} $name -> bit]} {
        set want [list west Metal3 [expr {$bit / 8}]]
    } elseif {[regexp {^ant_valid\[(\d+)\]$} $name -> lane]} {
        set want [list west Metal3 $lane]
    } elseif {$name eq "epoch"} {
        set want [list west Metal3 {}]
    } elseif {[string match beam_* $name]} {
        set want [list east Metal3 {}]
    } else {
        set want [list north Metal4 {}]
    }
    lassign $want want_edge want_layer lane

    set fault {}
    if {$edge ne $want_edge || $layer ne $want_layer} {
        set fault "on $edge $layer, expected $want_edge $want_layer"
    } elseif {$lane ne ""} {
        set channel_top [expr {[band_top $lane] - [um [[[ord::get_db] findMaster [dict get $settings SRAM_NAME]] getHeight]]}]
        if {$y < [band_top $lane] - $band_height || $y > $channel_top} {
            set fault "at y $y um, outside lane $lane channel"
        }
    } elseif {$want_edge eq "east" && abs($y - $die_height / 2) > $beam_window} {
        set fault "at y $y um, not near mid-height"
    } elseif {$want_edge eq "north" && $x < $lane0_east} {
        set fault "at x $x um, over lane 0's SRAMs"
    }
    if {$fault ne ""} {
        fail "port $name $fault"
        incr pin_faults
    }
}
if {!$pin_faults} {
    pass "[llength [$block getBTerms]] ports on their edges and layers"
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
proc layer_names {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        return [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    }
    return [[$box getTechLayer] getName]
}

set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {"TopMetal2" in [layer_names $box]} {
                incr top_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
    }
}
if {$top_shapes} {
    fail "$top_shapes shapes on TopMetal2"
} else {
    pass "nothing on TopMetal2"
}

set high_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] ni $signal_layers && [$layer getType] eq "ROUTING"} {
            incr high_nets
            break
        }
    }
}
if {$high_nets} {
    fail "$high_nets signal nets routed above Metal5"
} else {
    pass "signal wiring within Metal1 to Metal5"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains are traced from each scan input through buffers to scan flip-flops,
# and from each flip-flop's Q to the one SCD pin that it feeds.
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *buf* $master] || [string match *dlygate* $master]
            || ([string match *dllrq* $master] && [[$iterm getMTerm] getName] eq "D")} {
            set output [$inst findITerm [expr {[string match *dllrq* $master] ? "Q" : "X"}]]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[loads_through_buffers [$output getNet]]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set input [lindex [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}
        }] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Unused spare flip-flops (spare_c*) carry a scan pin but belong to no chain
set scan_flops 0
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[is_unused_spare $inst]} {
        incr spare_flops
    } else {
        incr scan_flops
        if {[string match spare_c* [$inst getName]]} {
            incr used_flops
        }
    }
}

set chained 0
set complete 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set end ""
    while {$length <= $scan_flops} {
        set scan_loads [lmap term [loads_through_buffers $net] {
            expr {[string match *BTerm* $term] ? ([string match scan_out* [$term getName]] ? $term : [continue])
                  : ([[$term getMTerm] getName] eq "SCD" ? $term : [continue])}
        }]
        if {[llength $scan_loads] != 1} {
            set end "[llength $scan_loads] scan loads on [$net getName]"
            break
        }
        set load [lindex $scan_loads 0]
        if {[string match *BTerm* $load]} {
            set end [$load getName]
            break
        }
        set inst [$load getInst]
        if {[is_unused_spare $inst]} {
            fail "chain $chain passes the unlisted spare [$inst getName]"
        }
        incr length
        if {[set root [clock_root $inst]] ni $clocks} {
            lappend clocks $root
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set end "open Q on [$inst getName]"
            break
        }
    }
    incr chained $length
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $end after $length flip-flops"
    } elseif {[llength $clocks] != 1} {
        fail "chain $chain mixes clocks [join $clocks {, }]"
    } else {
        incr complete
        puts "     chain $chain: $length flip-flops on $clocks"
    }
}
set spare_note "$spare_flops spare flip-flops (spare_c*) left out"
if {[llength $used_spares]} {
    append spare_note ", $used_flops used spare flip-flops counted"
}
if {$complete == $scan_chains && $chained == $scan_flops} {
    pass "$scan_chains scan chains hold all $scan_flops scan flip-flops, $spare_note"
} else {
    fail "$complete complete chains hold $chained of $scan_flops scan flip-flops, $spare_note"
}

# ------------------------------------------------------------------------------
# Lockup latches
# ------------------------------------------------------------------------------
# Every shift step between clock branches (clock gate outputs or the root)
# must pass a lockup latch that is clocked by the launching branch.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match *buf* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc shift_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *buf* $master] || [string match *dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $inst
        }
    }
    return ""
}

set lockups 0
set bare_hops 0
set bad_lockups 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    set source [shift_source $scd]
    if {$source eq ""} continue
    set capture [clock_source [$inst findITerm CLK]]
    if {[string match *dllrq* [[$source getMaster] getName]]} {
        incr lockups
        set launch [shift_source [$source findITerm D]]
        if {$launch eq "" || [$launch findITerm CLK] eq "NULL"
            || [clock_source [$launch findITerm CLK]] ne [clock_source [$source findITerm GATE_N]]} {
            if {[incr bad_lockups] <= 5} {
                fail "lockup [$source getName] before [$inst getName] is not clocked by its launching branch"
            }
        }
    } elseif {[$source findITerm CLK] ne "NULL" && [clock_source [$source findITerm CLK]] ne $capture} {
        if {[incr bare_hops] <= 5} {
            fail "[$source getName] shifts into [$inst getName] across clock branches without a lockup latch"
        }
    }
}
if {$bare_hops || $bad_lockups} {
    fail "$bare_hops shift steps across branches without a lockup latch, $bad_lockups lockups on the wrong clock"
} else {
    pass "$lockups shift steps across clock branches, each through a lockup latch on the launching branch"
}

# ------------------------------------------------------------------------------
# SRAM input drivers
# ------------------------------------------------------------------------------
# Each cell that drives an SRAM input lies in its lane's bank channel: in a
# row that starts below the SRAM pins, inside the band (or below it, for the
# lowest band), at most BANK_CHANNEL_REACH east of the SRAM pair. Checked on
# this database and on CHECK_FINAL_DB where given.
set reach [ord::microns_to_dbu [dict get $settings BANK_CHANNEL_REACH]]
proc sram_driver_faults {check_block label reach} {
    global band_height
    set faults 0
    set checked 0
    set pair_east [dict create]
    foreach sram [$check_block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        set box [$sram getBBox]
        dict set pair_east [$box yMax] [expr {max([$box xMax], [expr {[dict exists $pair_east [$box yMax]]
            ? [dict get $pair_east [$box yMax]] : 0}])}]
    }
    foreach sram [$check_block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        set box [$sram getBBox]
        set bottom [expr {[$box yMax] - [ord::microns_to_dbu $band_height]}]
        if {$bottom - [[$check_block getCoreArea] yMin] < [ord::microns_to_dbu $band_height]} {
            set bottom [[$check_block getCoreArea] yMin]
        }
        set east [expr {[dict get $pair_east [$box yMax]] + $reach}]
        foreach iterm [$sram getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock]} continue
            incr checked
            set cell [$inst getBBox]
            if {[$cell yMin] > [$box yMin] || [$cell yMin] < $bottom || [$cell xMax] > $east} {
                if {[incr faults] <= 5} {
                    fail [format "%s: %s drives %s/%s from (%.1f, %.1f) um, outside the bank channel" $label \
                        [$inst getName] [$sram getName] [[$iterm getMTerm] getName] \
                        [ord::dbu_to_microns [$cell xMin]] [ord::dbu_to_microns [$cell yMin]]]
                }
            }
        }
    }
    return [list $faults $checked]
}

set driver_blocks [list placed $block]
if {[info exists ::env(CHECK_FINAL_DB)]} {
    set final_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $final_db $::env(CHECK_FINAL_DB)} message]} {
        fail "cannot read $::env(CHECK_FINAL_DB): $message"
    } else {
        lappend driver_blocks final [[$final_db getChip] getBlock]
    }
}
foreach {label check_block} $driver_blocks {
    lassign [sram_driver_faults $check_block $label $reach] faults checked
    if {$checked == 0} {
        fail "$label: no SRAM input drivers found"
    } elseif {$faults} {
        fail "$label: $faults of $checked SRAM input pins driven from outside their bank channel"
    } else {
        pass "$label: all $checked SRAM input pins driven from their bank channel"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
exit 0
