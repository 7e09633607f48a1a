# ==============================================================================
# place.tcl : setup repair after detailed placement of dbr
# ==============================================================================

# Every supply pin, SRAMs included, must reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Clocks are still ideal, so only setup is repaired here. The detailed
# placement step has set the platform's estimates again.
source $::env(DBR_ROOT)/flow/rc.tcl
estimate_parasitics -placement

# Long nets can detour far in detailed routing: on run 04 a BIST data net
# that spans 600 um across the SRAM column was routed over 1,650 um and
# loaded its buffer with 340 fF against 300 at sign-off. No net segment may
# be longer than MAX_WIRE_LENGTH_UM: 500 um buffers 441 nets with 531
# buffers, where 300 um took 1,582 buffers and a point of utilization.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) \
    -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

repair_timing_helper -setup
source $::env(DBR_ROOT)/flow/sram_drivers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $::env(REPORTS_DIR)/3_place_setup.rpt
