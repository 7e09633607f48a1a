# ==============================================================================
# spares.tcl : spare cells of a database against the start's
# ==============================================================================

read_db $::env(SPARES_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spare cells, their pins and the nets on them
# ------------------------------------------------------------------------------
set table [dict create]
set nets [dict create]
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_c* $name]} continue
    incr cells
    lassign [$inst getLocation] x y
    dict set table "cell $name master" [[$inst getMaster] getName]
    dict set table "cell $name place" [list $x $y [$inst getOrient] [$inst getPlacementStatus]]
    dict set table "cell $name dont_touch" [$inst isDoNotTouch]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            dict set table "cell $name pin [[$iterm getMTerm] getName]" -
            continue
        }
        dict set table "cell $name pin [[$iterm getMTerm] getName]" [$net getName]
        if {![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}

# Every pin on a spare's signal net, so that a new load on a tie net shows
dict for {name net} $nets {
    set members {}
    foreach iterm [$net getITerms] {
        lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set table "net $name pins" [lsort $members]
    dict set table "net $name dont_touch" [$net isDoNotTouch]
}

set out [open $::env(SPARES_OUT) w]
foreach key [lsort [dict keys $table]] {
    puts $out "$key : [dict get $table $key]"
}
close $out

# ------------------------------------------------------------------------------
# Comparison with the start
# ------------------------------------------------------------------------------
set failures 0
proc fail {message} {
    global failures
    puts "spares FAIL: $message"
    incr failures
}

if {$cells != $::env(SPARES_COUNT)} {
    fail "$cells spare cells, expected $::env(SPARES_COUNT)"
}

set differences 0
if {$::env(SPARES_START) ne ""} {
    set start [dict create]
    set channel [open $::env(SPARES_START)]
    foreach line [split [string trimright [read $channel] \n] \n] {
        set split [string first " : " $line]
        if {$split < 0} {
            error "spares.tcl: unparsed line in $::env(SPARES_START): $line"
        }
        dict set start [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 3}] end]
    }
    close $channel
    if {[dict size $start] == 0} {
        error "spares.tcl: empty table $::env(SPARES_START)"
    }

    # A missing or added cell is one finding, not one per pin
    set gone [dict create]
    dict for {key value} $start {
        lassign $key kind name field
        if {$kind eq "cell" && $field eq "master" && ![dict exists $table $key]} {
            fail "$name missing"
            dict set gone $name 1
        }
    }
    dict for {key value} $table {
        lassign $key kind name field
        if {$kind eq "cell" && $field eq "master" && ![dict exists $start $key]} {
            fail "$name added"
            dict set gone $name 1
        }
    }
    foreach key [lsort [dict keys [dict merge $start $table]]] {
        lassign $key kind name field
        if {$kind eq "cell" && [dict exists $gone $name]} continue
        set before [expr {[dict exists $start $key] ? [dict get $start $key] : "none"}]
        set after [expr {[dict exists $table $key] ? [dict get $table $key] : "none"}]
        if {$before eq $after} continue
        incr differences
        if {$kind eq "net"} {
            fail "net $name $field: $before -> $after"
        } elseif {$field eq "place"} {
            fail "$name moved: $before -> $after"
        } else {
            fail "$name [lrange $key 2 end]: $before -> $after"
        }
    }
    incr differences [dict size $gone]
}
puts "spares: $cells cells, [dict size $nets] signal nets, $differences differences from the start"
if {$failures > 0} {
    exit 1
}
