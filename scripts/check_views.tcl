# ==============================================================================
# check_views.tcl : hand-off LEF and Liberty against netlist and pin plan
# ==============================================================================
# openroad -exit scripts/check_views.tcl, with CHECK_TECH_LEF, CHECK_LEF,
# CHECK_LIBS (slow and fast), CHECK_SHIFT_LIBS (shift mode, slow and fast),
# CHECK_NETLIST and CHECK_TOP set

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

# Expands "name" or "[msb:lsb] name" into bit names
proc bits {range name} {
    if {$range eq ""} {
        return [list $name]
    }
    regexp {\[(\d+):(\d+)\]} $range -> msb lsb
    set names {}
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------
# Only the module header is read, which ends at the first wire or cell
if {[catch {open $::env(CHECK_NETLIST)} channel]} {
    fail "netlist: $channel"
    exit 1
}
set in_module 0
set netlist_ports [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
        set in_module [expr {$module eq "dbr"}]
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
        foreach bit [bits $range $name] {
            dict set netlist_ports $bit $direction
        }
    } elseif {$in_module && [regexp {^\s*(wire|endmodule|\w+\s+\S+\s*\()} $line]} {
        break
    }
}
close $channel
if {![dict size $netlist_ports]} {
    fail "no ports of module dbr in $::env(CHECK_NETLIST)"
    exit 1
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
set read_faults 0
foreach {command file} [list read_lef $::env(CHECK_TECH_LEF) read_lef $::env(CHECK_LEF)] {
    if {[catch {$command $file} message]} {
        fail "$command [file tail $file]: $message"
        incr read_faults
    }
}
set models [concat $::env(CHECK_LIBS) $::env(CHECK_SHIFT_LIBS)]
set libraries {}
foreach file $models {
    set known [lmap library [get_libs -quiet *] {get_name $library}]
    if {[catch {read_liberty $file} message]} {
        fail "read_liberty [file tail $file]: $message"
        incr read_faults
        continue
    }
    foreach library [get_libs *] {
        if {[get_name $library] ni $known} {
            lappend libraries [get_name $library]
        }
    }
}
if {[llength $::env(CHECK_LIBS)] != 2} {
    fail "[llength $::env(CHECK_LIBS)] Liberty models given, slow and fast expected"
}
if {[llength $::env(CHECK_SHIFT_LIBS)] != 2} {
    fail "[llength $::env(CHECK_SHIFT_LIBS)] shift models given, slow and fast expected"
}
if {$read_faults} {
    exit 1
}

set master [[ord::get_db] findMaster dbr]
if {$master eq "NULL"} {
    fail "[file tail $::env(CHECK_LEF)] has no macro dbr"
    exit 1
}

# The wrapper must link against the models and the abstract
if {[catch {read_verilog $::env(CHECK_TOP); link_design dbr_top} message]} {
    fail "wrapper [file tail $::env(CHECK_TOP)] does not link: $message"
} else {
    pass "wrapper [file tail $::env(CHECK_TOP)] links to the dbr model"
}

# ------------------------------------------------------------------------------
# Ports in every view
# ------------------------------------------------------------------------------
proc compare {view ports} {
    global netlist_ports
    set faults 0
    foreach name [lsort -dictionary [dict keys $netlist_ports]] {
        if {![dict exists $ports $name]} {
            fail "port $name of the netlist is missing from $view"
            incr faults
        } elseif {[dict get $ports $name] ne [dict get $netlist_ports $name]} {
            fail "port $name is [dict get $ports $name] in $view, [dict get $netlist_ports $name] in the netlist"
            incr faults
        }
    }
    foreach name [lsort -dictionary [dict keys $ports]] {
        if {![dict exists $netlist_ports $name]} {
            fail "port $name of $view is missing from the netlist"
            incr faults
        }
    }
    if {!$faults} {
        pass "$view has the netlist's [dict size $netlist_ports] ports with their directions"
    }
}

set lef_ports [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}
compare [file tail $::env(CHECK_LEF)] $lef_ports

foreach library $libraries file $models {
    set cell [get_lib_cells -quiet $library/dbr]
    if {$cell eq ""} {
        fail "[file tail $file] has no cell dbr"
        continue
    }
    set ports [dict create]
    foreach port [get_lib_pins -quiet $library/dbr/*] {
        if {[sta::LibertyPort_is_pwr_gnd $port]} continue
        set members [list $port]
        if {[sta::LibertyPort_is_bus $port]} {
            set members {}
            set iterator [sta::LibertyPort_member_iterator $port]
            while {[$iterator has_next]} {
                lappend members [$iterator next]
            }
            $iterator finish
        }
        foreach member $members {
            dict set ports [get_name $member] [get_property $member direction]
        }
    }
    compare [file tail $file] $ports
}

# ------------------------------------------------------------------------------
# Pin plan
# ------------------------------------------------------------------------------
# Samples and epoch on the west edge, the combined output on the east edge,
# both on Metal3, and every other signal on the north edge on Metal4
proc planned {name} {
    if {[regexp {^(ant_i|ant_q|ant_valid)\[\d+\]$} $name] || $name eq "epoch"} {
        return {west Metal3}
    }
    if {[string match beam_* $name]} {
        return {east Metal3}
    }
    return {north Metal4}
}

set width  [$master getWidth]
set height [$master getHeight]
set pin_faults 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set places {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == 0} {
                set edge west
            } elseif {[$box xMax] == $width} {
                set edge east
            } elseif {[$box yMax] == $height} {
                set edge north
            } elseif {[$box yMin] == 0} {
                set edge south
            } else {
                set edge inside
            }
            lappend places [list $edge $layer]
        }
    }
    set places [lsort -unique $places]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {[lsort -unique [lmap place $places {lindex $place 1}]] ne "TopMetal1"} {
            fail "supply pin $name on [join [lsort -unique [lmap place $places {lindex $place 1}]] {, }], expected TopMetal1 alone"
            incr pin_faults
        }
        continue
    }
    set want [planned $name]
    if {$places ne [list $want]} {
        fail "pin $name on [join [lmap place $places {join $place { }}] {, }], expected [join $want { }]"
        incr pin_faults
    }
}
if {!$pin_faults} {
    pass "[llength [$master getMTerms]] LEF pins on their planned edges and layers"
}

# ------------------------------------------------------------------------------
# Not checked here
# ------------------------------------------------------------------------------
puts "not checked: timing, capacitance, limit and leakage figures of the models, except the scan ports of the shift models (check_views_shift.tcl)"
puts "not checked: pin positions along their edges (lane channels, mid-height, clear of lane 0's SRAMs)"
puts "not checked: LEF obstructions against the layout, the GDS, the SPEF and the SDC"

puts "check_views: $failures failures"
exit [expr {$failures ? 1 : 0}]
