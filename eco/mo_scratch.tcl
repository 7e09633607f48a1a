# ==============================================================================
# mo_scratch.tcl : scratch sessions that route the touched nets
# ==============================================================================

source [file join [file dirname [info script]] mo_wire.tcl]
set_thread_count 4
set work $::env(MO_SCRATCH_WORK)

# ------------------------------------------------------------------------------
# Held wiring as special nets
# ------------------------------------------------------------------------------
# Every net that is not routed here becomes special, with its wiring as
# special wires. The router never changes a special net and keeps every other
# net clear of its shapes. A branch net keeps its new pins and one old pin of
# each piece of its old wiring. The router reads a special box with no shape
# type as a path with extended ends, so the boxes are typed COREWIRE.
proc hold_paths {swire paths} {
    set tech [ord::get_db_tech]
    foreach path $paths {
        set last ""
        foreach op [lindex $path 0] {
            switch [lindex $op 0] {
                PATH {
                    set layer [$tech findLayer [lindex $op 1]]
                    if {[lindex $op 3] ne ""} {
                        set width [[lindex $op 3] getWidth]
                    } else {
                        set width [$layer getWidth]
                    }
                }
                POINT {
                    set point [lrange $op 1 end]
                    if {$last ne ""} {
                        lassign [segment_box [$layer getName] $width $last $point] - x1 y1 x2 y2
                        set direction [expr {[lindex $last 1] == [lindex $point 1] ? 1 : 2}]
                        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
                    }
                    set last $point
                }
                TECH_VIA {
                    set via [$tech findVia [lindex $op 1]]
                    odb::dbSBox_create $swire $via {*}[lrange $last 0 1] COREWIRE
                    if {[$via getTopLayer] eq $layer} {
                        set layer [$via getBottomLayer]
                    } else {
                        set layer [$via getTopLayer]
                    }
                }
                VIA {
                    utl::error FLW 950 "mo_route: block via [lindex $op 1] on a held net"
                }
                RECT {
                    lassign $last x y
                    lassign [lrange $op 1 end] dx1 dy1 dx2 dy2
                    set x1 [expr {$x + min($dx1, $dx2)}]
                    set y1 [expr {$y + min($dy1, $dy2)}]
                    set x2 [expr {$x + max($dx1, $dx2)}]
                    set y2 [expr {$y + max($dy1, $dy2)}]
                    # The router reads a special box as a path on its centre
                    # line, so one side must be even. An odd patch loses 1 nm
                    # in this session only.
                    if {($y2 - $y1) % 2 == 0} {
                        set direction 1
                    } elseif {($x2 - $x1) % 2 == 0} {
                        set direction 2
                    } else {
                        incr y2 -1
                        set direction 1
                    }
                    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
                }
            }
        }
    }
}

proc over_stack {path pin_boxes} {
    if {[any_touch [lindex $path 1] $pin_boxes]} {
        return 1
    }
    set ops [lindex $path 0]
    if {[lsearch -index 0 $ops *VIA] < 0 && [lsearch -index 0 $ops RECT] < 0} {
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

proc find_pin {block name} {
    lassign [split $name /] inst_name pin_name
    if {$pin_name eq ""} {
        return [$block findBTerm $inst_name]
    }
    return [[$block findInst $inst_name] findITerm $pin_name]
}

if {$::env(MO_SCRATCH_STEP) eq "check"} {
    read_db $::env(MO_SCRATCH_DB)
    drt::check_drc -box $::env(MO_SCRATCH_BOX) -output_file $work/drc.rpt
    exit
}

source $work/plan.tcl

if {$::env(MO_SCRATCH_STEP) eq "held"} {
    read_db $work/pruned.odb
    set block [ord::get_db_block]

    # odb refuses to reconnect a dont_touch cell or net, and this session's
    # database is thrown away
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    set held 0
    set holders 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set kind held
        if {[dict exists $mo_plan $name]} {
            lassign [dict get $mo_plan $name] kind kept
        }
        if {$kind eq "new"} continue
        set wire [$net getWire]
        set paths {}
        if {$wire ne "NULL"} {
            set paths [wire_paths $wire]
        }
        if {$kind ne "branch"} {
            $net setSpecial
            incr held
            if {$paths ne {}} {
                hold_paths [odb::dbSWire_create $net ROUTED] $paths
                odb::dbWire_destroy $wire
            }
            continue
        }

        # Each piece of a branch net's old wiring goes onto a special net of
        # its own with its pins, less its kept pin and the via stack over it
        foreach piece $kept {
            lassign $piece kept_name others indices
            set owner [odb::dbNet_create $block mo_held_$holders]
            incr holders
            $owner setSpecial
            $owner setSigType [$net getSigType]
            foreach other $others {
                set pin [find_pin $block $other]
                $pin disconnect
                $pin connect $owner
            }
            set skip [iterm_boxes [find_pin $block $kept_name]]
            set piece_paths {}
            foreach index $indices {
                set path [lindex $paths $index]
                if {![over_stack $path $skip]} {
                    lappend piece_paths $path
                }
            }
            hold_paths [odb::dbSWire_create $owner ROUTED] $piece_paths
        }
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 951 "mo_route: $held nets held as special nets, $holders pieces of branch nets' old wiring held apart"
    write_def $work/scratch.def
    exit
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $work/scratch.def
set block [ord::get_db_block]

# New wiring stays on Metal2 to Metal4 (Metal1 only at pins), so that Via4
# and every layer above it keep release 1.3's masks
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2-Metal4 0.3

# The router keeps to its first access points on each pin. Where held wiring
# covers them (a held Metal2 wire over a spare's output on the trial), it
# could not clear the short with three, and with ten it routed clean.
global_route -allow_congestion -verbose
detailed_route -droute_end_iter 30 -min_access_points 10 \
    -output_drc $work/scratch_drc.rpt -verbose 1

set out [open $work/branches.tcl w]
dict for {name entry} $mo_plan {
    if {[lindex $entry 0] ni {branch new}} continue
    set wire [[$block findNet $name] getWire]
    set ops {}
    if {$wire ne "NULL"} {
        foreach path [wire_paths $wire] {
            set path_ops [lindex $path 0]
            if {[lindex $path_ops 0 3] ne ""} {
                utl::error FLW 952 "mo_route: the router gave $name a non-default rule"
            }
            lappend ops $path_ops
        }
    }
    puts $out [list set mo_branch($name) $ops]
}
close $out
