# ==============================================================================
# spares_used.tcl : spare cells taken by a metal-only change
# ==============================================================================

# Instance names from the file that SPARES_USED names, one to a line, with
# blank lines and lines starting with # skipped. An unset or empty variable
# and an empty file both give no names. A file that cannot be read or a line
# that is no spare cell's name raises an error.
proc spares_used {} {
    if {![info exists ::env(SPARES_USED)] || $::env(SPARES_USED) eq ""} {
        return {}
    }
    set path $::env(SPARES_USED)
    if {[catch {open $path} channel]} {
        error "cannot read the used-spare list $path: $channel"
    }
    set lines [split [read $channel] \n]
    close $channel

    set names {}
    set number 0
    foreach line $lines {
        incr number
        set name [string trim $line]
        if {$name eq "" || [string match #* $name]} continue
        if {![regexp {^spare_c\d\d_\w+$} $name]} {
            error "line $number of $path is no spare cell name: $line"
        }
        if {$name in $names} {
            error "line $number of $path repeats $name"
        }
        lappend names $name
    }
    return $names
}
