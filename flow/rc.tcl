# ==============================================================================
# rc.tcl : parasitic estimates of dbr matched to the sign-off extraction
# ==============================================================================

# Sign-off extracts one set of parasitics and scales its capacitance unit by
# corner (1.12 at the slow corner, 0.88 at the fast one, as its SPEF headers
# state), and gives every cut the technology LEF's resistance. The platform's
# estimates are nominal and take a tenth of that cut resistance; on run 03
# the flow's own extraction, at nominal capacitance, read the worst setup
# path 0.57 ns better than sign-off did. The platform's values are read here
# and set again for each corner of the session.
set rc_scale [dict create slow 1.12 fast 0.88]

set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [split [read $channel] \n]
close $channel

set channel [open $::env(TECH_LEF)]
set tech_lef [read $channel]
close $channel

proc rc_cut_resistance {tech_lef via} {
    if {![regexp "\nLAYER $via\n(.*?)\nEND $via\n" $tech_lef -> body]
        || ![regexp {\n\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
        error "rc.tcl: no resistance of $via in the technology LEF"
    }
    # set_layer_rc takes kilohms
    return [expr {$ohms / 1000.0}]
}

# Clock wires take values fitted to sign-off's extraction of run 07's routed
# tree (kohm/um, pF/um). With the platform's (2.49e-3, 1.45e-4), the sinks
# of the lane trees arrived 0.28 ns late at the slow corner, a skew error
# that left 25 scan hops short of hold. On run 12's tree these read the lane
# registers 0.070 ns and the SRAM clock pins 0.021 ns early at the slow
# corner, and every group within 0.010 ns at the fast corner.
set clock_wire_rc {0.9e-3 1.3e-4}

set rc_lines 0
foreach name [sta::scenes] {
    if {![dict exists $rc_scale $name]} {
        error "rc.tcl: no capacitance scale for corner $name"
    }
    set scale [dict get $rc_scale $name]
    foreach line $platform_rc {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer r c]} {
            set_layer_rc -corner $name -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> via r]} {
            set_layer_rc -corner $name -via $via -resistance [rc_cut_resistance $tech_lef $via]
        } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $line -> r c]} {
            set_wire_rc -corner $name -signal -resistance $r -capacitance [expr {$c * $scale}]
        } elseif {[regexp {^set_wire_rc -clock } $line]} {
            lassign $clock_wire_rc r c
            set_wire_rc -corner $name -clock -resistance $r -capacitance [expr {$c * $scale}]
        } else {
            error "rc.tcl: unread line of the platform's setRC.tcl: $line"
        }
        incr rc_lines
    }
}
if {$rc_lines == 0} {
    error "rc.tcl: the platform's setRC.tcl set nothing"
}
utl::info FLW 940 "parasitic estimates matched to sign-off at [llength [sta::scenes]] corners ($rc_lines settings)"
