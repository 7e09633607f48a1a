# ==============================================================================
# scan.tcl : scan chains stitched by placement
# ==============================================================================

# Hook scripts run inside a procedure, so the values the procedures below use are global
global block buffer_master latch_master tie_master domain core_y1 band_height lockups

set block         [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set latch_master  [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master    [[ord::get_db] findMaster sg13g2_tiehi]

# ------------------------------------------------------------------------------
# Scan flip-flops by clock
# ------------------------------------------------------------------------------
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

set core_flops [scan_flops core_clk]
set cfg_flops  [scan_flops cfg_clk]

set domain [dict create]
foreach inst $core_flops { dict set domain $inst core_clk }
foreach inst $cfg_flops  { dict set domain $inst cfg_clk }

set scan_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_total
    }
}
if {[dict size $domain] != $scan_total} {
    utl::error FLW 920 "[dict size $domain] of $scan_total scan flip-flops have one clock"
}

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------
# A register whose D is a constant (reset synchronizer) or comes straight from
# a register of the other clock is taken for a first stage. It may sit
# anywhere in a chain except at its end, where the scan output would leave the
# block straight from a metastable node.
proc first_stage {inst} {
    global domain
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    if {[string match *tie* [[$source getMaster] getName]]} {
        return 1
    }
    return [expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]}]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Flip-flops are grouped by the clock net that they sit on before the tree is
# built, which is the output of their clock gate or the root. The tree
# balances each such branch on its own, so a shift path between branches
# carries their skew, and on run 06 a lane branch launched up to 0.3 ns later
# than the top branch that captured. Each branch is walked whole, and a
# lockup latch guards every step from one branch to the next.
proc branch_of {inst} {
    return [[$inst findITerm CLK] getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour from the entry point, then 2-opt
proc branch_walk {flops entry} {
    set points {}
    foreach inst $flops {
        lappend points [centre $inst]
    }
    set count [llength $flops]
    set todo  {}
    for {set index 0} {$index < $count} {incr index} {
        lappend todo $index
    }
    lassign $entry x y
    set walk {}
    while {[llength $todo]} {
        set best_at 0
        set best_distance inf
        set at 0
        foreach index $todo {
            lassign [lindex $points $index] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_at $at
            }
            incr at
        }
        set index [lindex $todo $best_at]
        set todo [lreplace $todo $best_at $best_at]
        lappend walk $index
        lassign [lindex $points $index] x y
    }

    # A reversal that reaches the end of the walk drops the edge after it
    set improved 1
    for {set pass 0} {$improved && $pass < 8} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            lassign [lindex $points [lindex $walk $i]] ax ay
            lassign [lindex $points [lindex $walk [expr {$i + 1}]]] bx by
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                lassign [lindex $points [lindex $walk $j]] cx cy
                set before [expr {abs($bx - $ax) + abs($by - $ay)}]
                set after  [expr {abs($cx - $ax) + abs($cy - $ay)}]
                if {$j < $count - 1} {
                    lassign [lindex $points [lindex $walk [expr {$j + 1}]]] dx dy
                    set before [expr {$before + abs($dx - $cx) + abs($dy - $cy)}]
                    set after  [expr {$after + abs($dx - $bx) + abs($dy - $by)}]
                }
                if {$after < $before} {
                    set walk [concat [lrange $walk 0 $i] [lreverse [lrange $walk [expr {$i + 1}] $j]] \
                        [lrange $walk [expr {$j + 1}] end]]
                    lassign [lindex $points [lindex $walk [expr {$i + 1}]]] bx by
                    set improved 1
                }
            }
        }
    }
    return [lmap index $walk {lindex $flops $index}]
}

# Branches follow each other by their centres, in a serpentine over the lane
# bands, each entered at the flip-flop nearest the end of the one before
proc branch_order {flops} {
    global core_y1 band_height block
    set block_core [$block getCoreArea]
    set branches [dict create]
    foreach inst $flops {
        dict lappend branches [branch_of $inst] $inst
    }
    set keyed {}
    dict for {net members} $branches {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set band [expr {min(3, max(0, int(($core_y1 - $y) / $band_height)))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $net]
    }
    set order {}
    set entry [list [$block_core xMin] [$block_core yMax]]
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order {*}[branch_walk [dict get $branches [lindex $item 2]] $entry]
        set entry [centre [lindex $order end]]
    }
    return [list $order [dict size $branches]]
}

proc split_even {items count} {
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

# The last register that is no first stage moves to the end of the chain
proc settle_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {![first_stage $inst]} {
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    utl::error FLW 921 "chain of [llength $chain] holds only synchronizer first stages"
}

set core_y1     [[$block getCoreArea] yMax]
set band_height [expr {$::env(LANE_BAND_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight]}]

lassign [branch_order $core_flops] core_order core_branches
lassign [branch_order $cfg_flops] cfg_order cfg_branches
# A first stage whose output feeds one flip-flop, the next stage, is a
# synchronizer's. Scan loads aside, it must feed nothing else.
proc synchronizer_stage {inst} {
    if {![first_stage $inst]} {
        return 0
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
                  && [[[[lindex $loads 0] getInst] getMaster] isSequential]}]
}

# A lockup latch after a synchronizer's first stage would be a second load
# on its output, so no branch may end on one. The nearest earlier flip-flop
# of the branch that is none takes its place at the step.
proc settle_steps {chain} {
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        set inst [lindex $chain $index]
        if {[branch_of $inst] eq [branch_of [lindex $chain [expr {$index + 1}]]]
            || ![synchronizer_stage $inst]} continue
        for {set earlier [expr {$index - 1}]} {$earlier >= 0} {incr earlier -1} {
            set other [lindex $chain $earlier]
            if {[branch_of $other] ne [branch_of $inst]} {
                set earlier -1
                break
            }
            if {![synchronizer_stage $other]} break
        }
        if {$earlier < 0} {
            utl::error FLW 927 "branch of [$inst getName] ends on synchronizer first stages only"
        }
        set chain [linsert [lreplace $chain $earlier $earlier] $index $other]
    }
    return $chain
}

set chains {}
foreach part [split_even $core_order $::env(SCAN_CHAINS_CORE)] {
    lappend chains [settle_steps [settle_end $part]]
}
lappend chains [settle_steps [settle_end $cfg_order]]
utl::info FLW 925 "scan flip-flops on [expr {$core_branches + $cfg_branches}] clock branches"

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 922 "no port $name"
    }
    return [$bterm getNet]
}

proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_q"]
    }
    return [$q getNet]
}

# A port buffer sits at its pin and is legalized with the other cells
proc port_buffer {name port input output} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set box  [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The RTL ties each scan output low. That tie cell, and a port buffer that may
# follow it, is removed where it serves nothing else.
proc release_port {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {!([string match *tie* $master] || [string match *buf* $master]) || [llength [[$driver getNet] getITerms]] > 2} {
            utl::error FLW 924 "[$net getName] is driven by [$inst getName], not by a tie cell"
        }
        set input [$inst findITerm A]
        set driver [expr {$input eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
        odb::dbInst_destroy $inst
    }
}

# The latch is open while the launching branch's clock is low, so the next
# branch takes the shifted bit half a period after its launch, whatever the
# skew between the two trees up to that
set lockups 0
proc lockup_latch {launch data} {
    global block latch_master tie_master lockups
    set name  "scan_lockup_$lockups"
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
    set high  [odb::dbNet_create $block "${name}_reset_b"]
    set out   [odb::dbNet_create $block "${name}_q"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect [branch_of $launch]
    [$latch findITerm Q] connect $out
    lassign [$launch getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr lockups
    return $out
}

# Scan enable, buffered at its pin; repair_design builds the tree below
set enable [odb::dbNet_create $block scan_enable]
port_buffer scan_en_buffer scan_en [port_net scan_en] $enable

set index 0
foreach chain $chains {
    # Scan input
    set head [odb::dbNet_create $block "scan_in_$index"]
    port_buffer "scan_in_buffer_$index" "scan_in\[$index\]" [port_net "scan_in\[$index\]"] $head
    [[lindex $chain 0] findITerm SCD] connect $head

    # Shift path
    foreach inst $chain {
        [$inst findITerm SCE] connect $enable
    }
    foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
        set shift [output_net $previous]
        if {[branch_of $previous] ne [branch_of $next]} {
            set shift [lockup_latch $previous $shift]
        }
        [$next findITerm SCD] connect $shift
    }

    # Scan output, in place of the tie cell that held it low
    set port [port_net "scan_out\[$index\]"]
    release_port $port
    port_buffer "scan_out_buffer_$index" "scan_out\[$index\]" [output_net [lindex $chain end]] $port

    utl::info FLW 923 "scan chain $index: [llength $chain] flip-flops on [dict get $domain [lindex $chain 0]]"
    incr index
}
utl::info FLW 926 "$lockups lockup latches between clock branches"
