# ==============================================================================
# mo_wire.tcl : wire paths, pin shapes and connectivity
# ==============================================================================

# ------------------------------------------------------------------------------
# Wire paths
# ------------------------------------------------------------------------------
# The router writes one shape per path: a segment, a via or a patch. Each
# path is kept as its encoder operations and its boxes ({layer x1 y1 x2 y2}).
# A rule is kept as its handle, so rule paths replay only in the same session.
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

proc segment_box {layer width from to} {
    lassign $from x1 y1 ext1
    lassign $to x2 y2 ext2
    set half [expr {$width / 2}]
    if {$ext1 eq ""} {
        set ext1 $half
    }
    if {$ext2 eq ""} {
        set ext2 $half
    }
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
    }
    if {$y1 == $y2} {
        return [list $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
    }
    return [list $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]
}

proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set ops {}
    set boxes {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 {
                if {$ops ne {}} {
                    lappend paths [list $ops $boxes]
                }
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set ops [list [list PATH [$layer getName] [$decoder getWireType] ""]]
                set boxes {}
                set last ""
            }
            4 - 5 {
                if {$op == 4} {
                    set point [$decoder getPoint]
                    lappend ops [list POINT {*}$point]
                } else {
                    set point [$decoder getPoint_ext]
                    lappend ops [list POINT {*}$point]
                }
                if {$last ne ""} {
                    lappend boxes [segment_box [$layer getName] $width $last $point]
                }
                set last $point
            }
            6 - 7 {
                if {$op == 7} {
                    set via [$decoder getTechVia]
                    lappend ops [list TECH_VIA [$via getName]]
                } else {
                    set via [$decoder getVia]
                    lappend ops [list VIA [$via getName]]
                }
                lassign $last x y
                lappend boxes {*}[via_boxes $via $x $y]
                if {[$via getTopLayer] eq $layer} {
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$via getTopLayer]
                }
                set width [$layer getWidth]
            }
            8 {
                # The decoder's getRect has no Tcl binding, so the offsets are
                # read from the operation's four data words
                set index [$decoder getJunctionId]
                set offsets {}
                for {set word 0} {$word < 4} {incr word} {
                    lappend offsets [$wire getData [expr {$index + $word}]]
                }
                lassign $offsets dx1 dy1 dx2 dy2
                lassign $last x y
                lappend ops [list RECT {*}$offsets]
                lappend boxes [list [$layer getName] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                    [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
            }
            11 {
                set rule [$decoder getRule]
                lset ops 0 3 $rule
                set width [$rule getWidth]
            }
            default {
                utl::error FLW 940 "mo_route: wire of [[$wire getNet] getName] holds decoder operation $op"
            }
        }
    }
    if {$ops ne {}} {
        lappend paths [list $ops $boxes]
    }
    return $paths
}

proc path_text {paths} {
    return [join [lmap path $paths {lindex $path 0}] \n]
}

proc path_layers {paths} {
    set layers {}
    foreach path $paths {
        foreach box [lindex $path 1] {
            lappend layers [lindex $box 0]
        }
    }
    return [lsort -unique -dictionary $layers]
}

proc encode_paths {wire paths append} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set encoder [odb::dbWireEncoder]
    if {$append} {
        $encoder append $wire
    } else {
        $encoder begin $wire
    }
    foreach path $paths {
        foreach op [lindex $path 0] {
            switch [lindex $op 0] {
                PATH {
                    lassign $op - layer type rule
                    if {$rule eq ""} {
                        $encoder newPath [$tech findLayer $layer] $type
                    } else {
                        $encoder newPath [$tech findLayer $layer] $type $rule
                    }
                }
                POINT {
                    $encoder addPoint {*}[lrange $op 1 end]
                }
                TECH_VIA {
                    $encoder addTechVia [$tech findVia [lindex $op 1]]
                }
                VIA {
                    $encoder addVia [$block findVia [lindex $op 1]]
                }
                RECT {
                    $encoder addRect {*}[lrange $op 1 end]
                }
            }
        }
    }
    $encoder end
}

# ------------------------------------------------------------------------------
# Pin shapes
# ------------------------------------------------------------------------------
proc iterm_boxes {iterm} {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

proc bterm_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc pin_name {pin} {
    if {[string match *dbITerm* $pin]} {
        return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    return [$pin getName]
}

# Pins of a net as {name boxes}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [pin_name $iterm] [iterm_boxes $iterm]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName] [bterm_boxes $bterm]]
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
proc boxes_touch {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc any_touch {boxes others} {
    foreach a $boxes {
        foreach b $others {
            if {[boxes_touch $a $b]} {
                return 1
            }
        }
    }
    return 0
}

# Pairs of items that touch; items are lists of boxes
proc touching_pairs {items} {
    set entries {}
    set index 0
    foreach boxes $items {
        foreach box $boxes {
            lappend entries [list [lindex $box 1] $index $box]
        }
        incr index
    }
    set entries [lsort -integer -index 0 $entries]
    set count [llength $entries]
    set pairs [dict create]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $entries $i] - item box
        set right [lindex $box 3]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $entries $j] left other other_box
            if {$left > $right} break
            if {$other != $item && [boxes_touch $box $other_box]} {
                dict set pairs [list [expr {min($item, $other)}] [expr {max($item, $other)}]] 1
            }
        }
    }
    return [dict keys $pairs]
}

# Component number of each item
proc components {items} {
    set count [llength $items]
    set parent {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parent $i
    }
    foreach pair [touching_pairs $items] {
        lassign $pair a b
        while {[lindex $parent $a] != $a} {
            set a [lindex $parent $a]
        }
        while {[lindex $parent $b] != $b} {
            set b [lindex $parent $b]
        }
        if {$a != $b} {
            lset parent $a $b
        }
    }
    set roots {}
    for {set i 0} {$i < $count} {incr i} {
        set root $i
        while {[lindex $parent $root] != $root} {
            set root [lindex $parent $root]
        }
        lappend roots $root
    }
    return $roots
}

# Pins left apart from the first pin and wire pieces that reach no pin
proc net_opens {paths pins} {
    set items [lmap pin $pins {lindex $pin 1}]
    lappend items {*}[lmap path $paths {lindex $path 1}]
    set roots [components $items]
    set pin_count [llength $pins]
    set apart {}
    set main [lindex $roots 0]
    for {set i 1} {$i < $pin_count} {incr i} {
        if {[lindex $roots $i] != $main} {
            lappend apart [lindex $pins $i 0]
        }
    }
    set pin_roots [lrange $roots 0 [expr {$pin_count - 1}]]
    set floating 0
    foreach root [lrange $roots $pin_count end] {
        if {$root ni $pin_roots} {
            incr floating
        }
    }
    return [list $apart $floating]
}
