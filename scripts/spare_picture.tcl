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
close $drawing
utl::info FLW 975 "[dict size $clusters] spare clusters marked"
