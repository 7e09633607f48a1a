# ==============================================================================
# route_trial_map.tcl : trial rewiring of one spare cluster
# ==============================================================================

read_db $::env(TRIAL_INPUT)
set block [ord::get_db_block]
set cluster spare_c37
if {[info exists ::env(TRIAL_CLUSTER)]} {
    set cluster $::env(TRIAL_CLUSTER)
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 930 "trial: no instance $name"
    }
    return $inst
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# odb refuses to change the connections of a dont_touch cell or net
proc release {inst} {
    global released
    foreach object [list $inst {*}[lmap iterm [$inst getITerms] {$iterm getNet}]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend released $object
        }
    }
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 931 "trial: [$inst getName]/$pin on [$net getName]"
}

# ------------------------------------------------------------------------------
# Spares of the cluster
# ------------------------------------------------------------------------------
set nand [find_inst ${cluster}_nand2_a]
set inverter [find_inst ${cluster}_inv_a]
set buffer [find_inst ${cluster}_buf4]
set released {}
foreach inst [list $nand $inverter $buffer] {
    release $inst
}
set here [$nand getLocation]

# ------------------------------------------------------------------------------
# Nearby signal nets
# ------------------------------------------------------------------------------
# Plain logic nets with one to six loads, no port and no clock, reset or scan
# pin, nearest first by their nearest pin
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} continue
    if {[string match spare_* [$net getName]] || [$net getWire] eq "NULL"} continue
    set loads [load_count $net]
    if {$loads < 1 || $loads > 6} continue
    set nearest ""
    set plain 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]
            || [[$iterm getMTerm] getName] in {CLK GATE RESET_B SCE SCD}} {
            set plain 0
            break
        }
        set gap [distance [$inst getLocation] $here]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
        }
    }
    if {$plain && $nearest < 40000} {
        lappend candidates [list $nearest $net]
    }
}
set candidates [lsort -integer -index 0 $candidates]
if {[llength $candidates] < 3} {
    utl::error FLW 932 "trial: only [llength $candidates] signal nets near $cluster"
}
lassign [lmap entry [lrange $candidates 0 2] {lindex $entry 1}] first second third

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------
set touched {}
foreach iterm [list [$nand findITerm A] [$nand findITerm B] [$inverter findITerm A] [$buffer findITerm A]] {
    lappend touched [$iterm getNet]
}

# Branch nets on the NAND inputs
move_pin $nand A $first
move_pin $nand B $second

# New net from the NAND to the inverter
set nand_net [odb::dbNet_create $block mo_trial_nand_y]
move_pin $nand Y $nand_net
move_pin $inverter A $nand_net

# One load of the third net moves behind the buffer, which that net feeds
set moved ""
foreach iterm [$third getITerms] {
    if {![$iterm isInputSignal]} continue
    set gap [distance [[$iterm getInst] getLocation] [$buffer getLocation]]
    if {$moved eq "" || $gap < $moved_gap} {
        set moved $iterm
        set moved_gap $gap
    }
}
set buffer_net [odb::dbNet_create $block mo_trial_buffer_x]
move_pin $buffer A $third
move_pin $buffer X $buffer_net
move_pin [$moved getInst] [[$moved getMTerm] getName] $buffer_net

foreach object $released {
    $object setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
lappend touched $first $second $third $nand_net $buffer_net
set names [lsort -unique [lmap net $touched {$net getName}]]
set list [open $::env(TRIAL_NETS) w]
puts $list [join $names \n]
close $list
utl::info FLW 933 "trial: [llength $names] touched nets: [join $names { }]"
write_db $::env(TRIAL_OUTPUT)
