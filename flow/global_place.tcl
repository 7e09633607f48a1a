# ==============================================================================
# global_place.tcl : steps after global placement of dbr
# ==============================================================================

# The lane regions only steer global placement. The detailed placer keeps
# every cell out of a region that it does not belong to, and the buffers of
# the repairs to come belong to none, so the regions are removed here.
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# The nets that lanes.tcl held from the placer's repairs are buffered by
# repair_design after placement
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getITermCount] > $::env(HELD_NET_FANOUT)} {
        $net setDoNotTouch 0
    }
}

source $::env(DBR_ROOT)/flow/bank_pins.tcl
source $::env(DBR_ROOT)/flow/sram_drivers.tcl
source $::env(DBR_ROOT)/flow/scan.tcl

# Spare clusters after the chains, so that none joins one
source $::env(DBR_ROOT)/flow/spares.tcl
