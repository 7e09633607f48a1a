# ==============================================================================
# picture.tcl : the ECO's layout with its new cells marked
# ==============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# New cells by group, from the ECO's own report
set colours {cone yellow flip-flop red antenna cyan repair magenta}
set marked {}
set channel [open $::env(PICTURE_CELLS)]
foreach line [split [read $channel] \n] {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "added"} continue
    set inst [$block findInst [lindex $fields 2]]
    if {$inst eq "NULL"} {
        error "picture.tcl: no instance [lindex $fields 2] in $::env(PICTURE_ODB)"
    }
    lappend marked [list $inst [dict get $colours [lindex $fields 1]] [lindex $fields 1]]
}
close $channel
if {$marked eq {}} {
    error "picture.tcl: no added cell in $::env(PICTURE_CELLS)"
}

# Each picture gets a drawing file of circles round the new cells, since
# single cells are a pixel or two wide at the block's scale
proc save_marked {name x_min y_min x_max y_max resolution radius} {
    global marked
    save_image -area [list $x_min $y_min $x_max $y_max] -resolution $resolution $::env(PICTURE_OUT)_$name.png
    set drawing [open $::env(PICTURE_OUT)_$name.mvg w]
    foreach entry $marked {
        lassign $entry inst colour
        set box [$inst getBBox]
        set x [expr {([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x_min) / $resolution}]
        set y [expr {($y_max - [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]) / $resolution}]
        if {$x < 0 || $y < 0 || $x > ($x_max - $x_min) / $resolution || $y > ($y_max - $y_min) / $resolution} continue
        puts $drawing [format "stroke %s fill none stroke-width 2 circle %.0f,%.0f %.0f,%.0f" \
            $colour $x $y [expr {$x + $radius}] $y]
    }
    close $drawing
}

# The whole block
set die [$block getDieArea]
save_marked block 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] 2 8

# The area of the cones and flip-flops
set boxes {}
foreach entry $marked {
    if {[lindex $entry 2] in {cone flip-flop}} {
        lappend boxes [[lindex $entry 0] getBBox]
    }
}
set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin 20
save_marked area [expr {[ord::dbu_to_microns $x_min] - $margin}] [expr {[ord::dbu_to_microns $y_min] - $margin}] \
    [expr {[ord::dbu_to_microns $x_max] + $margin}] [expr {[ord::dbu_to_microns $y_max] + $margin}] 0.4 10
