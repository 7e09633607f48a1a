# ==============================================================================
# spares.tcl : spare-cell clusters for metal-only changes
# ==============================================================================
# Sourced by global_place.tcl after the scan chains are stitched, so that no
# spare joins a chain or a clock net. Each cluster is placed at a planned
# point, on legal sites, and fixed, so that detailed placement legalizes the
# logic around it and no later step moves it (specification, spare cells).
#
# A cluster spare_cNN holds the 18 cells below. Every input is tied low: the
# inputs are taken in this order, eight to a tie cell, on the nets
# spare_cNN_lo_a to spare_cNN_lo_d. Outputs and the diode's pin stay open.
# The combinational cells, the clock gate, the diode and the tie cells carry
# dont_touch so that repair and buffer removal keep them; the flip-flop does
# not, since a dont_touch flip-flop stops the tree builder.

# Hook scripts run inside a procedure, so the values the procedures below use are global
global block spare_rows spare_taken

set block [ord::get_db_block]

# Suffix, cell and row of the cluster's two-row block (0 south, 1 north), west to east
set spare_cells {
    tielo_a sg13g2_tielo     0
    dff     sg13g2_sdfrbp_1  0
    icg     sg13g2_slgcp_1   0
    tielo_b sg13g2_tielo     0
    nand2_a sg13g2_nand2_1   0
    nand2_b sg13g2_nand2_1   0
    nor2_a  sg13g2_nor2_1    1
    nor2_b  sg13g2_nor2_1    1
    tielo_c sg13g2_tielo     1
    inv_a   sg13g2_inv_1     1
    inv_b   sg13g2_inv_1     1
    xor2    sg13g2_xor2_1    1
    mux2    sg13g2_mux2_1    1
    a21oi   sg13g2_a21oi_1   1
    tielo_d sg13g2_tielo     1
    o21ai   sg13g2_o21ai_1   1
    buf4    sg13g2_buf_4     1
    diode   sg13g2_antennanp 1
}
# Order in which the inputs are tied
set spare_tied {dff icg nand2_a nand2_b nor2_a nor2_b inv_a inv_b xor2 mux2 a21oi o21ai buf4}
set spare_tie_loads 8

# ------------------------------------------------------------------------------
# Planned points
# ------------------------------------------------------------------------------
# The floorplan's bands, channels and shared columns, as in floorplan.tcl and
# lanes.tcl, in microns
set core        [$block getCoreArea]
set core_x0     [ord::dbu_to_microns [$core xMin]]
set core_x1     [ord::dbu_to_microns [$core xMax]]
set core_y1     [ord::dbu_to_microns [$core yMax]]
set row_height  [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_height [expr {$::env(LANE_BAND_ROWS) * $row_height}]
set sram_master [[ord::get_db] findMaster $::env(SRAM_NAME)]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
lassign $::env(MACRO_HALO) halo_x halo_y
set sram_east   [expr {$core_x0 + 2 * $sram_width + $::env(MACRO_GAP) + $halo_x}]
set lane_east   [list [expr {$core_x1 - $::env(SHARED_BLOCK_WIDTH)}] [expr {$core_x1 - $::env(SHARED_COLUMN_WIDTH)}] \
                      [expr {$core_x1 - $::env(SHARED_COLUMN_WIDTH)}] $core_x1]

# A band's east end is where its lane's cells end after global placement,
# which for lane 3 is well short of the core's edge
set lane_end {0 0 0 0}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] && ![[$inst getMaster] isBlock]} {
        lset lane_end $lane [expr {max([lindex $lane_end $lane], [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
    }
}

# Each lane band: a south row of four from the west end of the channel below
# the banks to the band's east end, at the channel's height, and a north row
# of four across the lane logic east of the banks, a quarter band below the
# band's top. Each point is the middle of one of four equal columns of its
# row's span.
set points {}
for {set band 0} {$band < 4} {incr band} {
    set top     [expr {$core_y1 - $band * $band_height}]
    set bottom  [expr {$top - $band_height}]
    set east    [expr {min([lindex $lane_east $band], [lindex $lane_end $band])}]
    set channel [expr {$bottom + ($band_height - $sram_height - $halo_y) / 2}]
    for {set column 0} {$column < 4} {incr column} {
        lappend points [list [expr {$core_x0 + ($column + 0.5) * ($east - $core_x0) / 4}] $channel]
    }
    for {set column 0} {$column < 4} {incr column} {
        lappend points [list [expr {$sram_east + ($column + 0.5) * ($east - $sram_east) / 4}] \
            [expr {$top - $band_height / 4}]]
    }
}

# Eight among the register file, control port and combiner, where functional
# changes land most often: their globally placed cells in four groups of equal
# count by height, each halved by x, with a cluster at each half's median
proc median {values} {
    return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}
set shared {}
foreach inst [$block getInsts] {
    if {[regexp {^u_(regs|cfg_port|combiner)\.} [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend shared [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
if {[llength $shared] < 8} {
    utl::error FLW 970 "[llength $shared] cells of the register file, control port and combiner"
}
set shared [lsort -real -index 1 $shared]
set count [llength $shared]
for {set row 0} {$row < 4} {incr row} {
    set group [lsort -real -index 0 [lrange $shared [expr {$row * $count / 4}] [expr {($row + 1) * $count / 4 - 1}]]]
    set half [expr {[llength $group] / 2}]
    foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
        lappend points [list [median [lmap cell $part {lindex $cell 0}]] [median [lmap cell $part {lindex $cell 1}]]]
    }
}

if {[llength $points] != $::env(SPARE_CLUSTERS)} {
    utl::error FLW 971 "[llength $points] planned spare points, expected $::env(SPARE_CLUSTERS)"
}

# ------------------------------------------------------------------------------
# Legal place of a cluster
# ------------------------------------------------------------------------------
# Row segments (the rows are cut around the SRAMs) by their lower edge
set spare_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set spare_taken {}

proc row_holds {y x0 x1} {
    global spare_rows
    if {![dict exists $spare_rows $y]} { return "" }
    foreach segment [dict get $spare_rows $y] {
        lassign $segment low high orient
        if {$x0 >= $low && $x1 <= $high} { return $orient }
    }
    return ""
}

proc overlaps_taken {x0 y0 x1 y1} {
    global spare_taken
    foreach box $spare_taken {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# The nearest legal place, in database units, to (x, y) for a block of two
# rows and the given width: candidate places ten rows up and down and ten
# block widths east and west, snapped to the sites, taken by their distance
proc spare_place {x y width height} {
    global spare_rows
    set candidates {}
    foreach row_y [dict keys $spare_rows] {
        set rows [expr {($row_y + $height - $y) / $height}]
        if {abs($rows) > 10} continue
        foreach segment [dict get $spare_rows $row_y] {
            lassign $segment low high orient site
            for {set step -10} {$step <= 10} {incr step} {
                set x0 [expr {$low + (($x - $width / 2 + $step * $width - $low) / $site) * $site}]
                set distance [expr {hypot($x0 + $width / 2 - $x, $row_y + $height - $y)}]
                lappend candidates [list $distance $x0 $row_y]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x0 row_y
        set x1 [expr {$x0 + $width}]
        set south [row_holds $row_y $x0 $x1]
        set north [row_holds [expr {$row_y + $height}] $x0 $x1]
        if {$south eq "" || $north eq ""} continue
        if {[overlaps_taken $x0 $row_y $x1 [expr {$row_y + 2 * $height}]]} continue
        return [list $x0 $row_y $south $north]
    }
    utl::error FLW 972 "no legal place for a spare cluster near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
set widths {0 0}
foreach {suffix cell row} $spare_cells {
    lset widths $row [expr {[lindex $widths $row] + [[[ord::get_db] findMaster $cell] getWidth]}]
}
set width [tcl::mathfunc::max {*}$widths]
set height [[[lindex [$block getRows] 0] getSite] getHeight]

set number 0
set held {}
foreach point $points {
    set cluster [format "spare_c%02d" $number]
    lassign [spare_place [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]] $width $height] \
        x0 y0 south north
    lappend spare_taken [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * $height}]]

    set next [list $x0 $x0]
    foreach {suffix cell row} $spare_cells {
        set master [[ord::get_db] findMaster $cell]
        set inst [odb::dbInst_create $block $master "${cluster}_$suffix"]
        $inst setOrient [expr {$row ? $north : $south}]
        $inst setLocation [lindex $next $row] [expr {$y0 + $row * $height}]
        $inst setPlacementStatus FIRM
        lset next $row [expr {[lindex $next $row] + [$master getWidth]}]
    }

    set inputs {}
    foreach suffix $spare_tied {
        foreach iterm [[$block findInst "${cluster}_$suffix"] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set tie 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
        set letter [lindex {a b c d} $tie]
        set net [odb::dbNet_create $block "${cluster}_lo_$letter"]
        [[$block findInst "${cluster}_tielo_$letter"] findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr tie
    }
    foreach {suffix cell row} $spare_cells {
        if {$suffix ne "dff"} {
            lappend held [$block findInst "${cluster}_$suffix"]
        }
    }
    if {$tie > 4} {
        utl::error FLW 973 "$cluster needs $tie tie cells for [llength $inputs] inputs"
    }
    utl::info FLW 974 [format "%s at %.2f %.2f (planned %.1f %.1f), %d inputs on %d tie nets" $cluster \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] {*}$point [llength $inputs] $tie]
    incr number
}

# The new cells' supply pins join the grid's nets, ahead of dont_touch, which
# global_connect respects
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
