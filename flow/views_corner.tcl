# ==============================================================================
# views_corner.tcl : parasitics and timing model of dbr, one corner and mode
# ==============================================================================

# Only this corner's Liberty is loaded. With both corners in one session the
# fast model takes the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
if {![llength $::env(VIEWS_LIBS)]} {
    error "views: no Liberty files for the $corner corner"
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The shift models read the parasitics that the functional session of the
# same corner extracted
set spef_file $::env(VIEWS_DIR)/dbr_$corner.spef
if {$mode eq "func"} {
    # The flow's set_layer_rc leaves the cut resistances at a tenth of the
    # kit's, and the extraction rules hold none, so they are taken from the
    # technology LEF
    set channel [open $::env(VIEWS_TECH_LEF)]
    set tech_lef [read $channel]
    close $channel
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} continue
        set name [$layer getName]
        if {![regexp "\nLAYER $name\n(.*?)\nEND $name\n" $tech_lef -> body]
            || ![regexp {\n\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            error "views: no resistance of $name in $::env(VIEWS_TECH_LEF)"
        }
        $layer setResistance $ohms
    }

    # The kit's rules are nominal. Capacitance follows the spread of its
    # other rule sets, 12% up at the slow corner and 12% down at the fast one.
    set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RCX)
    adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
    write_spef $spef_file
}
read_spef $spef_file

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# write_timing_model adds the driving cell of the clock port to every arc and
# the port loads to the pin capacitances, so the mode's SDC is read with its
# set_driving_cell and set_load commands skipped
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
    rename $command views_$command
    proc $command {args} {}
}
source $::env(VIEWS_SDC)
foreach command {set_driving_cell set_load} {
    rename $command {}
    rename views_$command $command
}

report_checks -path_delay min_max -format end -group_path_count 3
# The library name tells the shift models from the functional ones, and the
# cell keeps the name dbr, so that the same netlist links to either
set model [expr {$mode eq "func" ? "dbr_$corner" : "dbr_${mode}_$corner"}]
set lib_file $::env(VIEWS_DIR)/$model.lib
write_timing_model -library_name $model -cell_name dbr $lib_file

# ------------------------------------------------------------------------------
# Limits, area, leakage and supplies
# ------------------------------------------------------------------------------
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# Worst check of one kind on a port's net, as its limit and slack
proc port_limit {port kind} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set report [captured [list report_check_types -$kind -net [get_nets [$net getName]] -verbose -digits 4]]
    regsub -all {\s+} [string map {"max " "max_"} $report] { } line
    if {![regexp {max_\w+ ([0-9.eE+-]+) \w+ [0-9.eE+-]+ -+ Slack ([0-9.eE+-]+)} $line -> limit slack]} {
        error "views: no $kind check on port $port"
    }
    return [list $limit $slack]
}

# An input may take the slew that its loads allow. An output may drive what
# its buffer allows less the block's own wire, at the slew the buffer allows.
set limits [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} continue
    if {[get_property $port direction] eq "input"} {
        dict set limits $name "max_transition : [format %.4f [lindex [port_limit $name max_slew] 0]];"
    } else {
        set transition [lindex [port_limit $name max_slew] 0]
        set capacitance [lindex [port_limit $name max_capacitance] 1]
        dict set limits $name [format "max_capacitance : %.4f;\n      max_transition : %.4f;" $capacitance $transition]
    }
}

set power [captured {report_power -digits 6}]
if {![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $power -> leakage_watts]} {
    error "views: no leakage in the power report\n$power"
}
set die  [[ord::get_db_block] getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]

set channel [open $lib_file]
set lib [read $channel]
close $channel

if {![regsub {\n    area : [0-9.]+ *\n} $lib [format "\n    area : %.3f;\n    cell_leakage_power : %.1f;\n" $area [expr {$leakage_watts * 1e12}]] lib]} {
    error "views: no area line in $lib_file"
}
if {![regexp {\n  nom_voltage\s+: ([0-9.]+);\n} $lib -> volts]} {
    error "views: no nominal voltage in $lib_file"
}
regsub {\n  nom_voltage\s+: [0-9.]+;\n} $lib "&  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" lib
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern [format {    pin\("%s"\) \{\n[^\}]*\}\n} $supply]
    set pg "    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }\n"
    if {![regsub $pattern $lib $pg lib]} {
        error "views: no supply pin $supply in $lib_file"
    }
}
dict for {name limit} $limits {
    set pattern [format {\n(\s*)pin\("%s"\) \{\n(\s*)direction : \w+;\n} [string map {[ \\[ ] \\]} $name]]
    if {![regsub $pattern $lib "&\\2$limit\n" lib]} {
        error "views: no pin $name in $lib_file"
    }
}

set channel [open $lib_file w]
puts -nonewline $channel "/* $model.lib : written by make views, committed by make views-commit */\n$lib"
close $channel
