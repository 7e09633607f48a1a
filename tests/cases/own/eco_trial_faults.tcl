# ==============================================================================
# eco_trial_faults.tcl : start database with three spare faults
# ==============================================================================

read_db $::env(FAULTS_DB)
set block [ord::get_db_block]

# odb refuses to change a dont_touch cell or net or to move a FIRM cell, so
# the faults clear those first
proc release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# One spare removed
set inst [$block findInst spare_c00_nand2_a]
release $inst
odb::dbInst_destroy $inst

# One spare moved a site east
set inst [$block findInst spare_c01_inv_a]
set site [[lindex [$block getRows] 0] getSite]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$site getWidth]}] $y
$inst setPlacementStatus FIRM

# One input moved to another tie net of its cluster
set inst [$block findInst spare_c02_buf4]
release $inst
set tie [$block findNet spare_c02_lo_a]
$tie setDoNotTouch 0
set iterm [$inst findITerm A]
$iterm disconnect
$iterm connect $tie

write_db $::env(FAULTS_OUT)
