# ===========================================================================
# clock_tree.tcl : clock tree by branch and SRAM input slews
# ===========================================================================
# Run through ORFS's 'run' target (libraries of both corners loaded), with
# TREE_OUT set, and TREE_SPEF_SLOW and TREE_SPEF_FAST for the final layout
# or TREE_STAGE for an earlier database (4_cts) on the flow's estimate.

source $::env(SCRIPTS_DIR)/load.tcl
set tree_stage [expr {[info exists ::env(TREE_STAGE)] ? $::env(TREE_STAGE) : "6_final"}]
load_design $tree_stage.odb $tree_stage.sdc
set_propagated_clock [all_clocks]

# A tree stage is read with the flow's fitted estimate, the final layout
# with sign-off's parasitics
if {$tree_stage ne "6_final"} {
    source $::env(DBR_ROOT)/flow/rc.tcl
    estimate_parasitics -placement
} else {
    foreach corner {slow fast} {
        set spef $::env(TREE_SPEF_[string toupper $corner])
        if {![file exists $spef]} {
            puts "clock_tree error: no parasitics $spef"
            exit 1
        }
        read_spef -corner $corner $spef
    }
}
set block [ord::get_db_block]
report_worst_slack -max -digits 3

# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------
# From each clock port down through buffers and clock gates. A branch is the
# root or a clock gate; a sink is a register, latch or SRAM clock pin. The
# top branches are the root's own sinks, each lane's tree (below its lane
# gate) and the gates of the shared logic.
proc lane_of {name} {
    if {[regexp {^g_lane\\?\[(\d)\\?\]} $name -> lane]} {
        return "lane $lane"
    }
    return "shared"
}

set sinks {}
set buffers [dict create]
set stack {}
foreach port {core_clk cfg_clk} {
    lappend stack [list [[$block findBTerm $port] getNet] $port 0 $port 0]
}
while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item net branch level group gates
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            dict lappend buffers $group $master
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            lappend stack [list [$output getNet] $branch [expr {$level + 1}] $group $gates]
        } elseif {[string match *lgcp* $master] && $pin eq "CLK"} {
            set name [$inst getName]
            set next_group $group
            if {$group in {core_clk cfg_clk}} {
                set next_group [expr {[string match "lane*" [lane_of $name]] ? [lane_of $name] : "$group shared gates"}]
            }
            lappend stack [list [[$inst findITerm GCLK] getNet] $name 0 $next_group [expr {$gates + 1}]]
        } elseif {$pin eq "A_CLK"} {
            lappend sinks [list $iterm $branch $level "$group SRAMs" $gates]
        } elseif {$pin in {CLK GATE_N}} {
            lappend sinks [list $iterm $branch $level $group $gates]
        }
    }
}

# ---------------------------------------------------------------------------
# Latency by sink
# ---------------------------------------------------------------------------
proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set out [open $::env(TREE_OUT) w]
puts $out [format "%-26s %6s %6s %6s  %-17s %-17s %7s  %s" group sinks levels gates \
    "slow min/max ns" "fast min/max ns" "spread" "buffers by size"]
set groups [dict create]
set branch_spread [dict create]
set branch_group  [dict create]
foreach sink $sinks {
    lassign $sink iterm branch level group gates
    set pin  [pin_of $iterm]
    set slow [expr {[get_property $pin arrival_max_rise] * 1.0}]
    set fast [expr {[get_property $pin arrival_min_rise] * 1.0}]
    dict lappend groups $group [list $level $gates $slow $fast]
    if {[[$iterm getMTerm] getName] ne "A_CLK"} {
        dict lappend branch_spread $branch $slow
        dict set branch_group $branch $group
    }
}

proc span {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
# Worst spread inside one branch of each group, at the slow corner
set group_spread [dict create]
dict for {branch values} $branch_spread {
    lassign [span $values] low high
    set group [dict get $branch_group $branch]
    if {![dict exists $group_spread $group] || $high - $low > [dict get $group_spread $group]} {
        dict set group_spread $group [expr {$high - $low}]
    }
}
foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set levels [lmap member $members {lindex $member 0}]
    set gates  [lmap member $members {lindex $member 1}]
    lassign [span [lmap member $members {lindex $member 2}]] slow_min slow_max
    lassign [span [lmap member $members {lindex $member 3}]] fast_min fast_max
    set sizes [dict create]
    if {[dict exists $buffers $group] && ![string match "* SRAMs" $group]} {
        foreach master [dict get $buffers $group] {
            dict incr sizes [regsub {^sg13g2_} $master {}]
        }
    }
    set size_text [join [lmap {master count} [lsort -stride 2 -index 0 $sizes] {format "%s %d" $master $count}] ", "]
    set spread [format "%7s" -]
    if {[dict exists $group_spread $group]} {
        set spread [format "%7.3f" [dict get $group_spread $group]]
    }
    puts $out [format "%-26s %6d %6d %6d  %7.3f / %-7.3f %7.3f / %-7.3f %s  %s" $group [llength $members] \
        [tcl::mathfunc::max {*}$levels] [tcl::mathfunc::max {*}$gates] \
        $slow_min $slow_max $fast_min $fast_max $spread $size_text]
}

# Skew inside a branch, the spread that one clock gate's own tree leaves
set worst_branch ""
set worst_skew 0.0
dict for {branch values} $branch_spread {
    lassign [span $values] low high
    if {$high - $low > $worst_skew} {
        set worst_skew [expr {$high - $low}]
        set worst_branch $branch
    }
}
puts $out [format "branches %d, sinks %d, worst skew inside a branch %.3f ns at the slow corner (%s)" \
    [dict size $branch_spread] [llength $sinks] $worst_skew $worst_branch]

# Mean arrival at each clock's registers, to which the port budgets refer
foreach clock {core_clk cfg_clk} {
    set slow {}
    set fast {}
    dict for {group members} $groups {
        if {[string match "* SRAMs" $group]} continue
        set owner [expr {[string match "cfg_clk*" $group] ? "cfg_clk" : "core_clk"}]
        if {$owner ne $clock} continue
        lappend slow {*}[lmap member $members {lindex $member 2}]
        lappend fast {*}[lmap member $members {lindex $member 3}]
    }
    puts $out [format "%s mean arrival at its registers: %.3f ns slow, %.3f ns fast, latest %.3f ns slow" $clock \
        [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] \
        [tcl::mathfunc::max {*}$slow]]
}

# SRAM lead over the mean of the lane's registers
foreach group [lsort [dict keys $groups]] {
    if {![regexp {^(lane \d) SRAMs$} $group -> lane]} continue
    set registers [dict get $groups $lane]
    foreach corner {2 3} name {slow fast} {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $registers {lindex $member $corner}]] / [llength $registers]}]
        set leads [lmap member [dict get $groups $group] {expr {$mean - [lindex $member $corner]}}]
        dict set lead_text $lane $name [format "%.3f to %.3f" {*}[span $leads]]
    }
    puts $out [format "%s SRAM clock lead over the lane's mean register: %s ns slow, %s ns fast" $lane \
        [dict get $lead_text $lane slow] [dict get $lead_text $lane fast]]
}

set total [dict create]
dict for {group masters} $buffers {
    foreach master $masters {
        dict incr total [regsub {^sg13g2_} $master {}]
    }
}
puts $out "tree buffers: [join [lmap {master count} [lsort -stride 2 -index 0 $total] {format "%s %d" $master $count}] {, }]"

# ---------------------------------------------------------------------------
# SRAM input slews
# ---------------------------------------------------------------------------
# Limits from the SRAM's slow Liberty: the first max_transition inside each
# top-level pin or bus group
set sram_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *$::env(SRAM_NAME)*]
if {$sram_lib eq ""} {
    puts "clock_tree error: no slow Liberty of $::env(SRAM_NAME)"
    exit 1
}
set limits [dict create]
set depth 0
set group ""
set channel [open $sram_lib]
while {[gets $channel line] >= 0} {
    if {$depth == 2 && [regexp {^\s*(?:pin|bus)\s*\(\s*([A-Za-z_]+)} $line -> name]} {
        set group $name
    }
    if {$group ne "" && ![dict exists $limits $group]
        && [regexp {max_transition\s*:\s*"?([0-9.]+)"?} $line -> limit]} {
        dict set limits $group $limit
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth < 3} {
        set group ""
    }
}
close $channel

puts $out "\nworst SRAM input slew at the slow corner"
set unread 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
    set worst ""
    set worst_margin inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        regsub {\[\d+\]$} $name {} base
        if {![dict exists $limits $base]} {
            incr unread
            continue
        }
        set slew [get_property [pin_of $iterm] slew_max]
        set margin [expr {[dict get $limits $base] - $slew}]
        if {$margin < $worst_margin} {
            set worst_margin $margin
            set worst [format "%-9s %.4f ns, limit %.4f ns, margin %+.4f ns" $name $slew [dict get $limits $base] $margin]
        }
    }
    puts $out [format "  %-52s %s" [$inst getName] $worst]
}
close $out
if {$unread} {
    puts "clock_tree error: $unread SRAM input pins without a Liberty limit"
    exit 1
}

if {[llength $sinks] == 0} {
    puts "clock_tree error: no clock sinks found"
    exit 1
}
puts "clock_tree written to $::env(TREE_OUT)"
