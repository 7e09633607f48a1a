# ==============================================================================
# sram_drivers.tcl : SRAM input drivers kept in their bank channel
# ==============================================================================

# The SRAM pins are on the bottom edge, so a driver above or beside the macro
# routes round it. On run 06 a repair buffer of lane 3's odd bank sat 200 um
# above the pins and broke their 0.6 ns slew limit. Every cell that drives
# an SRAM input and lies outside its lane's bank channel (in a row that
# starts below the SRAM pins, at most BANK_CHANNEL_REACH east of the pair)
# is moved under the mean of its pins, before legalization.
set drivers_block  [ord::get_db_block]
set drivers_row    [[[lindex [$drivers_block getRows] 0] getSite] getHeight]
set drivers_reach  [ord::microns_to_dbu $::env(BANK_CHANNEL_REACH)]
set drivers_moved  0
set drivers_loads  [dict create]
set drivers_east   [dict create]

foreach sram [$drivers_block getInsts] {
    if {[[$sram getMaster] getType] ne "BLOCK"} continue
    set box [$sram getBBox]
    if {![dict exists $drivers_east [$box yMax]] || [dict get $drivers_east [$box yMax]] < [$box xMax]} {
        dict set drivers_east [$box yMax] [$box xMax]
    }
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        dict lappend drivers_loads [$driver getInst] $iterm
    }
}

dict for {inst pins} $drivers_loads {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    set pin_edge [[[[lindex $pins 0] getInst] getBBox] yMin]
    set east [dict get $drivers_east [[[[lindex $pins 0] getInst] getBBox] yMax]]
    set sum_x 0
    foreach iterm $pins {
        set pin_box [$iterm getBBox]
        incr sum_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    set bottom [expr {$pin_edge - ($::env(LANE_BAND_ROWS) * $drivers_row - [[[[lindex $pins 0] getInst] getMaster] getHeight])}]
    if {$bottom - [[$drivers_block getCoreArea] yMin] < $::env(LANE_BAND_ROWS) * $drivers_row} {
        set bottom [[$drivers_block getCoreArea] yMin]
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $pin_edge && [$box yMin] >= $bottom && [$box xMax] <= $east + $drivers_reach} continue

    set x [expr {$sum_x / [llength $pins] - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation $x [expr {$pin_edge - 5 * $drivers_row}]
    $inst setPlacementStatus PLACED
    incr drivers_moved
}
utl::info FLW 950 "Moved $drivers_moved SRAM input drivers into their bank channels."
