# ==============================================================================
# lanes.tcl : lane regions for the placement of dbr
# ==============================================================================

# The timing-driven placer estimates parasitics as sign-off extracts them
source $::env(DBR_ROOT)/flow/rc.tcl

set block [ord::get_db_block]

# The timing-driven placer's own buffering stops on the reset net, whose
# 7,000 loads leave it no wire step (RSZ-2008, "wire step options empty").
# Nets with more loads than HELD_NET_FANOUT, clocks aside, are kept out of
# the placer's repairs; global_place.tcl frees them for repair_design.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getITermCount] > $::env(HELD_NET_FANOUT)} {
        $net setDoNotTouch 1
        utl::info FLW 941 "net [$net getName] ([$net getITermCount] pins) held during global placement"
    }
}

# ------------------------------------------------------------------------------
# Owners
# ------------------------------------------------------------------------------
# Registers, clock gates and macros keep their RTL names. The logic that
# synthesis left unnamed (_123_) belongs with the register it feeds, found by
# walking back from every named cell's inputs through nets of moderate
# fanout. Logic that feeds no register is shared.
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^_\d+_$} $name]} continue
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_(?:bank_even|bank_odd|in)\.} $name]} {
        dict set owner $inst shared
    } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        dict set owner $inst $lane
    } else {
        dict set owner $inst shared
    }
    lappend queue $inst
}

for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getITermCount] > $::env(LANE_TRACE_FANOUT)} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {![dict exists $owner $source]} {
            dict set owner $source [dict get $owner $inst]
            lappend queue $source
        }
    }
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Each lane keeps to its band east of its SRAMs. The bank interfaces and the
# sample input registers join no region, so that they settle at the SRAM pins
# and the sample pins in the channel below the SRAMs; a region over the
# SRAMs themselves would be filled by the global placer, which looks only at
# a region's outline. The shared logic stays outside the regions, in a block
# at the east end of band 0 (control port, register file, BIST port,
# timebase) and a column below it down the middle bands (combiner).
set core [$block getCoreArea]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {$::env(LANE_BAND_ROWS) * $row_height}]
set sram_master [[ord::get_db] findMaster $::env(SRAM_NAME)]
lassign $::env(MACRO_HALO) halo_x halo_y
set sram_east [expr {[$core xMin] + 2 * [$sram_master getWidth] + [ord::microns_to_dbu $::env(MACRO_GAP)] \
    + [ord::microns_to_dbu $halo_x]}]
set lane_east [list \
    [expr {[$core xMax] - [ord::microns_to_dbu $::env(SHARED_BLOCK_WIDTH)]}] \
    [expr {[$core xMax] - [ord::microns_to_dbu $::env(SHARED_COLUMN_WIDTH)]}] \
    [expr {[$core xMax] - [ord::microns_to_dbu $::env(SHARED_COLUMN_WIDTH)]}] \
    [$core xMax]]

set lane_members [dict create]
dict for {inst lane} $owner {
    if {$lane ne "shared" && ![[$inst getMaster] isBlock]} {
        dict lappend lane_members $lane $inst
    }
}

for {set lane 0} {$lane < 4} {incr lane} {
    set top    [expr {[$core yMax] - $lane * $band_height}]
    set bottom [expr {$top - $band_height}]

    set region [odb::dbRegion_create $block "lane_$lane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $sram_east $bottom [lindex $lane_east $lane] $top

    set group [odb::dbGroup_create $region "lane_$lane"]
    foreach inst [dict get $lane_members $lane] {
        $group addInst $inst
    }
    utl::info FLW 930 "lane $lane region holds [llength [dict get $lane_members $lane]] cells"
}
