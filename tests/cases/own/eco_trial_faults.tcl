# ==============================================================================
# eco_trial_faults.tcl : start database with three spare faults
# ==============================================================================

read_db $::env(FAULTS_DB)
set block [ord::get_db_block]

# One spare removed
odb::dbInst_destroy [$block findInst spare_c00_nand2_a]

# One spare moved a site east
set inst [$block findInst spare_c01_inv_a]
set site [[lindex [$block getRows] 0] getSite]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [$site getWidth]}] $y

# One input moved to another tie net of its cluster
set iterm [[$block findInst spare_c02_buf4] findITerm A]
$iterm disconnect
$iterm connect [$block findNet spare_c02_lo_a]

write_db $::env(FAULTS_OUT)
