# ==============================================================================
# read_hold_map.tcl : read word's reset pins onto spare constant outputs
# ==============================================================================
# Reads release 1.4's final database and takes the core reset off the 32
# flip-flops of access_rdata. Each RESET_B pin moves from its reset net to
# the output of an unused spare cell whose inputs are all tied low, which
# gives a constant 1. No cell is added, moved or resized, and no wire is
# touched here: the routing step routes the nets that this script lists.

source [file join [file dirname [info script]] mo_wire.tcl]

set block_db $::env(MO_MAP_INPUT)
set out_dir  $::env(MO_MAP_OUT)
read_db $block_db
set block [ord::get_db_block]
file mkdir $out_dir

# Spare roles that give 1 with every input low, in order of preference, and
# the kit's load limit for each
set high_roles {inv_a inv_b nand2_a nand2_b nor2_a nor2_b a21oi o21ai}
set load_limit 8
set word_bits  32

# An output pin that other nets' Metal2 covers over this share of its area
# is skipped. The router could not reach pins covered 0.74 to 0.87 in
# release 1.4 and in the first routing of release 1.5, and reached pins
# covered up to 0.54.
set cover_limit 0.5

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc fail {message} {
  puts "read_hold_map: FAIL $message"
  exit 1
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  return none
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Moves a pin onto a net, recording the nets on both sides
set touched {}
proc join_pin {iterm net} {
  global touched
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old != "NULL"} {
    dict set touched [$old getName] 1
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched [$net getName] 1
  puts "read_hold_map: [$inst getName]/[[$iterm getMTerm] getName] [expr {$old == "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# ------------------------------------------------------------------------------
# Read word flip-flops
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {access_rdata\\?\[(\d+)\\?\]_reg$} [$inst getName] -> bit]} {
    dict set flops $bit $inst
  }
}
if {[dict size $flops] != $word_bits} { fail "[dict size $flops] access_rdata flip-flops, expected $word_bits" }

# A reset net whose every load is a read word flip-flop keeps its pins, and
# the buffer that drives it takes the constant instead, so that no buffer is
# left without loads. Every other reset pin of the word moves on its own.
set reset_nets {}
foreach bit [lsort -integer [dict keys $flops]] {
  set inst [dict get $flops $bit]
  set reset [$inst findITerm RESET_B]
  if {$reset == "NULL"} { fail "[$inst getName] has no RESET_B pin" }
  set net [$reset getNet]
  if {$net == "NULL"} { fail "[$inst getName]/RESET_B is open" }
  dict lappend reset_nets [$net getName] $reset
}

set sinks {}
foreach name [lsort [dict keys $reset_nets]] {
  set net [$block findNet $name]
  set mine [llength [dict get $reset_nets $name]]
  set driver [driver_of $net]
  puts "read_hold_map: start reset net $name loads [load_count $net] read word $mine driver $driver"
  if {$mine < [load_count $net]} {
    foreach iterm [dict get $reset_nets $name] { lappend sinks $iterm }
    continue
  }
  set buffer [$block findInst [lindex [split $driver /] 0]]
  if {$buffer == "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    fail "reset net $name would lose every load, and its driver $driver is no buffer"
  }
  set input [$buffer findITerm A]
  set upstream [$input getNet]
  if {[load_count $upstream] < 2} { fail "buffer input net [$upstream getName] would lose every load" }
  puts "read_hold_map: reset net $name keeps its pins, buffer [$buffer getName] takes the constant"
  lappend sinks $input
}

# ------------------------------------------------------------------------------
# Free spare cells with a constant 1 output
# ------------------------------------------------------------------------------
set used {}
set list [open $::env(MO_MAP_USED)]
foreach name [split [read $list] \n] {
  set name [string trim $name]
  if {$name ne ""} { dict set used $name 1 }
}
close $list
if {[dict size $used] == 0} { fail "$::env(MO_MAP_USED) lists no spare" }

# A candidate's inputs must all sit on its cluster's tie nets, driven by a
# tie-low cell, and its output must be open
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_(\w+)$} [$inst getName] -> cluster role]} continue
  if {[lsearch -exact $high_roles $role] < 0 || [dict exists $used [$inst getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net != "NULL"} { set free 0 }
    } elseif {$net == "NULL" || ![string match spare_${cluster}_lo_* [$net getName]] \
              || ![string match spare_${cluster}_tielo_?/L_LO [driver_of $net]]} {
      set free 0
    }
  }
  if {!$free} {
    puts "read_hold_map: [$inst getName] is not a free tied spare, skipped"
    continue
  }
  dict lappend clusters $cluster $inst
}

# Share of each candidate's output pin under other nets' Metal2
set candidates [concat {*}[dict values $clusters]]
set pin_boxes {}
foreach inst $candidates {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pin_boxes [$inst getName] [lsearch -all -inline -index 0 [iterm_boxes $iterm] Metal1]
    }
  }
}
# Pin boxes are filed by 10 um tile, so each wire box meets only its own
set tile [ord::microns_to_dbu 10]
set tiles {}
dict for {name boxes} $pin_boxes {
  foreach pin_box $boxes {
    lassign $pin_box - x1 y1 x2 y2
    for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
      for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
        dict lappend tiles $tx,$ty [list $name $x1 $y1 $x2 $y2]
      }
    }
  }
}
set covered {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL"} continue
  foreach path [wire_paths [$net getWire]] {
    foreach box [lsearch -all -inline -index 0 [lindex $path 1] Metal2] {
      lassign $box - wx1 wy1 wx2 wy2
      set seen {}
      for {set tx [expr {$wx1 / $tile}]} {$tx <= $wx2 / $tile} {incr tx} {
        for {set ty [expr {$wy1 / $tile}]} {$ty <= $wy2 / $tile} {incr ty} {
          if {![dict exists $tiles $tx,$ty]} continue
          foreach entry [dict get $tiles $tx,$ty] {
            if {[dict exists $seen $entry]} continue
            dict set seen $entry 1
            lassign $entry name x1 y1 x2 y2
            set width  [expr {min($x2, $wx2) - max($x1, $wx1)}]
            set height [expr {min($y2, $wy2) - max($y1, $wy1)}]
            if {$width > 0 && $height > 0} { dict incr covered $name [expr {$width * $height}] }
          }
        }
      }
    }
  }
}
dict for {name boxes} $pin_boxes {
  set area 0
  foreach pin_box $boxes {
    lassign $pin_box - x1 y1 x2 y2
    incr area [expr {($x2 - $x1) * ($y2 - $y1)}]
  }
  if {$area == 0} { fail "$name has no Metal1 output pin" }
  dict set cover $name [expr {([dict exists $covered $name] ? [dict get $covered $name] : 0) / double($area)}]
}

# Candidates by cover and then by role within each cluster, and the
# cluster's middle as its place
set places {}
foreach cluster [dict keys $clusters] {
  set ranked {}
  foreach inst [dict get $clusters $cluster] {
    set share [dict get $cover [$inst getName]]
    regexp {^spare_c\d+_(\w+)$} [$inst getName] -> role
    if {$share >= $cover_limit} {
      puts "read_hold_map: [$inst getName] output [format %.2f $share] covered, skipped"
      continue
    }
    lappend ranked [list [format %.2f $share] [lsearch -exact $high_roles $role] $inst]
  }
  set ordered [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $ranked]] {lindex $entry 2}]
  if {$ordered eq {}} {
    dict unset clusters $cluster
    continue
  }
  dict set clusters $cluster $ordered
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} { lappend cells [centre $inst] }
  }
  set x 0
  set y 0
  foreach point $cells {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  dict set places $cluster [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# ------------------------------------------------------------------------------
# Pins to clusters
# ------------------------------------------------------------------------------
# Pins nearest to any cluster choose first, and take the nearest cluster
# with room left
set order {}
for {set sink 0} {$sink < [llength $sinks]} {incr sink} {
  set point [centre [[lindex $sinks $sink] getInst]]
  set ranked {}
  foreach cluster [dict keys $places] {
    lappend ranked [list [distance $point [dict get $places $cluster]] $cluster]
  }
  set ranked [lsort -integer -index 0 $ranked]
  dict set rankings $sink $ranked
  lappend order [list [lindex $ranked 0 0] $sink]
}
set taken {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
  set sink [lindex $entry 1]
  set placed 0
  foreach choice [dict get $rankings $sink] {
    set cluster [lindex $choice 1]
    set room [expr {$load_limit * [llength [dict get $clusters $cluster]]}]
    if {![dict exists $taken $cluster] || [llength [dict get $taken $cluster]] < $room} {
      dict lappend taken $cluster $sink
      set placed 1
      break
    }
  }
  if {!$placed} { fail "no spare cell left for [[[lindex $sinks $sink] getInst] getName]" }
}

# ------------------------------------------------------------------------------
# Pins onto the spare outputs
# ------------------------------------------------------------------------------
# Each cluster's pins, in rows from south to north, are split evenly over as
# few of its spares as the load limit allows
set new_used {}
foreach cluster [lsort [dict keys $taken]] {
  set bits {}
  foreach sink [dict get $taken $cluster] {
    set point [centre [[lindex $sinks $sink] getInst]]
    lappend bits [list [lindex $point 1] [lindex $point 0] $sink]
  }
  set bits [lsort -integer -index 1 [lsort -integer -index 0 $bits]]
  set count [llength $bits]
  set groups [expr {($count + $load_limit - 1) / $load_limit}]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set spare [lindex [dict get $clusters $cluster] $group]
    set out_term {}
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} { set out_term $iterm }
    }
    set net [odb::dbNet_create $block read_hold_one_[string range $cluster 1 end]_$group]
    if {$net == "NULL"} { fail "net read_hold_one_[string range $cluster 1 end]_$group exists already" }
    join_pin $out_term $net
    puts "read_hold_map: [$spare getName] output [format %.2f [dict get $cover [$spare getName]]] covered"
    dict set new_used [$spare getName] 1
    foreach entry [lrange $bits [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set sink [lindex $sinks [lindex $entry 2]]
      set far [distance [centre [$sink getInst]] [centre $spare]]
      join_pin $sink $net
      puts "read_hold_map: [[$sink getInst] getName] [format %.1f [ord::dbu_to_microns $far]] um from [$spare getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Load limits
# ------------------------------------------------------------------------------
set over 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set loads [load_count $net]
  if {$loads > $load_limit && [string match read_hold_one_* $name]} {
    puts "read_hold_map: FAIL $name has $loads loads"
    set over 1
  }
  puts "read_hold_map: touched $name loads $loads driver [driver_of $net]"
}
if {$over} { exit 1 }

# ------------------------------------------------------------------------------
# Lists and database
# ------------------------------------------------------------------------------
# The used list carries release 1.4's spares and this change's
set used_file [open $out_dir/used_spares.txt w]
foreach name [lsort [concat [dict keys $used] [dict keys $new_used]]] { puts $used_file $name }
close $used_file

set touched_file [open $out_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $touched_file $name }
close $touched_file

write_db $out_dir/read_hold_mapped.odb
puts "read_hold_map: [dict size $new_used] spare cells used, [dict size $touched] nets touched"
