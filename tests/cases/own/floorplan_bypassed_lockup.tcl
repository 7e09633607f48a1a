read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Lane 3's odd bank address driver moved above its SRAM
set sram [$block findInst {g_lane\[3\].u_lane.u_bank_odd.u_sram.u_macro}]
set driver [[[[$sram findITerm {A_ADDR[0]}] getNet] getFirstOutput] getInst]
$driver setLocation [[$sram getBBox] xMin] [expr {[[$sram getBBox] yMax] + 20000}]

# First lockup latch bypassed
set latch [$block findInst scan_lockup_0]
set shifted [[$latch findITerm Q] getNet]
foreach iterm [$shifted getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect [[$latch findITerm D] getNet]
    }
}
write_db $::env(CHECK_DB)
