# ==============================================================================
# check_spares.tcl : spare-cell clusters on the final dbr layout
# ==============================================================================
# openroad -exit scripts/check_spares.tcl, with CHECK_DB and SPARE_MAP set, and
# SPARES_USED where a metal-only change uses spares

set clusters  40
set tie_loads 8
set spare_masters {
    dff     sg13g2_sdfrbp_1
    icg     sg13g2_slgcp_1
    nand2_a sg13g2_nand2_1
    nand2_b sg13g2_nand2_1
    nor2_a  sg13g2_nor2_1
    nor2_b  sg13g2_nor2_1
    inv_a   sg13g2_inv_1
    inv_b   sg13g2_inv_1
    xor2    sg13g2_xor2_1
    mux2    sg13g2_mux2_1
    a21oi   sg13g2_a21oi_1
    o21ai   sg13g2_o21ai_1
    buf4    sg13g2_buf_4
    diode   sg13g2_antennanp
    tielo_a sg13g2_tielo
    tielo_b sg13g2_tielo
    tielo_c sg13g2_tielo
    tielo_d sg13g2_tielo
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

if {[catch {read_db $::env(CHECK_DB)} message]} {
    fail "cannot read $::env(CHECK_DB): $message"
    exit 1
}
set block [ord::get_db_block]

proc signal_iterms {inst} {
    return [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
    }]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Anything on the net besides the given pin
proc other_terms {net iterm} {
    set others [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : [pin_name $other]}}]
    foreach bterm [$net getBTerms] {
        lappend others "port [$bterm getName]"
    }
    return $others
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
set spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_c* $name]} continue
    if {![regexp {^spare_c(\d\d)_(\w+)$} $name -> number suffix]
        || [scan $number %d] >= $clusters || ![dict exists $spare_masters $suffix]} {
        fail "$name is no cell of a planned cluster"
        continue
    }
    dict set spares $name $inst
}

set complete 0
for {set number 0} {$number < $clusters} {incr number} {
    set cluster [format spare_c%02d $number]
    set whole 1
    dict for {suffix master} $spare_masters {
        set name ${cluster}_$suffix
        if {![dict exists $spares $name]} {
            fail "$name missing"
            set whole 0
        } elseif {[set actual [[[dict get $spares $name] getMaster] getName]] ne $master} {
            fail "$name is $actual, not $master"
            set whole 0
        }
    }
    incr complete $whole
}

# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] spares_used.tcl]
if {[catch {spares_used} used_spares]} {
    fail $used_spares
    exit 1
}
foreach name $used_spares {
    if {![dict exists $spares $name]} {
        fail "$name of the used list is no spare cell of the layout"
    } elseif {[string match *_tielo_* $name]} {
        fail "$name of the used list is a tie cell"
    }
}

# ------------------------------------------------------------------------------
# Inputs and outputs
# ------------------------------------------------------------------------------
set tied_inputs  0
set open_outputs 0
set open_diodes  0
set used_cells   0
dict for {name inst} $spares {
    regexp {^(spare_c\d\d)_(\w+)$} $name -> cluster suffix

    # A listed cell must have left its tie nets and drive a load. Inputs it
    # still has on its own tie nets are allowed.
    if {$name in $used_spares && ![string match tielo_* $suffix]} {
        set taken 0
        set driving 0
        foreach iterm [signal_iterms $inst] {
            set net [$iterm getNet]
            if {$suffix ne "diode" && [$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    fail "[pin_name $iterm] of the used $name is unconnected"
                } elseif {![regexp "^${cluster}_lo_\[a-d\]\$" [$net getName]]} {
                    incr taken
                }
            } elseif {$net ne "NULL" && [llength [other_terms $net $iterm]]} {
                incr taken
                incr driving
            }
        }
        if {!$taken} {
            fail "$name is on the used list but still tied and open"
        } elseif {!$driving} {
            fail "$name is on the used list but drives nothing"
        } else {
            incr used_cells
        }
        continue
    }

    set faults $failures
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        set pin [pin_name $iterm]
        if {$suffix eq "diode"} {
            if {$net ne "NULL" && [llength [set others [other_terms $net $iterm]]]} {
                fail "$pin is on net [$net getName] with [join $others {, }], not open"
            } else {
                incr open_diodes
            }
        } elseif {[string match tielo_* $suffix]} {
            set tie_net "${cluster}_lo_[string index $suffix end]"
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                fail "$pin drives [expr {$net eq "NULL" ? "nothing" : "net [$net getName]"}], not $tie_net"
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fail "$pin is unconnected, not on a tie net of $cluster"
            } elseif {![regexp "^${cluster}_lo_\[a-d\]\$" [$net getName]]} {
                fail "$pin is on net [$net getName], not on a tie net of $cluster"
            } else {
                incr tied_inputs
            }
        } elseif {$net ne "NULL" && [llength [set others [other_terms $net $iterm]]]} {
            fail "$pin drives net [$net getName] to [join $others {, }]"
        } else {
            incr open_outputs
        }
    }
    if {$failures > $faults && ![string match tielo_* $suffix]} {
        fail "$name is in use but not on the used list"
    }
}

# ------------------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------------------
# Each tie-low cell drives at most eight inputs, the kit's fanout limit
set good_ties 0
set most_loads 0
for {set number 0} {$number < $clusters} {incr number} {
    set cluster [format spare_c%02d $number]
    foreach letter {a b c d} {
        set name ${cluster}_lo_$letter
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "tie net $name missing"
            continue
        }
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [pin_name $iterm]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set faults $failures
        if {$drivers ne [list ${cluster}_tielo_$letter/L_LO]} {
            fail "$name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], not ${cluster}_tielo_$letter/L_LO"
        }
        if {[llength [$net getBTerms]]} {
            fail "$name reaches a port"
        }
        if {[llength $loads] > $tie_loads} {
            fail "$name has [llength $loads] loads, at most $tie_loads"
        }
        foreach iterm $loads {
            if {![string match ${cluster}_* [[$iterm getInst] getName]]} {
                fail "$name reaches [pin_name $iterm] outside $cluster"
            }
        }
        set most_loads [expr {max($most_loads, [llength $loads])}]
        if {$failures == $faults} {
            incr good_ties
        }
    }
}

# ------------------------------------------------------------------------------
# Placement and dont_touch
# ------------------------------------------------------------------------------
# The flip-flops carry no dont_touch, since the tree builder stops at one
set firm 0
set held 0
dict for {name inst} $spares {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is [$inst getPlacementStatus], not FIRM"
    } else {
        incr firm
    }
    if {[string match *_dff $name]} continue
    if {![$inst isDoNotTouch]} {
        fail "$name lost dont_touch"
    } else {
        incr held
    }
}

# ------------------------------------------------------------------------------
# Committed map
# ------------------------------------------------------------------------------
proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

set map_file $::env(SPARE_MAP)
if {$map_file eq ""} {
    set map_text "no map given"
} elseif {![file exists $map_file]} {
    set map_text "no map $map_file yet, places not compared"
} else {
    set channel [open $map_file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set mapped [dict create]
    set line_number 0
    foreach line $lines {
        incr line_number
        if {[string match #* $line] || [string match cluster\t* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 9 || [lindex $fields 8] ni {yes no}} {
            fail "$map_file line $line_number unread: $line"
            continue
        }
        lassign $fields cluster suffix master name x y orient
        dict set mapped $name [list $master $x $y $orient]
    }
    set equal 0
    dict for {name place} $mapped {
        lassign $place master x y orient
        if {![dict exists $spares $name]} {
            fail "$name of the map is not in the layout"
            continue
        }
        set inst [dict get $spares $name]
        set box [$inst getBBox]
        set actual [list [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
        if {$actual ne $place} {
            fail "$name is $actual in the layout, $place in the map"
        } else {
            incr equal
        }
    }
    dict for {name inst} $spares {
        if {![dict exists $mapped $name]} {
            fail "$name is missing from the map"
        }
    }
    set map_text "$equal of [dict size $spares] places equal to [file tail $map_file]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts [format "check_spares: %d of %d clusters complete, %d cells, %d inputs tied, %d of %d tie nets good (at most %d loads),\
%d outputs and %d diodes open, %d FIRM, %d dont_touch, %s%s" $complete $clusters [dict size $spares] $tied_inputs \
    $good_ties [expr {4 * $clusters}] $most_loads $open_outputs $open_diodes $firm $held $map_text \
    [expr {[llength $used_spares] ? ", $used_cells of [llength $used_spares] listed cells in use" : ""}]]
if {$failures} {
    puts "check_spares: $failures failures"
    exit 1
}
puts "check_spares: pass"
exit 0
