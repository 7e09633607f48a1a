# ==============================================================================
# fill_effect.tcl : extraction and timing with and without fill
# ==============================================================================

set step $::env(FILL_EFFECT_STEP)
set work $::env(FILL_EFFECT_WORK)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# Both databases are extracted as the flow's ECO stage extracts: the kit's
# OpenRCX rules, every cut at the technology LEF's resistance, and one
# nominal result written again with its capacitance unit scaled to 1.12 at
# the slow corner and 0.88 at the fast one.
if {$step eq "extract"} {
    set name $::env(FILL_EFFECT_NAME)
    read_db $::env(FILL_EFFECT_ODB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # Fill as VSS wiring
    # The extractor takes a supply net's special wires as grounded
    # neighbours, so grounded fill is an upper bound of what floating fill,
    # coupled in series, adds to a net.
    if {[info exists ::env(FILL_EFFECT_SHAPES)]} {
        set channel [open $::env(FILL_EFFECT_SHAPES)]
        gets $channel header
        if {![regexp {^dbu ([0-9.eE+-]+)$} $header -> gds_dbu]} {
            error "fill_effect: no dbu line in $::env(FILL_EFFECT_SHAPES)"
        }
        set scale [expr {$gds_dbu * [$block getDefUnits]}]
        if {abs($scale - round($scale)) > 1e-9} {
            error "fill_effect: GDS unit $gds_dbu um is not a whole number of database units"
        }
        set scale [expr {round($scale)}]

        set vss [$block findNet VSS]
        if {$vss eq "NULL" || [$vss getSigType] ne "GROUND"} {
            error "fill_effect: no ground net VSS"
        }
        set swire [odb::dbSWire_create $vss ROUTED]
        set layers [dict create]
        set counts [dict create]
        while {[gets $channel line] >= 0} {
            lassign $line layer_name x1 y1 x2 y2
            if {![dict exists $layers $layer_name]} {
                set layer [$tech findLayer $layer_name]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    error "fill_effect: $layer_name is no routing layer"
                }
                dict set layers $layer_name $layer
            }
            odb::dbSBox_create $swire [dict get $layers $layer_name] [expr {$x1 * $scale}] [expr {$y1 * $scale}] \
                [expr {$x2 * $scale}] [expr {$y2 * $scale}] FILLWIRE
            dict incr counts $layer_name
        }
        close $channel
        dict for {layer_name count} $counts {
            puts [format "fill_effect: %-10s %8d fill boxes on VSS" $layer_name $count]
        }
    }

    set channel [open $::env(TECH_LEF)]
    set lef [read $channel]
    close $channel
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "CUT"} continue
        set cut [$layer getName]
        if {[regexp "\nLAYER $cut\n(.*?)\nEND $cut\n" $lef -> body]
            && [regexp {\n\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            $layer setResistance $ohms
        }
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $work/$name.spef

    set channel [open $work/$name.spef]
    set spef [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF"]
        if {$scaled eq $spef} {
            error "fill_effect: no *C_UNIT 1 PF line in $name.spef"
        }
        set channel [open $work/${name}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
if {$step ne "time"} {
    error "fill_effect: unknown step $step"
}

# One session per mode holds four scenes, the slow and fast libraries each
# with the parasitics of the unfilled and the filled layout, so that one SDC
# and one clock reference pin serve every figure of the mode
set mode $::env(FILL_EFFECT_MODE)
set base $::env(FILL_EFFECT_BASE)
set fill $::env(FILL_EFFECT_FILL)

foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
}
read_db $::env(FILL_EFFECT_ODB)

# Every SPEF is read before the first scene is defined, as the session
# crashed at the first fast-corner report when they were interleaved
foreach corner {slow fast} {
    read_spef -name ${base}_$corner $work/${base}_$corner.spef
    read_spef -name ${fill}_$corner $work/${fill}_$corner.spef
}
foreach corner {slow fast} {
    set libs $::env([string toupper $corner]_LIB_FILES)
    define_scene $corner -mode default -liberty $libs -spef ${base}_$corner
    define_scene ${corner}_fill -mode default -liberty $libs -spef ${fill}_$corner
}

# The SDC is read after the parasitics, since its port delays refer to a
# register clock pin near the extracted mean arrival
set ::clock_tree_built 1
source $::env(DBR_ROOT)/constraints/$mode.sdc

proc worst_paths {corner delay count} {
    return [lrange [find_timing_paths -scenes $corner -path_delay $delay -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
}

# Path ends are freed by the next search, so their figures are read at once
proc endpoint_path {corner delay pin} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -to $pin -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "fill_effect: no $delay path to [get_full_name $pin] at $corner"
    }
    set path [lindex $paths 0]
    set start [[$path path] start_path]
    return [list [$path slack] [get_full_name [$start pin]] [$start arrival] [$path data_arrival_time] \
        [$path data_required_time]]
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

set channel [open $work/timing_$mode.txt w]
set summary [open $work/summary_$mode.txt w]
set check_name {max setup min hold}
foreach corner {slow fast} {
    foreach delay {max min} {
        set check [dict get $check_name $delay]

        # Worst ten endpoints of each layout
        set endpoints {}
        set pins [dict create]
        set ranks [dict create]
        foreach state [list $corner ${corner}_fill] {
            set rank 0
            foreach path [worst_paths $state $delay 10] {
                set name [get_full_name [$path pin]]
                incr rank
                dict set ranks $name $state $rank
                if {$name ni $endpoints} {
                    lappend endpoints $name
                    dict set pins $name [$path pin]
                }
            }
        }
        if {![llength $endpoints]} {
            error "fill_effect: no $check path at the $corner corner in mode $mode"
        }

        # Each endpoint timed in both layouts
        set rows {}
        foreach name $endpoints {
            set pin [dict get $pins $name]
            lassign [endpoint_path $corner $delay $pin] slack_before start launch_before arrival_before \
                required_before
            lassign [endpoint_path ${corner}_fill $delay $pin] slack_after - launch_after arrival_after required_after
            set launch_change [expr {$launch_after - $launch_before}]
            lappend rows [list $slack_before $name $start $slack_after $launch_change \
                [expr {$arrival_after - $arrival_before - $launch_change}] [expr {$required_after - $required_before}] \
                [expr {[dict exists $ranks $name $corner] ? [dict get $ranks $name $corner] : "-"}] \
                [expr {[dict exists $ranks $name ${corner}_fill] ? [dict get $ranks $name ${corner}_fill] : "-"}]]
        }
        set rows [lsort -real -index 0 $rows]
        set worst_before [lindex $rows 0 0]
        set worst_after [lindex [lsort -real [lmap row $rows {lindex $row 3}]] 0]

        puts $summary [format "  %-6s %-6s %-6s %8s %8s %+8.3f" $mode $corner $check [ns $worst_before] \
            [ns $worst_after] [expr {($worst_after - $worst_before) * 1e9}]]
        puts $channel [format "%s, %s corner, %s: worst slack %s ns without fill, %s ns with fill, change %+.3f ns" \
            $mode $corner $check [ns $worst_before] [ns $worst_after] [expr {($worst_after - $worst_before) * 1e9}]]
        puts $channel [format "  %4s %4s %8s %8s %7s %7s %7s %7s  %s" rank "" slack slack slack start data \
            require "endpoint (start point)"]
        puts $channel [format "  %4s %4s %8s %8s %7s %7s %7s %7s" before with before with change change change change]
        foreach row $rows {
            lassign $row slack_before name start slack_after launch_change data_change required_change \
                rank_before rank_after
            puts $channel [format "  %4s %4s %8s %8s %+7.3f %+7.3f %+7.3f %+7.3f  %s (%s)" $rank_before $rank_after \
                [ns $slack_before] [ns $slack_after] [expr {($slack_after - $slack_before) * 1e9}] \
                [expr {$launch_change * 1e9}] [expr {$data_change * 1e9}] [expr {$required_change * 1e9}] \
                $name $start]
        }
        puts $channel ""
    }
}
close $channel
close $summary
