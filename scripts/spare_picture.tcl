# ==============================================================================
# spare_picture.tcl : the layout with its spare clusters marked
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

# Cluster outlines
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $clusters] == 0} {
    error "spare_picture.tcl: no spare cluster in $::env(PICTURE_ODB)"
}

# Circles and numbers on the whole block, since a cluster is a few pixels wide
set die [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set resolution 2
save_image -area [list 0 0 $width $height] -resolution $resolution $::env(PICTURE_OUT).png
set drawing [open $::env(PICTURE_OUT).mvg w]
dict for {cluster box} $clusters {
    lassign $box x0 y0 x1 y1
    set x [expr {[ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] / $resolution}]
    set y [expr {($height - [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]) / $resolution}]
    puts $drawing [format "stroke red fill none stroke-width 3 circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + 18}] $y]
    puts $drawing [format "stroke none fill yellow font DejaVu-Sans font-size 22 text %.0f,%.0f '%s'" [expr {$x + 20}] [expr {$y - 10}] \
        [string range $cluster 7 end]]
}

# Spares that a metal-only change uses, as green dots, and a second picture
# of the area around them with each cell named
source [file join [file dirname [info script]] spares_used.tcl]
set used [spares_used]
set used_boxes {}
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare_picture.tcl: listed spare $name is not in $::env(PICTURE_ODB)"
    }
    set box [$inst getBBox]
    set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    lappend used_boxes [list $name $x $y]
    puts $drawing [format "stroke none fill lime circle %.0f,%.0f %.0f,%.0f" [expr {$x / $resolution}] \
        [expr {($height - $y) / $resolution}] [expr {$x / $resolution + 5}] [expr {($height - $y) / $resolution}]]
}
close $drawing

if {[llength $used_boxes]} {
    set xs [lmap entry $used_boxes {lindex $entry 1}]
    set ys [lmap entry $used_boxes {lindex $entry 2}]
    set margin 40
    set x0 [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin)}]
    set y0 [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin)}]
    set x1 [expr {min($width, [tcl::mathfunc::max {*}$xs] + $margin)}]
    set y1 [expr {min($height, [tcl::mathfunc::max {*}$ys] + $margin)}]
    set zoom 0.25
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/Metal1" visible true
    gui::set_display_controls "Layers/Metal2" visible true
    gui::set_display_controls "Layers/Metal3" visible true
    gui::set_display_controls "Layers/Metal4" visible true
    if {[info exists ::env(PICTURE_NETS)]} {
        set channel [open $::env(PICTURE_NETS)]
        foreach name [split [string trim [read $channel]] \n] {
            select -type Net -name $name -highlight 0
        }
        close $channel
    }
    save_image -area [list $x0 $y0 $x1 $y1] -resolution $zoom $::env(PICTURE_OUT)_used.png
    set drawing [open $::env(PICTURE_OUT)_used.mvg w]
    # Labels step down a line each, since a cluster's cells stand side by side
    set line 0
    foreach entry [lsort -real -index 1 $used_boxes] {
        lassign $entry name x y
        set px [expr {($x - $x0) / $zoom}]
        set py [expr {($y1 - $y) / $zoom}]
        puts $drawing [format "stroke lime fill none stroke-width 4 circle %.0f,%.0f %.0f,%.0f" $px $py [expr {$px + 14}] $py]
        puts $drawing [format "stroke yellow stroke-width 1 line %.0f,%.0f %.0f,%.0f" $px $py [expr {$px + 30}] \
            [expr {$py + 40 + 24 * ($line % 6)}]]
        puts $drawing [format "stroke none fill yellow font DejaVu-Sans font-size 22 text %.0f,%.0f '%s'" [expr {$px + 32}] \
            [expr {$py + 46 + 24 * ($line % 6)}] [string range $name 6 end]]
        incr line
    }
    close $drawing
}
utl::info FLW 975 "[dict size $clusters] spare clusters and [llength $used] used spare cells marked"
