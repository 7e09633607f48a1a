# ==============================================================================
# views_power.tcl : power of one testbench run by group and lane
# ==============================================================================

set run $::env(POWER_RUN)

# ------------------------------------------------------------------------------
# Corner, design and activity
# ------------------------------------------------------------------------------
# The slow session runs first and leaves its figures for the typical one,
# which writes the report. Each corner has a session of its own, because the
# kit's typical and slow cells differ in some timing arcs.
set corner $::env(POWER_CORNER)
set sram_model ""
if {![llength $::env(POWER_LIBS)]} {
    error "views_power: no Liberty files for the $corner corner"
}
foreach library $::env(POWER_LIBS) {
    read_liberty $library
    if {[string match $::env(POWER_SRAM)_* [file tail $library]]} {
        set sram_model [file tail $library]
    }
}
if {$sram_model eq ""} {
    error "views_power: no $::env(POWER_SRAM) model at the $corner corner"
}

read_verilog $::env(POWER_NETLIST)
link_design dbr
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
read_vcd -scope power_ratio_tb/bench/dut $::env(POWER_VCD)

proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

set annotation [captured report_activity_annotation]
regexp {vcd\s+(\d+)} $annotation -> dumped
regexp {unannotated\s+(\d+)} $annotation -> unannotated
if {![info exists dumped] || ![info exists unannotated]} {
    error "views_power: no activity annotation counts in\n$annotation"
}
if {!$dumped} {
    error "views_power: no pin of $::env(POWER_VCD) matched the netlist"
}

# ------------------------------------------------------------------------------
# Groups of instances
# ------------------------------------------------------------------------------
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}

proc group_of {inst} {
    global registers
    if {[get_property $inst ref_name] eq $::env(POWER_SRAM)} {
        return sram
    }
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $outputs]} {
        set clocked 1
        foreach pin $outputs {
            if {![llength [get_property $pin clocks]]} {
                set clocked 0
            }
        }
        if {$clocked} {
            return clock
        }
    }
    if {[dict exists $registers [get_full_name $inst]]} {
        return register
    }
    return combinational
}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# Registers, SRAMs and gates keep their lane in their names, but the
# flattened logic and the cells that the flow added do not. Such a cell is
# given to a lane when it lies in the fan-in of that lane's named cells and of
# no other lane's, and to the shared logic otherwise. The spare cells
# (spare_c*) form a part of their own, which the totals leave out, except
# those that a metal-only change lists as used (SPARES_USED).
source [file join [file dirname [info script]] .. scripts spares_used.tcl]
set used_spares [spares_used]
set lanes {0 1 2 3}
set lane_of [dict create]
set unnamed {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[string match spare_c* $name] && $name ni $used_spares} {
        dict set lane_of $name spares
    } elseif {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
        dict set lane_of $name $lane
        lappend named($lane) $inst
    } elseif {[string first . $name] < 0} {
        lappend unnamed $inst
    } else {
        dict set lane_of $name shared
    }
}
foreach lane $lanes {
    if {![info exists named($lane)]} {
        error "views_power: no cell of g_lane\[$lane\] in the netlist"
    }
    set inputs [get_pins -of_objects $named($lane) -filter "direction == input"]
    foreach inst [get_fanin -to $inputs -flat -only_cells] {
        dict lappend fanin_lanes [get_full_name $inst] $lane
    }
}
foreach inst $unnamed {
    set name [get_full_name $inst]
    set owners {}
    if {[dict exists $fanin_lanes $name]} {
        set owners [lsort -unique [dict get $fanin_lanes $name]]
    }
    dict set lane_of $name [expr {[llength $owners] == 1 ? $owners : "shared"}]
}

# ------------------------------------------------------------------------------
# Power per instance
# ------------------------------------------------------------------------------
set groups {clock register combinational sram}
set rows   [concat $lanes shared]
foreach row [concat $rows spares total design] {
    foreach group [concat $groups all] {
        foreach part {internal switching leakage total} {
            set power($row,$group,$part) 0.0
        }
    }
}
foreach row [concat $rows spares] {
    set cells($row) 0
}

set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    set row   [dict get $lane_of [get_full_name $inst]]
    set group [group_of $inst]
    incr cells($row)
    set keys [list $row,$group $row,all design,$group design,all]
    if {$row ne "spares"} {
        lappend keys total,$group total,all
    }
    foreach part {internal switching leakage total} value [sta::instance_power $inst $scene] {
        foreach key $keys {
            set power($key,$part) [expr {$power($key,$part) + $value}]
        }
    }
}

# The instance sums, spare cells included, must give the tool's own design total
set design [captured {report_power -digits 6}]
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $design -> internal switching leakage total]} {
    error "views_power: no design total in the power report\n$design"
}
if {abs($power(design,all,total) - $total) > 1e-3 * $total} {
    error "views_power: instances sum to $power(design,all,total) W, the design to $total W"
}
foreach {label group} {Clock clock Sequential register Combinational combinational Macro sram} {
    if {![regexp "\n$label\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $design -> tool]} {
        error "views_power: no $label group in the power report\n$design"
    }
    puts [format "views_power: %-13s tool %.6e W, summed %.6e W" $label $tool $power(design,$group,total)]
    if {abs($power(design,$group,total) - $tool) > 1e-3 * $total} {
        error "views_power: $group cells sum to $power(design,$group,total) W, the tool's $label group to $tool W"
    }
}

set estimate [expr {[string first ${corner}_ $sram_model] < 0}]
if {$corner ne "typ"} {
    set channel [open $::env(POWER_OUT).$corner w]
    puts $channel [list [array get power] $sram_model $estimate]
    close $channel
    puts "views_power: $run at $corner written to $::env(POWER_OUT).$corner"
    exit 0
}

set channel [open $::env(POWER_OUT).slow]
lassign [read $channel] slow_figures slow_model slow_estimate
close $channel
array set slow $slow_figures

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc mw {watts} {
    return [format %9.3f [expr {1e3 * $watts}]]
}

proc model_note {model estimated} {
    if {$estimated} {
        return "$model, not characterized at this corner, so its figures are estimates (est.)"
    }
    return "$model, characterized at this corner"
}
set typ_mark  [expr {$estimate ? " (est.)" : ""}]
set slow_mark [expr {$slow_estimate ? " (est.)" : ""}]

set labels {clock "clock tree" register registers combinational combinational sram SRAMs all total}
set report [open $::env(POWER_OUT) w]
puts $report "dbr power, testbench run $run"
puts $report ""
puts $report [format "%-16s %s" netlist [file tail $::env(POWER_NETLIST)]]
puts $report [format "%-16s %s, %d pins annotated, %d not" activity [file tail $::env(POWER_VCD)] $dumped $unannotated]
puts $report [format "%-16s %s" "typical corner" "1.20 V 25 C, [file tail $::env(POWER_SPEF)]"]
puts $report [format "%-16s %s" "slow corner" "1.08 V 125 C, [file tail $::env(POWER_SPEF_SLOW)]"]
puts $report [format "%-16s %s" "SRAM, typical" [model_note $sram_model $estimate]]
puts $report [format "%-16s %s" "SRAM, slow" [model_note $slow_model $slow_estimate]]

puts $report ""
puts $report "Power by group, mW"
puts $report ""
puts $report [format "%-16s %9s %9s %9s %9s %7s %11s" group internal switching leakage total share "slow total"]
foreach group [concat $groups all] {
    set share [expr {$power(total,all,total) > 0 ? 100.0 * $power(total,$group,total) / $power(total,all,total) : 0.0}]
    puts $report [format "%-16s %s %s %s %s %6.1f%%   %s%s" [dict get $labels $group] \
        [mw $power(total,$group,internal)] [mw $power(total,$group,switching)] \
        [mw $power(total,$group,leakage)] [mw $power(total,$group,total)]$typ_mark $share \
        [mw $slow(total,$group,total)] $slow_mark]
}

puts $report ""
puts $report "Power by lane at the typical corner, mW"
puts $report ""
puts $report [format "%-16s %6s %10s %9s %13s %9s %9s %11s" part cells "clock tree" registers combinational SRAMs total "slow total"]
set cells(total) [expr {[llength [get_cells *]] - $cells(spares)}]
foreach row [concat $rows total spares] {
    set label $row
    if {[string is integer $row]} {
        set label "g_lane\[$row\]"
    } elseif {$row eq "spares"} {
        set label "spare_c*"
    }
    puts $report [format "%-16s %6d %10s %9s %13s %9s %9s   %s%s" $label $cells($row) \
        [mw $power($row,clock,total)] [mw $power($row,register,total)] \
        [mw $power($row,combinational,total)] [mw $power($row,sram,total)] \
        [mw $power($row,all,total)]$typ_mark [mw $slow($row,all,total)] $slow_mark]
}
puts $report ""
puts $report "Cells without a lane in their names count to a lane when they lie in the"
puts $report "fan-in of that lane alone, and to the shared logic otherwise. The $cells(spares) spare"
puts $report "cells (spare_c*) are left out of both totals and have a row of their own."
close $report
puts "views_power: $run written to $::env(POWER_OUT)"
