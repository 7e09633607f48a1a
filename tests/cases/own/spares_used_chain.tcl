# ==============================================================================
# spares_used_chain.tcl : spare flip-flop stitched into a STATUS chain
# ==============================================================================

read_db $::env(SPARES_SOURCE_DB)
set block [ord::get_db_block]

set flop [$block findInst spare_c37_dff]
if {$flop eq "NULL"} {
    error "spares_used_chain: no spare_c37_dff"
}

# Shift steps between two STATUS flip-flops on one clock leaf, the later one
# nearest the spare
lassign [$flop getLocation] x y
set step ""
foreach later [$block getInsts] {
    if {![string match {u_regs.status\\\[*} [$later getName]] || [$later findITerm SCD] eq "NULL"} continue
    set shift_net [[$later findITerm SCD] getNet]
    set driver [$shift_net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} continue
    set earlier [$driver getInst]
    if {![string match {u_regs.status\\\[*} [$earlier getName]]
        || [[$earlier findITerm CLK] getNet] ne [[$later findITerm CLK] getNet]} continue
    lassign [$later getLocation] later_x later_y
    set distance [expr {abs($later_x - $x) + abs($later_y - $y)}]
    if {$step eq "" || $distance < [lindex $step 0]} {
        set step [list $distance $earlier $later]
    }
}
if {$step eq ""} {
    error "spares_used_chain: no shift step between STATUS flip-flops on one leaf"
}
lassign $step distance earlier later

# Clock from the leaf, reset and scan enable from the later flop, scan input
# from the earlier flop. D stays on its tie net, whose dont_touch is lifted
# for the change and set again.
set tie_net [[$flop findITerm CLK] getNet]
$tie_net setDoNotTouch 0
foreach pin {CLK SCD SCE RESET_B} {
    [$flop findITerm $pin] disconnect
}
$tie_net setDoNotTouch 1
[$flop findITerm CLK] connect [[$later findITerm CLK] getNet]
[$flop findITerm SCD] connect [[$earlier findITerm Q] getNet]
[$flop findITerm SCE] connect [[$later findITerm SCE] getNet]
[$flop findITerm RESET_B] connect [[$later findITerm RESET_B] getNet]
set output [odb::dbNet_create $block spares_used_chain_q]
[$flop findITerm Q] connect $output
[$later findITerm SCD] disconnect
[$later findITerm SCD] connect $output

puts "spares_used_chain: [$flop getName] between [$earlier getName] and [$later getName]\
on [[[$later findITerm CLK] getNet] getName], [format %.1f [ord::dbu_to_microns $distance]] um from the later flop"
write_db $::env(SPARES_CHAIN_DB)
set list [open $::env(SPARES_CHAIN_LIST) w]
puts $list [$flop getName]
close $list
