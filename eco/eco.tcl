# ==============================================================================
# eco.tcl : functional ECO on a routed release
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set ::clock_tree_built 1
source $::env(DBR_FLOW_SDC)
set block [ord::get_db_block]
source $::env(ECO_CONES)

foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 970 "ECO: no instance $name in the start database"
    }
    return $inst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sink_count {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    return [expr {$sinks + [$net getBTermCount]}]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_master {master} {
    set name [regsub {^sg13g2_d} $master sg13g2_sd]
    set scan [[ord::get_db] findMaster $name]
    if {$scan eq "NULL"} {
        utl::error FLW 971 "ECO: no scan flip-flop $name for $master"
    }
    return $scan
}

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------
set start_masters [dict create]
set fillers {}
set spares 0
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    if {[string match spare_c* [$inst getName]]} {
        incr spares
    }
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
utl::info FLW 972 "ECO start: [dict size $start_masters] cells, [llength $fillers] fillers, $spares spare cells"

# The latest register at the slow corner and the nets of its clock path
set latest_pin ""
set latest_arrival ""
foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ($latest_pin eq "" || $arrival > $latest_arrival)} {
        set latest_arrival $arrival
        set latest_pin $pin
    }
}
set latest_branch [dict create]
set net [[[sta::sta_to_db_pin $latest_pin] getNet] getName]
set net [$block findNet $net]
while {$net ne "NULL"} {
    dict set latest_branch [$net getName] 1
    set source NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    if {$source eq "NULL"} break
    set net NULL
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
        }
    }
}
utl::info FLW 973 [format "latest register %s at %.3f ns, %d nets on its clock path kept free of new sinks" \
    [get_full_name $latest_pin] $latest_arrival [dict size $latest_branch]]

# ------------------------------------------------------------------------------
# Incremental global route
# ------------------------------------------------------------------------------
remove_fillers
source $::env(DBR_ROOT)/flow/layers.tcl
source $::env(DBR_ROOT)/flow/route.tcl
global_route -start_incremental

# ------------------------------------------------------------------------------
# Nets of the patched cones
# ------------------------------------------------------------------------------
# Leaves are the start database's register and macro pins, found by name.
# Every other net of the cones is created, named as in the patched netlist
# where the name is free.
set eco_net [dict create]
set new_flop_names {}
foreach flop $eco_new_flops {
    lappend new_flop_names [lindex $flop 0]
}
foreach leaf $eco_leaves {
    lassign $leaf kind source pin net
    if {$source in $new_flop_names} continue
    if {$kind ne "pin"} {
        utl::error FLW 974 "ECO: cone leaf $source is a port; only register pins are expected"
    }
    set iterm [[find_inst $source] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 975 "ECO: leaf $source/$pin has no net in the start database"
    }
    dict set eco_net $net [$iterm getNet]
}

proc new_net {name} {
    global eco_net block
    if {[dict exists $eco_net $name]} {
        return [dict get $eco_net $name]
    }
    set db_net [db_name $name]
    if {[$block findNet $db_net] ne "NULL"} {
        set db_net "eco[string trimright $name _]"
    }
    set net [odb::dbNet_create $block $db_net]
    dict set eco_net $name $net
    return $net
}

# ------------------------------------------------------------------------------
# Cone cells
# ------------------------------------------------------------------------------
set cone_insts {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco[string trimright $name _]"]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [new_net $net]
    }
    lappend cone_insts $inst
}
utl::info FLW 976 "[llength $cone_insts] cone cells copied from the patched netlist"

# ------------------------------------------------------------------------------
# New flip-flops
# ------------------------------------------------------------------------------
set new_flops {}
foreach flop $eco_new_flops {
    lassign $flop name master kind source siblings pins
    set inst [odb::dbInst_create $block [scan_master $master] [db_name $name]]
    foreach {pin net} $pins {
        if {$pin ni {CLK RESET_B}} {
            [$inst findITerm $pin] connect [new_net $net]
        }
    }
    lappend new_flops [list $inst $siblings]
}

# Cone cells start at the mean of their placed neighbours, a few rounds over
proc place_cones {rounds} {
    global cone_insts
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cone_insts {
            set near {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst ne $inst && [$other_inst isPlaced]} {
                        lappend near $other_inst
                    }
                }
            }
            if {$near ne {}} {
                lassign [centroid $near] x y
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
        }
    }
}
place_cones 6

# The start registers that feed a net through the copied cones
proc cone_sources {net} {
    global start_masters
    set sources {}
    set visited [dict create]
    set pending [list $net]
    while {$pending ne {}} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set source [$iterm getInst]
            if {[dict exists $start_masters [$source getName]]} {
                lappend sources $source
            } elseif {![[$source getMaster] isSequential]} {
                foreach input [$source getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $sources]
}

# Reset and scan enable come from the nearest net of their tree with a load
# to spare. A reset net must lead back through buffers to the reset that the
# patched netlist gives the flip-flop.
proc tree_root {net} {
    while {1} {
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "NULL" || ![string match sg13g2_buf_* [[$source getMaster] getName]]} {
            return $net
        }
        set net [[$source findITerm A] getNet]
    }
}

proc spare_net {inst pin root} {
    global block start_masters fanout_limit
    set here [$inst getLocation]
    set candidates {}
    foreach other [$block getInsts] {
        if {![dict exists $start_masters [$other getName]]} continue
        # Spare flip-flops sit on tie-low nets
        if {[string match spare_c* [$other getName]]} continue
        set iterm [$other findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend candidates [list [distance [$other getLocation] $here] [$iterm getNet]]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set net [lindex $candidate 1]
        if {[sink_count $net] >= $fanout_limit} continue
        if {$root ne "" && [tree_root $net] ne $root} continue
        return $net
    }
    utl::error FLW 969 "ECO: no $pin net with a load to spare for [$inst getName]"
}

# Each flip-flop goes on a leaf of the clock that the patched netlist gives
# it, one with a load to spare and off the latest register's path, nearest to
# the start registers of its cone, and among that leaf's flip-flops
set fanout_limit $::env(CLOCK_TREE_FANOUT)
set flops_placed {}
foreach entry $new_flops {
    lassign $entry inst siblings
    set leaves [dict create]
    foreach sibling $siblings {
        set sibling_inst [find_inst $sibling]
        dict lappend leaves [[$sibling_inst findITerm CLK] getNet] $sibling_inst
    }
    set anchors [cone_sources [[$inst findITerm D] getNet]]
    if {$anchors eq {}} {
        utl::error FLW 977 "ECO: [$inst getName] has no start register in its cone"
    }
    set target [centroid $anchors]

    # A leaf can reach far (run 19's free leaf spanned 400 um), so the
    # flip-flop goes beside the leaf's sink nearest to its cone
    set best ""
    foreach clock [dict keys $leaves] {
        if {[dict exists $latest_branch [$clock getName]]} continue
        if {[sink_count $clock] >= $fanout_limit} continue
        foreach sink [dict get $leaves $clock] {
            set spot [$sink getLocation]
            if {$best eq "" || [distance $spot $target] < $best_distance} {
                set best $clock
                set best_sink $sink
                set best_distance [distance $spot $target]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 978 "ECO: no leaf of [$inst getName]'s clock has a load to spare"
    }
    set neighbours [dict get $leaves $best]
    [$inst findITerm CLK] connect $best
    $inst setLocation {*}[$best_sink getLocation]
    $inst setPlacementStatus PLACED
    set reset_name [dict get $eco_reset_nets [string map {\\ {}} [$inst getName]]]
    set reset_root [$block findNet [db_name $reset_name]]
    if {$reset_root eq "NULL"} {
        utl::error FLW 968 "ECO: no reset net $reset_name in the start database"
    }
    [$inst findITerm RESET_B] connect [spare_net $inst RESET_B $reset_root]
    [$inst findITerm SCE] connect [spare_net $inst SCE ""]
    lappend flops_placed [list $inst $best $neighbours]
    utl::info FLW 979 [format "%s on clock leaf %s, now %d sinks, %.0f um from its cone" [$inst getName] \
        [$best getName] [sink_count $best] [expr {$best_distance / 1000.0}]]
}
set new_flops $flops_placed
place_cones 6

# ------------------------------------------------------------------------------
# Changed registers take their new cones
# ------------------------------------------------------------------------------
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "NULL"} {
            utl::error FLW 980 "ECO: the clock of [$inst getName] leads to no gate"
        }
        if {[[$source getMaster] findMTerm GATE] ne "NULL"} {
            return $source
        }
        set net [[$source findITerm A] getNet]
    }
}

set left_nets {}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin net
    if {$kind eq "gate_of"} {
        set inst [clock_gate_of [find_inst $name]]
    } else {
        set inst [find_inst $name]
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [new_net $net]
    lappend left_nets $old
    utl::info FLW 981 "[$inst getName]/$pin moved from [$old getName] to its new cone"
}

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------
# Only start cells left driving nothing are removed, round by round, since
# the released decode logic is shared with registers that did not change
proc unloaded {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [sink_count $net] > 0} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set swept {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $start_masters [$inst getName]] || [$master isSequential] || [$master isBlock]
            || [$master findMTerm GATE] ne "NULL"} continue
        # Spare outputs are open by design, so the sweep leaves every spare
        if {[string match spare_c* [$inst getName]]} continue
        if {[unloaded $inst]} {
            lappend dead $inst
        }
    }
    if {$dead eq {}} break
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[$net getITermCount] + [$net getBTermCount] == 0} {
                odb::dbNet_destroy $net
                set left_nets [lsearch -all -inline -not -exact $left_nets $net]
            } else {
                lappend left_nets $net
            }
        }
    }
}
utl::info FLW 982 "[llength $swept] start cells swept"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Each new flip-flop follows a chain flip-flop of its own leaf, so the shift
# step between them needs no lockup latch
proc chain_successor {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" || ([$iterm isInputSignal]
            && ([string match scan_lockup_* $name] || [string match scan_out_buffer_* $name]))} {
            lappend found $iterm
        }
    }
    return $found
}

proc drives_port {net} {
    if {[$net getBTermCount] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [output_iterm [$iterm getInst]]
        if {$load ne "NULL" && [$load getNet] ne "NULL" && [[$load getNet] getBTermCount] > 0} {
            return 1
        }
    }
    return 0
}

# The new flip-flop follows the nearest chain flip-flop of its leaf whose
# output reaches no port, so that no port's load changes
foreach entry $new_flops {
    lassign $entry inst clock neighbours
    set previous ""
    foreach neighbour $neighbours {
        if {[$neighbour findITerm SCD] eq "NULL" || [$neighbour getName] eq [$inst getName]} continue
        set shift [[$neighbour findITerm Q] getNet]
        if {[llength [chain_successor $shift]] != 1 || [drives_port $shift]} continue
        set gap [distance [$neighbour getLocation] [$inst getLocation]]
        if {$previous eq "" || $gap < $previous_gap} {
            set previous $neighbour
            set previous_gap $gap
        }
    }
    if {$previous eq ""} {
        utl::error FLW 983 "ECO: no chain flip-flop on [$clock getName] for [$inst getName]"
    }
    set shift [[$previous findITerm Q] getNet]
    set successor [lindex [chain_successor $shift] 0]
    $successor disconnect
    $successor connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $shift
    utl::info FLW 984 "[$inst getName] stitched after [$previous getName], ahead of [[$successor getInst] getName]"
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
proc legalize_new {} {
    global start_masters block
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new

# ------------------------------------------------------------------------------
# Repairs on the new logic only
# ------------------------------------------------------------------------------
# Start cells and the nets that the ECO did not touch are held, so repair
# sizes and buffers only the cones, the new flip-flops and their pins
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $start_masters [$inst getName]]} continue
    # Spares keep their own dont_touch, which the release below must not clear
    if {[string match spare_c* [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
set touched [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]
            && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE}} {
            dict set touched [$iterm getNet] 1
        }
    }
}
foreach endpoint $eco_endpoints {
    dict set touched [dict get $eco_net [lindex $endpoint 3]] 1
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched $net] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
utl::info FLW 985 "[dict size $touched] nets open to repair"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
repair_timing -setup -setup_margin 0 -verbose
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend repair_cells [list [$inst getName] [[$inst getMaster] getName]]
    }
}
utl::info FLW 986 "[llength $repair_cells] cells added by repair"

foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalize_new
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Nets whose pins changed or moved lose their wires. So do the nets on SRAM
# pins and ports, since the router reads back its own off-grid access jogs
# there as non-orthogonal wires and stops (DRT-1010).
set reroute [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]]
        && [dict get $start_masters [$inst getName]] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute $net 1
        }
    }
}
foreach endpoint $eco_endpoints {
    dict set reroute [dict get $eco_net [lindex $endpoint 3]] 1
}
foreach net [lsort -unique $left_nets] {
    dict set reroute $net 1
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set jogged [expr {[$net getBTermCount] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set jogged 1
        }
    }
    if {$jogged || ([$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1)} {
        dict set reroute $net 1
    }
}
set rerouted {}
foreach net [dict keys $reroute] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
utl::info FLW 987 "[dict size $reroute] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas
set antenna_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend antenna_cells [list [$inst getName] [[$inst getMaster] getName]]
    }
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# The start's fillers go back where no new cell lies. Where one does, the
# rest of that filler's span is filled again with the widest fillers that fit.
set new_spans [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    set master [[ord::get_db] findMaster $name]
    lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set site_width [lindex [lindex $fill_masters end] 0]

set displaced {}
set refilled 0
foreach filler $fillers {
    lassign $filler name master_name location orient
    lassign $location x y
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set covers {}
    if {[dict exists $new_spans $y]} {
        foreach span [dict get $new_spans $y] {
            lassign $span left_edge right_edge
            if {$left_edge < $right && $x < $right_edge} {
                lappend covers $span
            }
        }
    }
    if {$covers eq {}} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        continue
    }
    lappend displaced [list $name $master_name]
    set gaps [list [list $x $right]]
    foreach span [lsort -integer -index 0 $covers] {
        lassign $span left_edge right_edge
        set next {}
        foreach gap $gaps {
            lassign $gap from to
            if {$left_edge > $from} {
                lappend next [list $from [expr {min($to, $left_edge)}]]
            }
            if {$right_edge < $to} {
                lappend next [list [expr {max($from, $right_edge)}] $to]
            }
        }
        set gaps $next
    }
    foreach gap $gaps {
        lassign $gap from to
        while {$to - $from >= $site_width} {
            foreach entry $fill_masters {
                lassign $entry width fill_master
                if {$width <= $to - $from} break
            }
            set inst [odb::dbInst_create $block $fill_master "ECO_FILLER_$refilled"]
            $inst setOrient $orient
            $inst setLocation $from $y
            $inst setPlacementStatus PLACED
            set from [expr {$from + $width}]
            incr refilled
        }
    }
}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set added {}
set new_fillers 0
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr new_fillers
        continue
    }
    lappend added [$inst getName]
}
set report [open $::env(ECO_REPORT) w]
puts $report "# Cells and nets changed by eco/eco.tcl"
foreach inst $cone_insts {
    puts $report "added cone [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $new_flops {
    set inst [lindex $entry 0]
    puts $report "added flip-flop [$inst getName] [[$inst getMaster] getName] clock [[lindex $entry 1] getName]"
}
foreach cell $repair_cells {
    puts $report "added repair [join $cell " "]"
}
foreach cell $antenna_cells {
    puts $report "added antenna [join $cell " "]"
}
foreach cell $swept {
    puts $report "removed swept [join $cell " "]"
}
foreach cell $displaced {
    puts $report "removed filler [join $cell " "]"
}
foreach net [lsort $rerouted] {
    puts $report "rerouted $net"
}
close $report
utl::info FLW 988 [format "ECO: %d cells added (%d cone, %d flip-flops, %d repair, %d antenna), %d swept, \
%d fillers displaced of %d, %d new fillers" [llength $added] [llength $cone_insts] [llength $new_flops] \
    [llength $repair_cells] [llength $antenna_cells] [llength $swept] [llength $displaced] [llength $fillers] \
    $new_fillers]
set spares_left 0
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        incr spares_left
    }
}
utl::info FLW 989 "ECO: $spares_left of $spares spare cells left"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
