# ==============================================================================
# clock_build.tcl : core clock tree of dbr, built by design
# ==============================================================================

source $::env(DBR_ROOT)/flow/rc.tcl

set ::tree_block  [ord::get_db_block]
set ::tree_dbu    [$::tree_block getDbUnitsPerMicron]
set ::tree_buffer [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
set ::tree_gate   $::env(CLOCK_GATE_CELL)
set ::tree_fanout $::env(CLOCK_TREE_FANOUT)
set ::tree_stage  $::env(CLOCK_TREE_STAGE_DELAY)
set ::tree_gate_delay $::env(CLOCK_TREE_GATE_DELAY)
set ::tree_level  $::env(CLOCK_TREE_LEVEL_DELAY)
set ::tree_align  $::env(CLOCK_TREE_ALIGN)
set ::tree_lead   $::env(SRAM_CLOCK_LEAD)
set ::tree_reach  [expr {$::env(CLOCK_TREE_REACH) * $::tree_dbu}]
set ::tree_count  0

set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc tree_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc tree_new_buffer {x y} {
    global tree_block tree_buffer tree_count
    incr tree_count
    set inst [odb::dbInst_create $tree_block $tree_buffer "clktree_$tree_count"]
    set core [$tree_block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 5000, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - 5000, $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $tree_block "clktree_net_$tree_count"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc tree_input {inst}  { return [$inst findITerm A] }
proc tree_output {inst} { return [[$inst findITerm X] getNet] }

# Sinks as {iterm x y}
proc tree_centroid {sinks} {
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
        lassign $sink iterm x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $sinks]
    return [list [expr {int($sx / $n)}] [expr {int($sy / $n)}]]
}

proc tree_extent {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Cuts along the wider side until there are `parts` groups of equal size
proc tree_split {sinks parts} {
    set count [llength $sinks]
    if {$parts <= 1 || $count <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $wide $sinks]
    set left [expr {$parts / 2}]
    set cut [expr {max(1, int(round(double($count) * $left / $parts)))}]
    return [concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $left] \
                   [tree_split [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

# Fanout tree from a net to its sinks: equal groups, one buffer at each
# group's centroid, the same depth to every sink. The net itself takes at
# most `limit` loads, and a small group far from the net's driver still
# gets a buffer of its own.
proc tree_fan {net sinks limit {top 1}} {
    global tree_fanout tree_reach
    set count [llength $sinks]
    if {$count <= $limit && (!$top || $count == 1 || [tree_extent $sinks] <= $tree_reach)} {
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        return
    }
    # As few buffers as the depth allows
    set levels [tree_fan_levels $sinks $limit]
    set parts [expr {min($limit, int(ceil(double($count) / pow($tree_fanout, $levels))))}]
    foreach group [tree_split $sinks $parts] {
        if {![llength $group]} continue
        lassign [tree_centroid $group] x y
        set buffer [tree_new_buffer $x $y]
        [tree_input $buffer] connect $net
        tree_fan [tree_output $buffer] $group $tree_fanout 0
    }
}

# Buffer levels of tree_fan below its net
proc tree_fan_levels {sinks limit} {
    global tree_fanout tree_reach
    set count [llength $sinks]
    if {$count <= $limit} {
        return [expr {$count > 1 && [tree_extent $sinks] > $tree_reach ? 1 : 0}]
    }
    set levels 1
    set reach $tree_fanout
    while {$reach * $limit < $count} {
        set reach [expr {$reach * $tree_fanout}]
        incr levels
    }
    return $levels
}

# ------------------------------------------------------------------------------
# One clock net
# ------------------------------------------------------------------------------
# Each sink carries the latency below it (0 for a register, the lead for an
# SRAM clock pin, the measured tree for a clock gate). A spine of buffers at
# the net's head gives each sink the delay that brings it level with the
# deepest, so shallow branches share their delay, and the sinks on one spine
# buffer get a fanout tree of their own.
proc tree_build {net head_x head_y sinks} {
    global tree_stage tree_fanout
    lassign [tree_centroid $sinks] spine_x spine_y
    set deepest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]]

    # Sinks that want the same delay share a fanout tree, which hangs on
    # the spine where it ends on time
    set slots [dict create]
    foreach sink $sinks {
        set slot [expr {int(round(($deepest - [lindex $sink 3]) / $::tree_level))}]
        dict lappend slots $slot $sink
    }
    set spine [dict create]
    dict for {slot members} $slots {
        set group [lmap sink $members {lrange $sink 0 2}]
        set latency [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 3}]] / [llength $members]}]
        set extra [expr {$deepest - $latency - [tree_fan_levels $group [expr {$tree_fanout - 1}]] * $::tree_level}]
        set tap [expr {max(0, int(round($extra / $tree_stage)))}]
        dict lappend spine $tap [list $slot $group]
    }
    set last [tcl::mathfunc::max {*}[dict keys $spine]]

    set node [tree_new_buffer $head_x $head_y]
    [tree_input $node] connect $net
    for {set index 0} {$index <= $last} {incr index} {
        set limit $tree_fanout
        set next ""
        if {$index < $last} {
            set next [tree_new_buffer $spine_x $spine_y]
            [tree_input $next] connect [tree_output $node]
            set limit [expr {$tree_fanout - 1}]
        }
        if {[dict exists $spine $index]} {
            # The deepest sinks of a tap take the spine buffer's own pins
            # when they fit, the rest share one fanout tree
            set pairs [lsort -integer -index 0 [dict get $spine $index]]
            set first [lindex $pairs 0 1]
            set rest {}
            foreach pair [lrange $pairs 1 end] {
                lappend rest {*}[lindex $pair 1]
            }
            set spare [expr {$limit - ([llength $rest] ? 1 : 0)}]
            if {[llength $first] <= $spare} {
                tree_fan [tree_output $node] $first [llength $first] 0
                set limit [expr {$limit - [llength $first]}]
            } else {
                set rest [concat $first $rest]
            }
            if {[llength $rest]} {
                tree_fan [tree_output $node] $rest $limit
            }
        }
        if {$next ne ""} {
            set node $next
        }
    }
}

# ------------------------------------------------------------------------------
# Clock gates, deepest first, then the root
# ------------------------------------------------------------------------------
proc tree_place_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend sinks [list $iterm {*}[tree_place_of $iterm]]
    }
    return $sinks
}

proc tree_gate_depth {inst} {
    global tree_gate
    set depth 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set child [$iterm getInst]
        if {[[$child getMaster] getName] eq $tree_gate && [[$iterm getMTerm] getName] eq "CLK"} {
            set depth [expr {max($depth, 1 + [tree_gate_depth $child])}]
        }
    }
    return $depth
}

set ::tree_root [[$::tree_block findBTerm $::env(CLOCK_TREE_PORT)] getNet]
set ::tree_gates {}
foreach iterm [$::tree_root getITerms] {
    if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] getName] eq $::tree_gate} {
        lappend ::tree_gates [$iterm getInst]
    }
}
proc tree_all_gates {gates} {
    set all {}
    foreach gate $gates {
        lappend all $gate
        set children {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tree_gate
                && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend children [$iterm getInst]
            }
        }
        lappend all {*}[tree_all_gates $children]
    }
    return $all
}
set ::tree_gates [tree_all_gates $::tree_gates]

# Latency from a gate's clock pin to its registers, between their mean and
# the latest
set ::tree_latency [dict create]
proc tree_measure {gate} {
    set net [[$gate findITerm GCLK] getNet]
    set total 0.0
    set count 0
    set latest 0.0
    foreach iterm [tree_leaves $net] {
        set arrival [get_property [tree_pin $iterm] arrival_max_rise]
        if {[[$iterm getMTerm] getName] eq "A_CLK"} {
            set arrival [expr {$arrival + $::tree_lead}]
        }
        set total [expr {$total + $arrival}]
        set latest [expr {max($latest, $arrival)}]
        incr count
    }
    if {!$count} {
        return $::tree_gate_delay
    }
    # From the gate's output, since its clock input still sees the unbuilt
    # parent net's slew
    set start [get_property [tree_pin [$gate findITerm GCLK]] arrival_max_rise]
    set mean [expr {$total / $count}]
    set aim [expr {$::tree_align * $latest + (1.0 - $::tree_align) * $mean}]
    return [expr {$aim - $start + $::tree_gate_delay}]
}
proc tree_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq [$::tree_buffer getName]} {
            lappend leaves {*}[tree_leaves [[$inst findITerm X] getNet]]
        } elseif {$master eq $::tree_gate && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaves {*}[tree_leaves [[$inst findITerm GCLK] getNet]]
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}

proc tree_with_latency {sinks} {
    global tree_gate tree_latency tree_lead
    set out {}
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        set inst [$iterm getInst]
        set latency 0.0
        if {[[$inst getMaster] getName] eq $tree_gate && [[$iterm getMTerm] getName] eq "CLK"} {
            set latency [dict get $tree_latency [$inst getName]]
        } elseif {[[$iterm getMTerm] getName] eq "A_CLK"} {
            set latency $tree_lead
        }
        lappend out [list {*}$sink $latency]
    }
    return $out
}

# Each gate moves to the middle of the registers below it, so that its own
# tree spreads from there; the enable wire grows instead, which has most of
# the period to spare
foreach gate $::tree_gates {
    set leaves [lmap iterm [tree_leaves [[$gate findITerm GCLK] getNet]] {list $iterm {*}[tree_place_of $iterm]}]
    if {![llength $leaves]} continue
    lassign [tree_centroid $leaves] x y
    $gate setLocation $x $y
}

# Depths are taken before any net is rebuilt, since a built net hides its gates
set ::tree_depth [dict create]
foreach gate $::tree_gates {
    dict set ::tree_depth [$gate getName] [tree_gate_depth $gate]
}
foreach depth [lsort -unique -integer -increasing [dict values $::tree_depth]] {
    foreach gate $::tree_gates {
        if {[dict get $::tree_depth [$gate getName]] != $depth} continue
        set net [[$gate findITerm GCLK] getNet]
        lassign [$gate getLocation] x y
        tree_build $net $x $y [tree_with_latency [tree_sinks $net]]
    }
    estimate_parasitics -placement
    foreach gate $::tree_gates {
        if {[dict get $::tree_depth [$gate getName]] != $depth} continue
        dict set ::tree_latency [$gate getName] [tree_measure $gate]
    }
}

# ------------------------------------------------------------------------------
# Root
# ------------------------------------------------------------------------------
set port_box [[lindex [[$::tree_block findBTerm $::env(CLOCK_TREE_PORT)] getBPins] 0] getBBox]
tree_build $::tree_root [$port_box xCenter] [expr {[$port_box yMin] - 20000}] [tree_with_latency [tree_sinks $::tree_root]]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Latency trim
# ------------------------------------------------------------------------------
# The spine and fanout levels are placed by nominal stage delays, and a stage
# that drives a long or heavy net runs well over them. Registers later than
# the latency budget get the strong buffer at the slowest stage of their
# clock path, a round at a time, until none is late.
proc tree_path_buffers {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq [$::tree_buffer getName] || $master eq $::env(CLOCK_TREE_STRONG)} {
            lappend found $inst
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq $::tree_gate} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $found
}

proc tree_stage_delay {inst} {
    return [expr {[get_property [tree_pin [$inst findITerm X]] arrival_max_rise]
                  - [get_property [tree_pin [$inst findITerm A]] arrival_max_rise]}]
}

set tree_strong [[ord::get_db] findMaster $::env(CLOCK_TREE_STRONG)]
set tree_budget $::env(CLOCK_TREE_LATENCY)
set tree_swapped 0
for {set round 1} {$round <= 20} {incr round} {
    set late {}
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks $::env(CLOCK_TREE_PORT)] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        if {$arrival > $tree_budget} {
            lappend late [sta::sta_to_db_pin $pin]
        }
    }
    utl::info FLW 962 [format "trim round %d: latest register %.3f ns, %d over %.3f ns" $round $latest [llength $late] $tree_budget]
    if {![llength $late]} break

    set chosen [dict create]
    foreach iterm $late {
        set slowest ""
        set slowest_delay 0.0
        foreach inst [tree_path_buffers $iterm] {
            if {[$inst getMaster] eq $tree_strong} continue
            set delay [tree_stage_delay $inst]
            if {$delay > $slowest_delay} {
                set slowest $inst
                set slowest_delay $delay
            }
        }
        if {$slowest ne ""} {
            dict set chosen $slowest 1
        }
    }
    if {![dict size $chosen]} break
    foreach inst [dict keys $chosen] {
        $inst swapMaster $tree_strong
        incr tree_swapped
    }
    estimate_parasitics -placement
}
utl::info FLW 963 "latency trim: $tree_swapped buffers made $::env(CLOCK_TREE_STRONG)"

utl::info FLW 960 "clock tree of $::env(CLOCK_TREE_PORT): $::tree_count buffers, [llength $::tree_gates] gates"
foreach gate $::tree_gates {
    if {[string match "*u_lane_gate*" [$gate getName]]} {
        utl::info FLW 961 [format "%s: %.3f ns below its clock pin" [$gate getName] [dict get $::tree_latency [$gate getName]]]
    }
}

# The tree builder makes the configuration clock's small tree and leaves
# this one alone
set_cts_config -skip_nets [list [$::tree_root getName]]
