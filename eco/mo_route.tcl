# ==============================================================================
# mo_route.tcl : routing of a metal-only change, other wiring held
# ==============================================================================

source [file join [file dirname [info script]] mo_wire.tcl]
set_thread_count 4

proc count_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

proc elapsed {step start} {
    utl::info FLW 942 [format "mo_route: %s took %.1f s" $step [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set start [clock milliseconds]
read_db $::env(MO_ROUTE_INPUT)
set block [ord::get_db_block]
set output $::env(MO_ROUTE_OUTPUT)
set work [file rootname $output]_work
if {[info exists ::env(MO_ROUTE_WORK)]} {
    set work $::env(MO_ROUTE_WORK)
}
file mkdir $work
set openroad openroad
if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
}
set script_dir [file dirname [file normalize [info script]]]

set touched {}
set list [open $::env(MO_ROUTE_NETS)]
foreach name [split [read $list] \n] {
    set name [string trim $name]
    if {$name eq "" || [string match #* $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        utl::error FLW 943 "mo_route: touched net $name is not a signal net of the input"
    }
    lappend touched $name
}
close $list
set touched [lsort -unique $touched]
utl::info FLW 944 "mo_route: [llength $touched] touched nets"

# ------------------------------------------------------------------------------
# Start wiring
# ------------------------------------------------------------------------------
proc special_text {net} {
    set text {}
    foreach swire [$net getSWires] {
        lappend text [$swire getWireType]
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend text [list [$via getName] {*}[$box getViaXY]]
            } else {
                lappend text [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $text
}

set start_paths [dict create]
set start_special [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        dict set start_special [$net getName] [special_text $net]
    } elseif {[$net getWire] ne "NULL"} {
        dict set start_paths [$net getName] [wire_paths [$net getWire]]
    } else {
        dict set start_paths [$net getName] {}
    }
}
elapsed "reading the input and its wiring" $start

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# Each round cuts the old wiring back from pins that left a net, routes the
# nets' new pins in a scratch session and splices the new wiring onto the
# old. A later round only connects antenna diodes.
# Pins of other nets, or of none, whose cells lie in a region
proc foreign_pins {region net_name} {
    global block
    lassign $region x1 y1 x2 y2
    set pins {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] eq $net_name} continue
            lappend pins [list [pin_name $iterm] [iterm_boxes $iterm]]
        }
    }
    return $pins
}

proc boxes_region {boxes} {
    set x1 ""
    foreach box $boxes {
        lassign $box - a b c d
        if {$x1 eq ""} {
            lassign [list $a $b $c $d] x1 y1 x2 y2
        } else {
            set x1 [expr {min($x1, $a)}]
            set y1 [expr {min($y1, $b)}]
            set x2 [expr {max($x2, $c)}]
            set y2 [expr {max($y2, $d)}]
        }
    }
    return [list $x1 $y1 $x2 $y2]
}

proc box_centre {boxes} {
    lassign [boxes_region $boxes] x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Vias and patches above a pin, on any layer
proc over_pin {path pin_boxes} {
    if {[lsearch -index 0 [lindex $path 0] POINT] >= 0 && [lsearch -index 0 [lindex $path 0] *VIA] < 0
        && [lsearch -index 0 [lindex $path 0] RECT] < 0} {
        return 0
    }
    foreach box [lindex $path 1] {
        foreach pin_box $pin_boxes {
            if {[boxes_touch [lreplace $box 0 0 -] [lreplace $pin_box 0 0 -]]} {
                return 1
            }
        }
    }
    return 0
}

# A segment is a leaf when everything it touches lies at one end, a via when
# everything lies on one of its layers, a patch when nothing is left under it
proc path_ends {path} {
    set boxes [lindex $path 1]
    if {[llength $boxes] == 3} {
        return [lmap box $boxes {list $box}]
    }
    set ops [lindex $path 0]
    if {[llength $boxes] == 1 && [lsearch -index 0 $ops RECT] < 0} {
        lassign $boxes box
        lassign $box layer x1 y1 x2 y2
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        if {$x2 - $x1 > $y2 - $y1} {
            return [list [list [list $layer $x1 $y1 [expr {$x1 + $width}] $y2]] \
                [list [list $layer [expr {$x2 - $width}] $y1 $x2 $y2]]]
        }
        return [list [list [list $layer $x1 $y1 $x2 [expr {$y1 + $width}]]] \
            [list [list $layer $x1 [expr {$y2 - $width}] $x2 $y2]]]
    }
    return {}
}

# Paths that led to pins no longer on the net: those on the pins and the via
# stacks above them, and any in the covering boxes, then whatever was left
# hanging from them, round by round. Clearing the stack lets another net
# reach the pin.
proc moved_pin_paths {paths pins lost {covering {}}} {
    set pin_count [llength $pins]
    set items [lmap pin $pins {lindex $pin 1}]
    lappend items {*}[lmap path $paths {lindex $path 1}]
    set neighbours [dict create]
    foreach pair [touching_pairs $items] {
        lassign $pair a b
        dict lappend neighbours $a $b
        dict lappend neighbours $b $a
    }
    set lost_boxes [concat {*}[lmap pin $lost {lindex $pin 1}]]
    set removed [dict create]
    for {set item $pin_count} {$item < [llength $items]} {incr item} {
        set path [lindex $paths [expr {$item - $pin_count}]]
        if {[any_touch [lindex $path 1] $lost_boxes] || [over_pin $path $lost_boxes]
            || [any_touch [lindex $path 1] $covering]} {
            dict set removed $item 1
        }
    }
    set changed [expr {[dict size $removed] > 0}]
    while {$changed} {
        set changed 0
        for {set item $pin_count} {$item < [llength $items]} {incr item} {
            if {[dict exists $removed $item]} continue
            set alive {}
            set on_pin 0
            set beside_removed 0
            foreach other [expr {[dict exists $neighbours $item] ? [dict get $neighbours $item] : {}}] {
                if {[dict exists $removed $other]} {
                    set beside_removed 1
                } else {
                    lappend alive $other
                    if {$other < $pin_count} {
                        set on_pin 1
                    }
                }
            }
            if {!$beside_removed || $on_pin} continue
            set leaf [expr {$alive eq {}}]
            set ends [path_ends [lindex $paths [expr {$item - $pin_count}]]]
            foreach end $ends {
                set all_here 1
                foreach other $alive {
                    if {![any_touch $end [lindex $items $other]]} {
                        set all_here 0
                        break
                    }
                }
                if {$all_here} {
                    set leaf 1
                }
            }
            if {$leaf} {
                dict set removed $item 1
                set changed 1
            }
        }
    }
    return [lsort -integer [lmap item [dict keys $removed] {expr {$item - $pin_count}}]]
}

# Via cuts among boxes, and boxes of a router path from its operations
proc via_cuts {boxes} {
    set cuts {}
    foreach box $boxes {
        if {[[[ord::get_db_tech] findLayer [lindex $box 0]] getType] eq "CUT"} {
            lappend cuts $box
        }
    }
    return $cuts
}

proc ops_boxes {ops} {
    set tech [ord::get_db_tech]
    set point ""
    foreach op $ops {
        switch [lindex $op 0] {
            POINT {
                set point [lrange $op 1 2]
            }
            TECH_VIA {
                return [via_boxes [$tech findVia [lindex $op 1]] {*}$point]
            }
        }
    }
    return {}
}

proc too_close {cut others} {
    lassign $cut layer x1 y1 x2 y2
    set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
    foreach other $others {
        lassign $other other_layer a1 b1 a2 b2
        if {$other_layer ne $layer} continue
        set gap [expr {max(max($a1, $x1) - min($a2, $x2), max($b1, $y1) - min($b2, $y2))}]
        if {$gap < $spacing} {
            return 1
        }
    }
    return 0
}

set plan [dict create]
set removed_paths [dict create]

# With MO_ROUTE_CLEAR_UM set, the net's own Metal2 within that distance of a
# Metal1 pin that left it is cut as well. Passing over the pin, it would
# short or crowd the new net's via onto the pin; the pieces left are joined
# again as branches.
set clear_margin {}
if {[info exists ::env(MO_ROUTE_CLEAR_UM)]} {
    set clear_margin [expr {round($::env(MO_ROUTE_CLEAR_UM) * [$block getDbUnitsPerMicron])}]
    utl::info FLW 990 "mo_route: own Metal2 within $::env(MO_ROUTE_CLEAR_UM) um of a moved pin is cut"
}

proc clear_boxes {lost} {
    global clear_margin
    set boxes {}
    if {$clear_margin eq {}} {
        return $boxes
    }
    foreach pin $lost {
        foreach box [lsearch -all -inline -index 0 [lindex $pin 1] Metal1] {
            lassign $box - x1 y1 x2 y2
            lappend boxes [list Metal2 [expr {$x1 - $clear_margin}] [expr {$y1 - $clear_margin}] \
                [expr {$x2 + $clear_margin}] [expr {$y2 + $clear_margin}]]
        }
    }
    return $boxes
}

proc route_round {names round} {
    global block work openroad script_dir plan removed_paths

    # Old wiring and new pins
    set round_start [clock milliseconds]
    set round_plan [dict create]
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        set paths [expr {$wire eq "NULL" ? {} : [wire_paths $wire]}]
        set pins [net_pins $net]
        set removed {}
        if {$paths ne {}} {
            set wire_boxes [concat {*}[lmap path $paths {lindex $path 1}]]
            set lost {}
            foreach pin [foreign_pins [boxes_region $wire_boxes] $name] {
                if {[any_touch [lindex $pin 1] $wire_boxes]} {
                    lappend lost $pin
                }
            }
            set removed [moved_pin_paths $paths $pins $lost [clear_boxes $lost]]
            if {$removed ne {}} {
                set kept_paths {}
                set index 0
                foreach path $paths {
                    if {$index ni $removed} {
                        lappend kept_paths $path
                    }
                    incr index
                }
                set paths $kept_paths
                odb::dbWire_destroy $wire
                if {$paths ne {}} {
                    encode_paths [odb::dbWire_create $net] $paths 0
                }
                dict lappend removed_paths $name {*}$removed
                utl::info FLW 945 "mo_route: $name loses [llength $removed] wire paths that led to\
[join [lmap pin $lost {lindex $pin 0}] { }]"
            }
            set lost_boxes [concat {*}[lmap pin $lost {lindex $pin 1}]]
            foreach path $paths {
                if {[any_touch [lindex $path 1] $lost_boxes]} {
                    utl::error FLW 946 "mo_route: old wiring of $name still reaches a pin of another net"
                }
            }
        }

        # Pieces of old wiring with their pins, and pins on no wiring
        set items [lmap pin $pins {lindex $pin 1}]
        lappend items {*}[lmap path $paths {lindex $path 1}]
        set roots [components $items]
        set pin_count [llength $pins]
        set path_roots [lsort -unique [lrange $roots $pin_count end]]
        set open {}
        set piece_pins [dict create]
        foreach pin $pins root [lrange $roots 0 [expr {$pin_count - 1}]] {
            if {$root in $path_roots} {
                dict lappend piece_pins $root $pin
            } else {
                lappend open $pin
            }
        }
        foreach root $path_roots {
            if {![dict exists $piece_pins $root]} {
                utl::error FLW 963 "mo_route: a piece of the old wiring of $name reaches no pin"
            }
        }
        if {$pin_count < 2 || ([llength $path_roots] <= 1 && $open eq {})} {
            set entry [list held {}]
        } elseif {$path_roots eq {}} {
            set entry [list new {}]
        } else {
            # One pin of each piece is routed to, the one nearest the new pins
            # or, without new pins, nearest the other pieces
            set target [box_centre [concat {*}[lmap pin $pins {lindex $pin 1}]]]
            if {$open ne {}} {
                set target [box_centre [concat {*}[lmap pin $open {lindex $pin 1}]]]
            }
            set pieces {}
            foreach root $path_roots {
                set kept ""
                foreach pin [dict get $piece_pins $root] {
                    lassign [box_centre [lindex $pin 1]] x y
                    set gap [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
                    if {$kept eq "" || $gap < $kept_gap} {
                        set kept [lindex $pin 0]
                        set kept_gap $gap
                    }
                }
                set others [lsearch -all -inline -not -exact [lmap pin [dict get $piece_pins $root] {lindex $pin 0}] $kept]
                set indices {}
                set index 0
                foreach root_of_path [lrange $roots $pin_count end] {
                    if {$root_of_path == $root} {
                        lappend indices $index
                    }
                    incr index
                }
                lappend pieces [list $kept $others $indices]
            }
            set entry [list branch $pieces]
        }
        dict set round_plan $name $entry
        dict set plan $name $entry
        set kept_pins [lmap piece [lindex $entry 1] {lindex $piece 0}]
        utl::info FLW 947 "mo_route: $name [lindex $entry 0], [llength $path_roots] pieces of old wiring,\
[llength $open] new pins: [join [lmap pin $open {lindex $pin 0}] { }][expr {$kept_pins ne {} ? ", routed from [join $kept_pins { }]" : ""}]"
    }
    set out [open $work/plan.tcl w]
    puts $out [list set mo_plan $round_plan]
    close $out
    write_db $work/pruned.odb
    elapsed "round $round: cutting moved pins" $round_start

    # Scratch sessions
    foreach step {held route} {
        set step_start [clock milliseconds]
        set ::env(MO_SCRATCH_WORK) $work
        set ::env(MO_SCRATCH_STEP) $step
        set log $work/scratch_${step}_$round.log
        if {[catch {exec $openroad -no_init -exit $script_dir/mo_scratch.tcl > $log 2>@1}]} {
            set tail [lrange [split [exec tail -20 $log] \n] end-19 end]
            utl::error FLW 948 "mo_route: scratch step $step failed, see $log:\n[join $tail \n]"
        }
        elapsed "round $round: scratch $step" $step_start
    }
    set drc [count_violations $work/scratch_drc.rpt]
    if {$drc > 0} {
        utl::warn FLW 949 "mo_route: the scratch router left $drc violations ($work/scratch_drc.rpt)"
    }

    # Splice
    set splice_start [clock milliseconds]
    source $work/branches.tcl
    dict for {name entry} $round_plan {
        if {[lindex $entry 0] ni {branch new}} continue
        set branch $mo_branch($name)
        if {$branch eq {}} {
            utl::error FLW 953 "mo_route: the scratch router gave $name no wiring"
        }
        set net [$block findNet $name]
        set wire [$net getWire]

        # A new via too close to an old via of the net is dropped, since the
        # router did not see the old via stack on the pin that it routed to
        set old_cuts {}
        if {$wire ne "NULL"} {
            foreach path [wire_paths $wire] {
                lappend old_cuts {*}[via_cuts [lindex $path 1]]
            }
        }
        set paths {}
        set dropped 0
        foreach ops $branch {
            set cuts [via_cuts [ops_boxes $ops]]
            if {$cuts ne {} && [too_close [lindex $cuts 0] $old_cuts]} {
                incr dropped
                continue
            }
            lappend paths [list $ops {}]
        }
        if {$dropped > 0} {
            utl::info FLW 964 "mo_route: $name: $dropped new vias dropped beside old vias of the net"
        }
        if {$wire eq "NULL"} {
            encode_paths [odb::dbWire_create $net] $paths 0
        } else {
            encode_paths $wire $paths 1
        }
        utl::info FLW 954 "mo_route: $name gains [llength $branch] wire paths"
    }
    elapsed "round $round: splicing" $splice_start
}

route_round $touched 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# A touched net that breaks the antenna rule gets the nearest free spare
# diode of a cluster as a new pin, routed in another round
proc antenna_nets {report} {
    check_antennas -report_file $report
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
            lappend nets $name
        }
    }
    close $file
    return [lsort -unique $nets]
}

set antenna_start [clock milliseconds]
set violations [antenna_nets $work/antenna_1.rpt]
set diode_nets {}
foreach name $violations {
    if {$name in $touched} {
        lappend diode_nets $name
    }
}
if {$diode_nets ne {}} {
    set free_diodes {}
    foreach inst [$block getInsts] {
        if {[string match spare_c*_diode [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
            lappend free_diodes $inst
        }
    }
    foreach name $diode_nets {
        set net [$block findNet $name]
        set target [box_centre [concat {*}[lmap pin [net_pins $net] {lindex $pin 1}]]]
        set best ""
        foreach inst $free_diodes {
            lassign [$inst getLocation] x y
            set gap [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
            if {$best eq "" || $gap < $best_gap} {
                set best $inst
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            utl::error FLW 955 "mo_route: no free spare diode for $name"
        }
        set free_diodes [lsearch -all -inline -not -exact $free_diodes $best]
        set keep [$best isDoNotTouch]
        $best setDoNotTouch 0
        [$best findITerm A] connect $net
        $best setDoNotTouch $keep
        utl::info FLW 956 "mo_route: $name breaks the antenna rule and takes [$best getName]"
    }
    route_round $diode_nets 2
    set violations [antenna_nets $work/antenna_2.rpt]
}
elapsed "antenna check" $antenna_start

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set check_start [clock milliseconds]
set changed {}
set opens {}
set floating {}
set region {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        if {![dict exists $start_special $name] || [special_text $net] ne [dict get $start_special $name]} {
            lappend changed $name
        }
        continue
    }
    set wire [$net getWire]
    set paths [expr {$wire eq "NULL" ? {} : [wire_paths $wire]}]
    lassign [net_opens $paths [net_pins $net]] apart pieces
    if {$apart ne {}} {
        lappend opens "$name ([join $apart { }])"
    }
    if {$pieces > 0} {
        lappend floating $name
    }
    set before [expr {[dict exists $start_paths $name] ? [dict get $start_paths $name] : {}}]
    if {$name ni $touched} {
        if {[path_text $paths] ne [path_text $before]} {
            lappend changed $name
        }
        continue
    }

    # A touched net holds its old paths, less those cut, in their order
    set kept {}
    set index 0
    set cut [expr {[dict exists $removed_paths $name] ? [dict get $removed_paths $name] : {}}]
    foreach path $before {
        if {$index ni $cut} {
            lappend kept $path
        }
        incr index
    }
    if {[path_text [lrange $paths 0 [expr {[llength $kept] - 1}]]] ne [path_text $kept]} {
        lappend changed $name
    }
    set added [lrange $paths [llength $kept] end]
    set after_layers [path_layers $paths]
    set added_layers [path_layers $added]
    foreach layer $added_layers {
        if {$layer ni {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}} {
            lappend changed "$name (new wiring on $layer)"
        }
    }
    lappend region {*}[concat {*}[lmap path $paths {lindex $path 1}]]
    lappend region {*}[concat {*}[lmap path $before {lindex $path 1}]]
    utl::info FLW 957 "mo_route: $name layers before [join [path_layers $before] ,] after [join $after_layers ,]\
(new [join $added_layers ,]; [llength $kept] of [llength $before] old paths kept, [llength $added] added)"
}
utl::info FLW 958 "mo_route: [llength $opens] nets with an open, [llength $floating] with a floating piece,\
[llength $changed] changed apart from the touched nets' new wiring"
foreach entry [concat $opens $changed] {
    utl::warn FLW 959 "mo_route: $entry"
}
elapsed "connectivity and identity check" $check_start

# Router's check over the touched nets' area
set drc_start [clock milliseconds]
set margin 10000
lassign [boxes_region $region] x1 y1 x2 y2
set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

# Spacing markers between two shapes of one touched net (a new wire beside
# the old stack on its kept pin, which the router did not see) are closed
# with a patch over the marker, once. A piece of old wiring that a cut left
# under the layer's minimum area is lengthened at both ends.
proc notch_patches {report} {
    global touched block
    set file [open $report]
    set text [read $file]
    close $file
    set patches 0
    foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
        {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        if {$type ni {"Metal Spacing" "Min Area"} || [llength $sources] != 1 || ![string match net:* $sources]} continue
        # The source is read as a string, since a bus bit's escaped brackets
        # would be lost as a list element
        set name [string range [string trim $sources] 4 end]
        if {$name ni $touched} continue
        lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}] x1 y1 x2 y2
        if {$type eq "Min Area"} {
            set min_area [expr {[[[ord::get_db_tech] findLayer $layer] getArea] * 1e6}]
            set width [expr {min($x2 - $x1, $y2 - $y1)}]
            set grow [expr {5 * int(ceil((ceil($min_area / $width) - max($x2 - $x1, $y2 - $y1)) / 10.0)) + 10}]
            if {$x2 - $x1 > $y2 - $y1} {
                set x1 [expr {$x1 - $grow}]
                set x2 [expr {$x2 + $grow}]
            } else {
                set y1 [expr {$y1 - $grow}]
                set y2 [expr {$y2 + $grow}]
            }
            utl::info FLW 991 [format "mo_route: %s: piece on %s at (%.3f %.3f) lengthened to the minimum area" \
                $name $layer [expr {($x1 + $x2) / 2000.0}] [expr {($y1 + $y2) / 2000.0}]]
        }
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        set ops [list [list PATH $layer ROUTED ""] [list POINT $x $y] \
            [list RECT [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]]
        encode_paths [[$block findNet $name] getWire] [list [list $ops {}]] 1
        if {$type eq "Metal Spacing"} {
            utl::info FLW 965 [format "mo_route: %s: notch on %s at (%.3f %.3f) closed with a patch" $name $layer \
                [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
        incr patches
    }
    return $patches
}

drt::check_drc -box $box -output_file $work/drc_first.rpt
notch_patches $work/drc_first.rpt
write_db $output

# The router's checker keeps the design that it read first, so the result is
# checked again in a fresh session
set ::env(MO_SCRATCH_WORK) $work
set ::env(MO_SCRATCH_STEP) check
set ::env(MO_SCRATCH_DB) $output
set ::env(MO_SCRATCH_BOX) $box
if {[catch {exec $openroad -no_init -exit $script_dir/mo_scratch.tcl > $work/check.log 2>@1}]} {
    utl::error FLW 966 "mo_route: the router's check of $output failed, see $work/check.log"
}
set drc [count_violations $work/drc.rpt]
utl::info FLW 960 [format "mo_route: %d router violations in (%.1f %.1f) to (%.1f %.1f) um" $drc \
    {*}[lmap value $box {expr {$value / 1000.0}}]]
elapsed "router check" $drc_start

utl::info FLW 961 "mo_route: [llength $violations] antenna violations after routing"
elapsed "the whole routing" $start
if {$opens ne {} || $changed ne {} || $drc > 0 || $violations ne {}} {
    utl::error FLW 962 "mo_route: the routed change fails its checks"
}
