# ==============================================================================
# check_views_shift.tcl : scan ports timed from one shift model
# ==============================================================================
# sta -exit scripts/check_views_shift.tcl, with CHECK_LIB (dbr_shift_slow.lib
# or dbr_shift_fast.lib) and CHECK_TOP set

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

# ------------------------------------------------------------------------------
# Model and wrapper
# ------------------------------------------------------------------------------
set file [file tail $::env(CHECK_LIB)]
set model [file rootname $file]
if {![regexp {^dbr_shift_(slow|fast)$} $model]} {
    fail "$file is not named as a shift model, dbr_shift_slow.lib or dbr_shift_fast.lib"
    exit 1
}
if {[catch {read_liberty $::env(CHECK_LIB)} message]} {
    fail "read_liberty $file: $message"
    exit 1
}
set library [get_name [get_libs *]]
if {$library ne $model} {
    fail "$file holds library $library, expected $model"
}
if {[catch {read_verilog $::env(CHECK_TOP); link_design dbr_top} message]} {
    fail "wrapper [file tail $::env(CHECK_TOP)] does not link to $file: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Shift clocks, 25 MHz
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk  -period 40.0 [get_ports cfg_clk]
set_propagated_clock [get_clocks {core_clk cfg_clk}]

# The chip's tree reaches the block's pin ahead of its own port registers by
# the block's clock tree path, so those registers are clocked anywhere from
# the model's minimum to its maximum path after the pin, and each check takes
# the worse end
set clock_tree_path [dict create]
foreach {clock port_clock} {core_clk core_ports cfg_clk cfg_ports} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -include_internal_latency -digits 4
    set report [sta::redirect_string_end]
    if {![regexp {rise -> rise\n.*?\n\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $report -> early late]} {
        fail "no clock tree path of $clock in $file"
        exit 1
    }
    dict set clock_tree_path $clock [list $early $late]
    create_clock -name $port_clock -period 40.0
    set_clock_latency -min $early [get_clocks $port_clock]
    set_clock_latency -max $late  [get_clocks $port_clock]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Scan ports, chains 0 to 8 on core_clk and chain 9 on cfg_clk
# ------------------------------------------------------------------------------
set chain_clock {
    0 core_clk  1 core_clk  2 core_clk  3 core_clk  4 core_clk
    5 core_clk  6 core_clk  7 core_clk  8 core_clk  9 cfg_clk
}

dict for {chain clock} $chain_clock {
    set port_clock [dict get {core_clk core_ports cfg_clk cfg_ports} $clock]
    set_input_delay  -clock $port_clock -max 18.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  -clock $port_clock -min 0.0  [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock $port_clock -max 18.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock $port_clock -min 0.0  [get_ports "scan_out\[$chain\]"]
}
set_load 0.020 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Checks at each scan port
# ------------------------------------------------------------------------------
# An input is captured by its chain's clock inside the block, an output is
# launched by it. Every port needs a setup and a hold check.
puts [format "%-12s %-9s %9s %9s" port clock setup hold]
set worst [dict create]
dict for {chain clock} $chain_clock {
    foreach {bus side block_side} {scan_in from endpoint_clock scan_out to startpoint_clock} {
        set port "$bus\[$chain\]"
        set slacks {}
        foreach {delay check} {max setup min hold} {
            set paths [find_timing_paths -$side [get_ports $port] -path_delay $delay \
                -group_path_count 10 -endpoint_path_count 10]
            if {![llength $paths]} {
                fail "$port has no $check check in $file"
                lappend slacks -
                continue
            }
            set found [lsort -unique [lmap path $paths {get_name [get_property $path $block_side]}]]
            if {$found ne $clock} {
                fail "$port $check is timed on [join $found {, }] in $file, expected $clock"
            }
            set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
            if {$slack < 0} {
                fail [format "%s %s slack %.3f ns on %s" $port $check $slack $clock]
            }
            lappend slacks [format %.3f $slack]
            set key [list $bus $check]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $port]
            }
        }
        puts [format "%-12s %-9s %9s %9s" $port $clock {*}$slacks]
    }
}

dict for {key value} $worst {
    lassign $key bus check
    puts [format "worst %-8s %-5s %.3f ns at %s" $bus $check {*}$value]
}
dict for {clock path} $clock_tree_path {
    puts [format "clock tree path %-8s %.3f to %.3f ns" $clock {*}$path]
}

# ------------------------------------------------------------------------------
# Not checked here
# ------------------------------------------------------------------------------
puts "not checked: ports other than scan_in and scan_out, which carry no shift traffic"
puts "not checked: scan_en and scan_mode, which are held at 1 while shifting and have no arcs"

puts "check_views_shift $model: $failures failures"
exit [expr {$failures ? 1 : 0}]
