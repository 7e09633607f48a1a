# ==============================================================================
# views_fill.tcl : metal fill shapes of dbr for the hand-off GDS
# ==============================================================================

read_db $::env(VIEWS_ODB)
density_fill -rules $::env(VIEWS_FILL_RULES)

set fills [[ord::get_db_block] getFills]
if {![llength $fills]} {
    error "views: density_fill placed no fill"
}
set channel [open $::env(VIEWS_DIR)/fill.txt w]
foreach fill $fills {
    set box [$fill getRect]
    puts $channel "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
puts "views: [llength $fills] fill shapes"
