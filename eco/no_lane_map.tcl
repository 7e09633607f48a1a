# ==============================================================================
# no_lane_map.tcl : STATUS bit 21 mapped onto spare cells
# ==============================================================================
# Reads release 1.3's final database and rewires spare cells of clusters 37
# (among the STATUS flip-flops), 36 and 35 into the NO_LANE flag. No cell is
# added, moved or resized, and no wire is touched here: the routing step
# routes the nets that this script lists.

set block_db $::env(MO_MAP_INPUT)
set out_dir  $::env(MO_MAP_OUT)
read_db $block_db
set block [ord::get_db_block]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Names from the start database
# ------------------------------------------------------------------------------
# Each is checked against its driver below, so a rebuilt start that named
# them differently stops the mapping.
set lane_active {net13561 net13724 net13721 net13717}
set status_write_n  _41275_
set status_select   _41273_
set write_bit       {access_wdata\[21\]}
set gate_enable     _01856_
set status_gate     _91380_
set read_terms      _41464_
set read_gate       _89852_
set status_leaf     clktree_net_762
set status_reset    net11553
set status_scan_en  net12967
set chain_before    {u_regs.status\[2\]_reg}
set chain_after     {u_regs.status\[1\]_reg}

# Spare cells by role. Held wiring of other nets covers the output pins of
# cluster 37's flip-flop, second NOR and first inverter (Metal2 over the
# Metal1 pin, 0.98 to 1.42 of the pin area), and the router could not reach
# them without a short, so cluster 36 gives those roles.
set lanes_low_gate  spare_c37_nor2_a
set lanes_high_gate spare_c36_nor2_a
set set_gate        spare_c37_nand2_a
set clear_gate      spare_c36_mux2
set flag            spare_c36_dff
set data_gate       spare_c36_o21ai
set event_gate      spare_c37_a21oi
set event_inverter  spare_c37_inv_b
set enable_gate     spare_c37_mux2
set mask_gate       spare_c37_nand2_b
set read_gate_spare spare_c35_mux2

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc fail {message} {
  puts "no_lane_map: FAIL $message"
  exit 1
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} { fail "no net $name in the start" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} { fail "no instance $name in the start" }
  return $inst
}

proc pin {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm == "NULL"} { fail "no pin $inst_name/$pin_name" }
  return $iterm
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

# Metal and cut layers of a net's routed wire
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} { return "unrouted" }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} { break }
    if {$opcode == 6} {
      dict set layers [[[$decoder getVia] getTechVia] getName] 1
    } elseif {$opcode == 7} {
      foreach layer [[$decoder getTechVia] getBoxes] { dict set layers [[$layer getTechLayer] getName] 1 }
    } elseif {$opcode == 0 || $opcode == 4 || $opcode == 8} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

set touched {}
set used {}
set joined {}

# Moves a pin onto a net, recording the nets on both sides
proc join_pin {inst_name pin_name net} {
  global touched used joined
  set iterm [pin $inst_name $pin_name]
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
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set touched [$net getName] 1
  if {[string match spare_c* $inst_name]} { dict set used $inst_name 1 }
  puts "no_lane_map: $inst_name/$pin_name [expr {$old == "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# A new net between spare cells
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net == "NULL"} { fail "net $name exists already" }
  return $net
}

# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------
# The drivers that the names stand for
set expected [list \
  $status_write_n _89626_/Y \
  $status_select  _89624_/Y \
  $write_bit      {access_wdata\[21\]_reg/Q} \
  $gate_enable    _91139_/Y \
  $read_terms     _89844_/Y \
  $status_leaf    clktree_762/X \
  [lindex $lane_active 0] wire13562/X]
foreach {name driver} $expected {
  set found [driver_of [find_net $name]]
  if {$found != $driver} { fail "net $name is driven by $found, expected $driver" }
}
if {[[[pin $status_gate GATE] getNet] getName] != $gate_enable} { fail "$status_gate/GATE is not on $gate_enable" }
if {[[[pin $read_gate A2] getNet] getName] != $read_terms} { fail "$read_gate/A2 is not on $read_terms" }
set chain_net [[pin $chain_after SCD] getNet]
if {[driver_of $chain_net] != "$chain_before/Q"} { fail "$chain_after/SCD is not fed by $chain_before/Q" }
foreach neighbour [list $chain_before $chain_after] {
  if {[[[pin $neighbour CLK] getNet] getName] != $status_leaf} { fail "$neighbour/CLK is not on $status_leaf" }
}
foreach {pin_name net_name} [list RESET_B $status_reset SCE $status_scan_en] {
  if {[[[pin $chain_before $pin_name] getNet] getName] != $net_name} { fail "$chain_before/$pin_name is not on $net_name" }
}

# Layers of every net that the change touches, before it
set before_nets [concat $lane_active [list $status_write_n $status_select $write_bit $gate_enable $read_terms \
  $status_leaf $status_reset $status_scan_en [$chain_net getName]]]
foreach name $before_nets {
  set net [find_net $name]
  puts "no_lane_map: start net $name loads [load_count $net] driver [driver_of $net] layers [wire_layers $net]"
}

# ------------------------------------------------------------------------------
# Set term: no lane active
# ------------------------------------------------------------------------------
set lanes_01  [new_net no_lane_lanes_01]
set lanes_23  [new_net no_lane_lanes_23]
set set_n     [new_net no_lane_set_n]
join_pin $lanes_low_gate A  [find_net [lindex $lane_active 0]]
join_pin $lanes_low_gate B  [find_net [lindex $lane_active 1]]
join_pin $lanes_low_gate Y  $lanes_01
join_pin $lanes_high_gate A  [find_net [lindex $lane_active 2]]
join_pin $lanes_high_gate B  [find_net [lindex $lane_active 3]]
join_pin $lanes_high_gate Y  $lanes_23
join_pin $set_gate A $lanes_01
join_pin $set_gate B $lanes_23
join_pin $set_gate Y $set_n

# ------------------------------------------------------------------------------
# Clear term: STATUS write with bit 21
# ------------------------------------------------------------------------------
# The mux's A1 stays on its tie net, so clear = write select ? bit 21 : 0
set clear [new_net no_lane_clear]
join_pin $clear_gate A0 [find_net $write_bit]
join_pin $clear_gate S  [find_net $status_write_n]
join_pin $clear_gate X  $clear

# ------------------------------------------------------------------------------
# Flag flip-flop
# ------------------------------------------------------------------------------
# Data = set OR (flag AND NOT clear). It hangs on a leaf of STATUS's own
# gate, between two flip-flops of that leaf in their scan chain.
set flag_q    [new_net no_lane_flag]
set flag_q_n  [new_net no_lane_flag_n]
set flag_d    [new_net no_lane_flag_d]
join_pin $data_gate A1 $flag_q_n
join_pin $data_gate A2 $clear
join_pin $data_gate B1 $set_n
join_pin $data_gate Y  $flag_d
join_pin $flag D        $flag_d
join_pin $flag Q        $flag_q
join_pin $flag Q_N      $flag_q_n
join_pin $flag CLK      [find_net $status_leaf]
join_pin $flag RESET_B  [find_net $status_reset]
join_pin $flag SCE      [find_net $status_scan_en]
join_pin $flag SCD      $chain_net
join_pin $chain_after SCD $flag_q

# ------------------------------------------------------------------------------
# STATUS gate enable
# ------------------------------------------------------------------------------
# enable = old enable OR set OR clear. The mux with its select on its own A1
# input is the OR gate.
set event_n  [new_net no_lane_event_n]
set event    [new_net no_lane_event]
set enable   [new_net no_lane_enable]
join_pin $event_gate A1 $lanes_01
join_pin $event_gate A2 $lanes_23
join_pin $event_gate B1 $clear
join_pin $event_gate Y  $event_n
join_pin $event_inverter A  $event_n
join_pin $event_inverter Y  $event
join_pin $enable_gate A0  [find_net $gate_enable]
join_pin $enable_gate A1  $event
join_pin $enable_gate S   $event
join_pin $enable_gate X   $enable
join_pin $status_gate GATE   $enable

# ------------------------------------------------------------------------------
# Read path into access_rdata[21]
# ------------------------------------------------------------------------------
# The read gate's A2 input holds NOT (count, swap time) for bit 21. Masking it
# with NAND(STATUS select, flag) adds the flag exactly where bit 20 adds the
# saturation flag. The mux's A0 stays on its tie net.
set read_mask [new_net no_lane_read_n]
set read_term [new_net no_lane_read_terms]
join_pin $mask_gate A [find_net $status_select]
join_pin $mask_gate B $flag_q
join_pin $mask_gate Y $read_mask
join_pin $read_gate_spare A1 [find_net $read_terms]
join_pin $read_gate_spare S  $read_mask
join_pin $read_gate_spare X  $read_term
join_pin $read_gate A2        $read_term

# ------------------------------------------------------------------------------
# Load limits
# ------------------------------------------------------------------------------
# A joined net over the kit's eight loads would need the cluster's buf_4
set over 0
foreach name [lsort [dict keys $touched]] {
  set net [find_net $name]
  set loads [load_count $net]
  if {$loads > 8} {
    puts "no_lane_map: FAIL $name has $loads loads"
    set over 1
  }
}
if {$over} { exit 1 }

# ------------------------------------------------------------------------------
# Lists and database
# ------------------------------------------------------------------------------
set used_file [open $out_dir/used_spares.txt w]
foreach name [lsort [dict keys $used]] { puts $used_file $name }
close $used_file

set touched_file [open $out_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [find_net $name]
  puts $touched_file $name
  puts "no_lane_map: touched $name loads [load_count $net] driver [driver_of $net] layers [wire_layers $net]"
}
close $touched_file

write_db $out_dir/no_lane_mapped.odb
puts "no_lane_map: [dict size $used] spare cells used, [dict size $touched] nets touched"
