# ==============================================================================
# views.tcl : abstract and netlist views of dbr
# ==============================================================================

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
set lef_file $::env(VIEWS_DIR)/dbr.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set channel [open $lef_file]
set lef [read $channel]
close $channel

# The chip runs its own TopMetal2 straps across the block and joins them to
# the TopMetal1 supply pins, so the abstract must hold nothing on TopMetal2
if {[string first "LAYER TopMetal2 ;" $lef] >= 0} {
    error "views: $lef_file has shapes on TopMetal2"
}
foreach {supply use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef -> pin]} {
        error "views: $lef_file has no pin $supply"
    }
    set layers [lsort -unique [regexp -all -inline {LAYER \S+ ;} $pin]]
    if {![string match "*USE $use ;*" $pin] || $layers ne {{LAYER TopMetal1 ;}}} {
        error "views: pin $supply in $lef_file is not a $use pin on TopMetal1 alone"
    }
}

# Obstructions
# The tool's bloated obstructions cover the pins too. Each layer is blocked
# over the whole die instead, less every pin on it and its spacing.
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach name $obstructed {
    set openings($name) {}
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name  [$layer getName]
            if {$name ni $obstructed} {
                error "views: pin [$bterm getName] on $name"
            }
            set width  [expr {min([$box getDX], [$box getDY])}]
            set length [expr {max([$box getDX], [$box getDY])}]
            set space  [expr {max([$layer getSpacing], [$layer getSpacing $width $length])}]
            lappend openings($name) [list \
                [expr {max([$die xMin], [$box xMin] - $space)}] [expr {max([$die yMin], [$box yMin] - $space)}] \
                [expr {min([$die xMax], [$box xMax] + $space)}] [expr {min([$die yMax], [$box yMax] + $space)}]]
        }
    }
}

# Die less the openings, as rectangles in horizontal bands; a band that
# leaves the same gaps as the one below is merged into it
proc blockage {die openings} {
    set levels [list [$die yMin] [$die yMax]]
    foreach opening $openings {
        lappend levels [lindex $opening 1] [lindex $opening 3]
    }
    set levels [lsort -integer -unique $levels]
    set bands {}
    foreach y0 [lrange $levels 0 end-1] y1 [lrange $levels 1 end] {
        set cuts {}
        foreach opening $openings {
            lassign $opening x0 oy0 x1 oy1
            if {$oy0 <= $y0 && $oy1 >= $y1} {
                lappend cuts [list $x0 $x1]
            }
        }
        set spans {}
        set x [$die xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 > $x} {
                lappend spans [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$die xMax]} {
            lappend spans [list $x [$die xMax]]
        }
        if {[llength $bands] && [lindex $bands end 2] eq $spans} {
            lset bands end 1 $y1
        } else {
            lappend bands [list $y0 $y1 $spans]
        }
    }
    set rectangles {}
    foreach band $bands {
        lassign $band y0 y1 spans
        foreach span $spans {
            lappend rectangles [list [lindex $span 0] $y0 [lindex $span 1] $y1]
        }
    }
    return $rectangles
}

set obs "  OBS\n"
foreach name $obstructed {
    append obs "    LAYER $name ;\n"
    foreach rectangle [blockage $die $openings($name)] {
        append obs "      RECT [join [lmap value $rectangle {um $value}]] ;\n"
    }
}
append obs "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obs" lef]} {
    error "views: no OBS section in $lef_file"
}

set channel [open $lef_file w]
puts -nonewline $channel "# dbr.lef : written by make views, committed by make views-commit\n$lef"
close $channel

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Fill and decap cells, which have no signal pins, stay out of the netlist.
# Antenna diodes stay in, since they load the nets that they protect.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {SIGNAL CLOCK}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
set netlist_file $::env(VIEWS_DIR)/dbr.v
write_verilog -remove_cells $physical $netlist_file

set left_out [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical} {
        dict incr left_out $master
    }
}
set channel [open $netlist_file]
set netlist [read $channel]
close $channel
set kept {}
foreach master [lsort -unique [regexp -all -inline {\msg13g2_antenna\w*} $netlist]] {
    lappend kept "[regexp -all "\\m$master " $netlist] $master"
}
set channel [open $netlist_file w]
puts $channel "// dbr.v : written by make views from the routed database"
puts $channel "// Physical-only cells left out: [join [lmap {master count} [lsort -stride 2 $left_out] {list $count $master}] {, }]"
puts $channel "// Physical-only cells kept: [expr {[llength $kept] ? [join $kept {, }] : {none}}]"
puts -nonewline $channel $netlist
close $channel
