# ===========================================================================
# power_ratio.tcl : power of one testbench run in OpenSTA
# ===========================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(OUT)
source [file join [file dirname [info script]] spares_used.tcl]

# ---------------------------------------------------------------------------
# Typical corner, 1.20 V and 25 C
# ---------------------------------------------------------------------------
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

# ---------------------------------------------------------------------------
# Design and activity
# ---------------------------------------------------------------------------
read_verilog $::env(NETLIST)
link_design dbr
read_sdc constraints/func.sdc
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}
read_vcd -scope power_ratio_tb/bench/dut $::env(VCD)

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_activity_annotation > $out.annotation.txt
report_power -digits 5 > $out.power.txt

set macros [get_cells -filter "ref_name == RM_IHPSG13_1P_512x16_c2_bm_bist" *]
set listing [open $out.macros.txt w]
puts $listing "SRAM macros [llength $macros]"
close $listing
if {[llength $macros]} {
    report_power -instances $macros -digits 5 >> $out.macros.txt
}

# Unused spare cells, which the ratios leave out. Spares on the used list
# count with the other cells.
set used_spares [spares_used]
foreach name $used_spares {
    if {[get_cells -quiet $name] eq ""} {
        error "used spare $name is not in $::env(NETLIST)"
    }
}
set spares [lmap cell [get_cells -quiet spare_c*] {
    expr {[get_full_name $cell] in $used_spares ? [continue] : $cell}
}]
set listing [open $out.spares.txt w]
puts $listing "spare cells [llength $spares]"
puts $listing "used spare cells [llength $used_spares]"
close $listing
if {[llength $spares]} {
    report_power -instances $spares -digits 5 >> $out.spares.txt
}
exit 0
