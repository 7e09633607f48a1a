# ==============================================================================
# spares_faults.tcl : spare clusters with a used output and an overloaded tie
# ==============================================================================

# Empty floorplan of the dbr outline
set settings [dict create]
set config [open $::env(DBR_ROOT)/flow/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {LANE_BAND_ROWS SRAM_NAME MACRO_HALO MACRO_GAP SHARED_BLOCK_WIDTH SHARED_COLUMN_WIDTH SPARE_CLUSTERS} {
    set ::env($name) [dict get $settings $name]
}

set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$::env(SRAM_NAME).lef
read_verilog $::env(DBR_ROOT)/tests/cases/own/views_ports.v
link_design dbr
initialize_floorplan -die_area [dict get $settings DIE_AREA] -core_area [dict get $settings CORE_AREA] -site CoreSite
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Stand-ins for the placed logic that the cluster points follow: one cell at
# the east end of each lane's logic, and eight of the register file
set block [ord::get_db_block]
set standin [[ord::get_db] findMaster sg13g2_buf_1]
set lane_ends {1500 1650 1650 1680}
for {set lane 0} {$lane < 4} {incr lane} {
    set inst [odb::dbInst_create $block $standin "g_lane\\\[$lane\\\].u_lane.standin"]
    $inst setLocation [ord::microns_to_dbu [lindex $lane_ends $lane]] [ord::microns_to_dbu [expr {1100 - 300 * $lane}]]
    $inst setPlacementStatus PLACED
}
for {set part 0} {$part < 8} {incr part} {
    set inst [odb::dbInst_create $block $standin "u_regs.standin_$part"]
    $inst setLocation [ord::microns_to_dbu [expr {1600 + 80 * ($part % 2)}]] [ord::microns_to_dbu [expr {500 + 100 * $part}]]
    $inst setPlacementStatus PLACED
}

# The flow's clusters
source $::env(DBR_ROOT)/flow/spares.tcl

# A spare output on the net of beam_valid, and an input moved from tie net d
# to tie net b, which then has nine loads. The dont_touch of the cells and
# tie nets is lifted for the change and set again.
foreach {inst pin net} {spare_c07_nand2_a Y beam_valid spare_c12_o21ai A1 spare_c12_lo_b} {
    set inst [$block findInst $inst]
    set net  [$block findNet $net]
    set old  [[$inst findITerm $pin] getNet]
    foreach object [list $inst $net $old] {
        if {$object ne "NULL"} {
            $object setDoNotTouch 0
        }
    }
    [$inst findITerm $pin] connect $net
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [string match spare_c* [$object getName]]} {
            $object setDoNotTouch 1
        }
    }
}
write_db $::env(SPARES_BAD_DB)
