# ==============================================================================
# eco.tcl : hold, slew and capacitance ECO on the routed dbr
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(DBR_FLOW_SDC)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------------------
# Written by eco_parasitics.tcl in a session of its own
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before_$corner.spef
}

# ------------------------------------------------------------------------------
# Scan inputs against the earliest sink
# ------------------------------------------------------------------------------
# The shift models give the chip the block's whole clock tree path, from the
# SRAM clock pins, which lead the registers, to the latest register, so the
# chip may launch scan data at any point of it. Scan inputs are therefore held
# against a launch at the earliest sink rather than at the port registers'
# mean arrival (chains 2, 3 and 6 of run 13 fell short of it).
set earliest_sink ""
set earliest_arrival ""
foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne "" && ($earliest_sink eq "" || $arrival < $earliest_arrival)} {
        set earliest_arrival $arrival
        set earliest_sink $pin
    }
}
if {$earliest_sink eq ""} {
    error "ECO: no clock arrival at any core_clk sink"
}
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay -min 0.0 -clock core_clk -reference_pin $earliest_sink $scan_inputs
utl::info FLW 964 "scan inputs held against [get_full_name $earliest_sink], [format %.3f $earliest_arrival] ns"

# ------------------------------------------------------------------------------
# Clock latency on the extracted tree
# ------------------------------------------------------------------------------
# The tree is trimmed at the clock tree stage on the flow's wire estimate, which
# run 22's extraction read 0.10 ns late on average and up to 0.20 ns on lane
# registers far from their gate, and the SRAM lead step added load to lane 2's
# tree after that trim. Registers later than CLOCK_TREE_LATENCY_ROUTED on the
# extracted parasitics get the strong buffer at the slowest regular buffer of
# their clock path, a round at a time, before the repairs below see the tree.
proc latency_late {} {
    set late {}
    foreach pin [all_registers -clock [get_clocks $::env(CLOCK_TREE_PORT)] -clock_pins] {
        if {[get_property $pin arrival_max_rise] > $::env(CLOCK_TREE_LATENCY_ROUTED)} {
            lappend late [sta::sta_to_db_pin $pin]
        }
    }
    return $late
}

proc latency_slowest_buffer {iterm} {
    set slowest ""
    set slowest_delay 0.0
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::env(CLOCK_TREE_BUFFER)} {
            set delay [expr {[get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
                             - [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]}]
            if {$delay > $slowest_delay} {
                set slowest $inst
                set slowest_delay $delay
            }
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq $::env(CLOCK_TREE_STRONG)} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq $::env(CLOCK_GATE_CELL)} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $slowest
}

set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
utl::info FLW 960 "ECO inputs: $setup_misses setup, $hold_misses hold, $slew_misses slew, $cap_misses capacitance misses"

set late_registers [llength [latency_late]]
utl::info FLW 967 "$late_registers registers later than $::env(CLOCK_TREE_LATENCY_ROUTED) ns"

if {$setup_misses + $hold_misses + $slew_misses + $cap_misses + $late_registers == 0} {
    utl::info FLW 961 "nothing to repair, the routed database goes on unchanged"
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit
}

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------
# Only the new and resized cells may move. Every other cell is locked around
# legalization.
set masters [dict create]
set places  [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [$inst getMaster]
    dict set places $inst [$inst getLocation]
}

# The incremental global route keeps the route stage's layers and adjustments
remove_fillers
source $::env(DBR_ROOT)/flow/layers.tcl
source $::env(DBR_ROOT)/flow/route.tcl
global_route -start_incremental

set strong [[ord::get_db] findMaster $::env(CLOCK_TREE_STRONG)]
set latency_swapped 0
for {set round 1} {$round <= 10} {incr round} {
    set late [latency_late]
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks $::env(CLOCK_TREE_PORT)] -clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    utl::info FLW 965 [format "routed trim round %d: latest register %.3f ns, %d over %.3f ns" $round $latest \
        [llength $late] $::env(CLOCK_TREE_LATENCY_ROUTED)]
    if {![llength $late]} break
    set chosen [dict create]
    foreach iterm $late {
        set inst [latency_slowest_buffer $iterm]
        if {$inst ne ""} {
            dict set chosen $inst 1
        }
    }
    if {![dict size $chosen]} break
    foreach inst [dict keys $chosen] {
        $inst swapMaster $strong
        incr latency_swapped
    }
}
utl::info FLW 966 "routed trim: $latency_swapped buffers made $::env(CLOCK_TREE_STRONG)"

repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
repair_timing -setup -setup_margin 0 -verbose

# A hold buffer on an SRAM input can land beside the macro, above its pins
# (run 21, lane 3), so the channel rule of the placement applies here too
source $::env(DBR_ROOT)/flow/sram_drivers.tcl

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] eq [$inst getMaster]
        && [dict get $places $inst] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] eq [$inst getMaster]
        && [dict get $places $inst] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
        dict set touched $net 1
    }
}

# The router reads back its own off-grid access jogs at SRAM pins and ports
# as non-orthogonal wires and stops (DRT-1010, runs 03 and 07), so those
# nets are routed again as well
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set jogged [expr {[$net getBTermCount] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set jogged 1
        }
    }
    if {$jogged} {
        dict set touched $net 1
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 962 "[dict size $touched] nets routed again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed routing and antennas
# ------------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

set antenna_rounds 1
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# Extracted and reported by eco_parasitics.tcl
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
