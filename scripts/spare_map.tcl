# ==============================================================================
# spare_map.tcl : place and tie net of every spare cell
# ==============================================================================
# openroad -exit scripts/spare_map.tcl, with SPARE_DB and SPARE_MAP set, and
# SPARES_USED where a metal-only change uses spares

read_db $::env(SPARE_DB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] spares_used.tcl]
if {[catch {spares_used} used_spares]} {
    puts "spare_map: $used_spares"
    exit 1
}
foreach name $used_spares {
    if {[$block findInst $name] eq "NULL"} {
        puts "spare_map: used spare $name is not in $::env(SPARE_DB)"
        exit 1
    }
}

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Nets of a cell's signal pins: the tie nets of its inputs, or the net that a
# tie cell drives, and the nets of a used cell. Open pins have none.
set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d\d)_(\w+)$} [$inst getName] -> cluster suffix]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend nets [[$iterm getNet] getName]
    }
    set box [$inst getBBox]
    lappend rows [list $cluster $suffix [[$inst getMaster] getName] [$inst getName] \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient] \
        [expr {[llength $nets] ? [join [lsort -unique $nets] ,] : "-"}] \
        [expr {[$inst getName] in $used_spares ? "yes" : "no"}]]
}
if {![llength $rows]} {
    puts "spare_map: no spare cells in $::env(SPARE_DB)"
    exit 1
}

set channel [open $::env(SPARE_MAP) w]
set sources [file tail $::env(SPARE_DB)]
if {[llength $used_spares]} {
    append sources " and [file tail $::env(SPARES_USED)]"
}
puts $channel "# [file tail $::env(SPARE_MAP)] : written by make spare-map from $sources, places are lower-left corners in um"
puts $channel [join {cluster cell master instance x_um y_um orient net used} \t]
foreach row [lsort -index 3 $rows] {
    puts $channel [join $row \t]
}
close $channel
puts "spare_map: [llength $rows] spare cells written to $::env(SPARE_MAP), [llength $used_spares] of them used"
exit 0
