# ==============================================================================
# spares_used_faults.tcl : one spare nand2 joined to the logic
# ==============================================================================

read_db $::env(SPARES_SOURCE_DB)
set block [ord::get_db_block]

proc find {kind name} {
    global block
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        error "spares_used_faults: no [string tolower $kind] $name"
    }
    return $object
}

set nand2    [find Inst spare_c37_nand2_a]
set inverter [find Inst spare_c37_inv_a]

# Register output nearest to the nand2
lassign [$nand2 getLocation] x y
set nearest ""
foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]] || [$inst findITerm Q] eq "NULL"
        || [[$inst findITerm Q] getNet] eq "NULL"} continue
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [[$inst findITerm Q] getNet]]
    }
}
if {$nearest eq ""} {
    error "spares_used_faults: no register of u_regs with an output"
}
set register_net [lindex $nearest 1]

# nand2 input A on the register output, its output on the inverter's input.
# The dont_touch of the cells and tie nets is lifted for the change and set
# again.
set held [list $nand2 $inverter [[$nand2 findITerm A] getNet] [[$inverter findITerm A] getNet]]
foreach object $held {
    $object setDoNotTouch 0
}
[$nand2 findITerm A] disconnect
[$nand2 findITerm A] connect $register_net
set joined [odb::dbNet_create $block spares_used_fault_y]
[$nand2 findITerm Y] connect $joined
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $joined
foreach object $held {
    $object setDoNotTouch 1
}
puts "spares_used_faults: [$nand2 getName]/A on [$register_net getName], Y to [$inverter getName]/A"
write_db $::env(SPARES_BAD_DB)
