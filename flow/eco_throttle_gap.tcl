# THROTTLE_GAP ECO ON THE ROUTED RELEASE 1.0 DATABASE
# Adds CONTROL[4:3] and the rename spacing count of release 1.1 to the routed block. Every cell of
# the start database keeps its place; only the new cells are legalized, and only the nets whose
# pins change are routed again.
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set flavour _ASAP7_75t_R

# Fill and decap cells come out first and go back after routing, as in the flow. The router
# follows every edit from here on, so that only the changed nets are routed again.
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] && [lsearch -exact $fill_masters [$master getName]] < 0} {
    lappend fill_masters [$master getName]
  }
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# QUERIES
# The cell or port that drives a pin, through buffers and inverters, with the parity of the
# inverters passed.
proc source_of {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] { return [list port [$bterm getName] $inverted] }
      return [list "" "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name in the start database" }
  return $inst
}

# The input pins that a net reaches through buffers alone.
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [pin_net $inst Y]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The nets that carry a port's signal through buffers alone.
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend nets {*}[buffered_nets [pin_net $inst Y]]
    }
  }
  return $nets
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc nearest {insts x y} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    set d [distance $inst $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} { error "ECO: $message" }
}

# EDITS
set added {}
set rerouted {}

proc add_cell {name master x y pins} {
  global block db flavour added rerouted
  set cell [$db findMaster $master$flavour]
  if {$cell eq "NULL"} { error "ECO: no cell $master$flavour" }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend rerouted $net
  }
  lappend added $inst
  return $inst
}

proc add_net {name} {
  global block rerouted
  set net [odb::dbNet_create $block $name]
  lappend rerouted $net
  return $net
}

proc move_pin {iterm net} {
  global rerouted
  lappend rerouted [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# RELEASE 1.0 LOGIC THAT THE CHANGE MEETS
set throttle [find_inst {u_regs.throttle$_DFFE_PP_}]
set r2_valid [find_inst {r2_valid$_SDFF_PP0_}]

# The rename gate computes (~throttle | ~r2_valid) & rest. Release 1.1 replaces ~r2_valid there
# with ~r2_valid & (quiet >= THROTTLE_GAP).
set rename_gate ""
foreach load [buffered_loads [pin_net $throttle QN]] {
  set inst [$load getInst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $load} continue
    lassign [source_of $iterm] source pin inverted
    if {$source eq [$r2_valid getName] && $pin eq "QN" && !$inverted} {
      set rename_gate $inst
      set r2_pin $iterm
    }
  }
}
expect {$rename_gate ne ""} "no gate takes both THROTTLE and r2_valid"
expect {[string match OA211* [[$rename_gate getMaster] getName]]} "the rename gate is no OA211"
expect {[[$r2_pin getMTerm] getName] in {A1 A2}} "r2_valid does not enter the OR of the rename gate"
set r2_valid_n [$r2_pin getNet]
set rename [pin_net $rename_gate Y]

# THROTTLE's next state is load & config_rst_n & wdata[0] | keep & THROTTLE, where load is a
# CONTROL write or the configuration reset and keep its complement. The new field repeats it on
# wdata[4:3].
set throttle_next [[pin_net $throttle D] getFirstOutput]
set throttle_next [$throttle_next getInst]
expect {[string match AO32* [[$throttle_next getMaster] getName]]} "THROTTLE's next state is no AO32"
expect {[lrange [source_of [$throttle_next findITerm A3]] 0 2] eq [list {u_regs.port_wdata\[0\]$_DFF_P_} QN 1]} \
  "pin A3 of THROTTLE's next state is not wdata[0]"
expect {[lrange [source_of [$throttle_next findITerm A2]] 0 2] eq [list {u_regs.u_config_reset_sync.sync_out$_DFF_P_} QN 1]} \
  "pin A2 of THROTTLE's next state is not the synchronized configuration reset"
expect {[lrange [source_of [$throttle_next findITerm B1]] 0 2] eq [list [$throttle getName] QN 1]} \
  "pin B1 of THROTTLE's next state is not THROTTLE"
set control_load [pin_net $throttle_next A1]
set config_reset_n [pin_net $throttle_next A2]
set control_keep [pin_net $throttle_next B2]

set reset_nets [buffered_nets [[$block findBTerm rst_n] getNet]]

# PLACES
# Each new cell starts beside the logic that it joins and is legalized later.
lassign [$rename_gate getLocation] rename_x rename_y
lassign [$throttle getLocation] control_x control_y
set read_byte_3 [find_inst {u_regs.read_byte\[3\]$_DFF_P_}]
set read_byte_4 [find_inst {u_regs.read_byte\[4\]$_DFF_P_}]

# CONTROL[4:3]
# The field's registers sit at the rename gate, since their outputs lead into the rename
# condition, which has no time to cross the block. Only the configuration paths, which have a
# whole cycle, come from the register port.
set throttle_gap {}
foreach bit {0 1} {
  set wdata [find_inst "u_regs.port_wdata\\\[[expr {$bit + 3}]\\\]\$_DFF_P_"]
  set flop_name "u_regs.throttle_gap\\\[$bit\\\]\$_DFFE_PP_"
  set gap_n [add_net "eco_throttle_gap_n_$bit"]
  set gap [add_net "eco_throttle_gap_$bit"]
  set wdata_true [add_net "eco_wdata_[expr {$bit + 3}]"]
  set next [add_net "eco_throttle_gap_d_$bit"]
  add_cell eco_wdata_inv_$bit INVx1 $control_x $control_y [dict create A [pin_net $wdata QN] Y $wdata_true]
  add_cell eco_gap_inv_$bit INVx2 $rename_x $rename_y [dict create A $gap_n Y $gap]
  add_cell eco_gap_next_$bit AO32x1 $control_x $control_y \
    [dict create A1 $control_load A2 $config_reset_n A3 $wdata_true B1 $gap B2 $control_keep Y $next]
  set flop [add_cell $flop_name SDFHx2 $rename_x $rename_y [dict create D $next QN $gap_n]]
  dict set throttle_gap $bit [list $flop $gap $gap_n]
}

# CONTROL read: bits 3 and 4 of the read byte take the field when the address is 0.
set address_n {}
foreach bit {0 1 2} {
  lappend address_n [pin_net [find_inst "u_regs.port_addr\\\[$bit\\\]\$_DFF_P_"] QN]
}
lassign [$read_byte_3 getLocation] read_x read_y
set is_control [add_net eco_is_control]
add_cell eco_read_control AND3x1 $read_x $read_y \
  [dict create A [lindex $address_n 0] B [lindex $address_n 1] C [lindex $address_n 2] Y $is_control]
foreach bit {0 1} flop [list $read_byte_3 $read_byte_4] {
  set old [pin_net $flop D]
  set new [add_net "eco_read_byte_[expr {$bit + 3}]"]
  lassign [$flop getLocation] x y
  add_cell eco_read_byte_$bit AO21x1 $x $y \
    [dict create A1 $is_control A2 [lindex [dict get $throttle_gap $bit] 1] B $old Y $new]
  move_pin [$flop findITerm D] $new
}

# QUIET COUNT
# quiet is 3 after rst_n and 0 after a rename, and goes up by one at each edge at which R2 is
# empty and does not load, up to 3. The reset comes from the buffer of rst_n nearest the rename
# gate.
set reset_buffers [lmap net [lrange $reset_nets 1 end] { [$net getFirstOutput] getInst }]
set reset [pin_net [nearest $reset_buffers $rename_x $rename_y] Y]

set quiet_n {}
set quiet {}
foreach bit {0 1} {
  lappend quiet_n [add_net "eco_quiet_n_$bit"]
  lappend quiet [add_net "eco_quiet_$bit"]
  add_cell eco_quiet_inv_$bit INVx1 $rename_x $rename_y [dict create A [lindex $quiet_n $bit] Y [lindex $quiet $bit]]
}
set count_up [add_net eco_count_up]
add_cell eco_quiet_up OA21x2 $rename_x $rename_y \
  [dict create A1 [lindex $quiet_n 0] A2 [lindex $quiet_n 1] B $r2_valid_n Y $count_up]
set low_n [add_net eco_quiet_low_n]
add_cell eco_quiet_low XOR2x1 $rename_x $rename_y [dict create A [lindex $quiet_n 0] B $count_up Y $low_n]
set high_n [add_net eco_quiet_high_n]
add_cell eco_quiet_high AOI21x1 $rename_x $rename_y \
  [dict create A1 $r2_valid_n A2 [lindex $quiet 0] B [lindex $quiet 1] Y $high_n]
# rst_n has no minimum delay at its port, so the reset comes through a buffer to hold at FF.
set reset_held [add_net eco_reset_held]
add_cell eco_reset_hold BUFx2 $rename_x $rename_y [dict create A $reset Y $reset_held]
foreach bit {0 1} kept_n [list $low_n $high_n] {
  set next [add_net "eco_quiet_d_$bit"]
  add_cell eco_quiet_next_$bit OAI21x1 $rename_x $rename_y [dict create A1 $rename A2 $kept_n B $reset_held Y $next]
  add_cell "quiet\\\[$bit\\\]\$_SDFFE_PP1P_" SDFHx2 $rename_x $rename_y [dict create D $next QN [lindex $quiet_n $bit]]
}

# GAP CHECK
# quiet >= THROTTLE_GAP is the majority of quiet[1], quiet[0] | ~gap[0] and ~gap[1]. The path
# ends on the rename condition, so every input reaches the majority through one gate at most.
set gap_0 [add_net eco_gap_0_local]
add_cell eco_gap_local_inv INVx1 $rename_x $rename_y [dict create A [lindex [dict get $throttle_gap 0] 2] Y $gap_0]
set low_or [add_net eco_gap_low_or]
add_cell eco_gap_low NAND2x1 $rename_x $rename_y [dict create A [lindex $quiet_n 0] B $gap_0 Y $low_or]
set reached [add_net eco_gap_done]
add_cell eco_gap_reached MAJx2 $rename_x $rename_y \
  [dict create A [lindex $quiet 1] B $low_or C [lindex [dict get $throttle_gap 1] 2] Y $reached]
set free [add_net eco_r2_free]
add_cell eco_rename_free AND2x2 $rename_x $rename_y [dict create A $r2_valid_n B $reached Y $free]
move_pin $r2_pin $free

puts "ECO: rename gate [$rename_gate getName], reset net [$reset getName], [llength $added] cells added"

# CLOCK
# Each new register joins the leaf net of the clk tree that clocks its nearest register. A leaf
# hangs off the clk port through tree buffers alone, with no clock gate between.
set clock_nets [buffered_nets [[$block findBTerm clk] getNet]]
set leaf_flops {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend leaf_flops $inst
    }
  }
}

set new_flops [lmap inst $added { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else { continue } }]
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set neighbour [nearest $leaf_flops $x $y]
  [$flop findITerm CLK] connect [pin_net $neighbour CLK]
  lappend rerouted [pin_net $neighbour CLK]
  puts "ECO: [$flop getName] on [[pin_net $neighbour CLK] getName] beside [$neighbour getName]"
}

# SCAN
# Each new register goes into the chain of its nearest register on a clk leaf, right after it:
# it takes over that register's link to its successor. A chain's last register keeps its place
# before scan_out, so a register with no flop after it is passed over.
proc chain_successor {flop} {
  foreach load [buffered_loads [pin_net $flop QN]] {
    if {[[$load getMTerm] getName] eq "SI"} { return $load }
  }
  return ""
}

set chain_flops [lmap inst $leaf_flops { if {[chain_successor $inst] ne ""} { set inst } else { continue } }]
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set previous [nearest $chain_flops $x $y]
  set successor [chain_successor $previous]
  set link [$successor getNet]
  expect {[source_of [$previous findITerm SE]] eq {port scan_en 0}} "scan enable of [$previous getName] is not scan_en"
  [$flop findITerm SE] connect [pin_net $previous SE]
  [$flop findITerm SI] connect $link
  move_pin $successor [pin_net $flop QN]
  lappend rerouted [pin_net $previous SE]
  lappend chain_flops $flop
  puts "ECO: [$flop getName] in the scan chain after [$previous getName], before [[$successor getInst] getName]"
}

# LEGALIZATION
# Every start cell is locked while the new cells find legal sites near their start.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set start {}
foreach inst $added { dict set start $inst [$inst getLocation] }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved_most 0
foreach inst $added {
  lassign [dict get $start $inst] x y
  set moved_most [expr {max($moved_most, [distance $inst $x $y])}]
}
puts "ECO: new cells legalized, the farthest [format %.2f [expr {double($moved_most) / [$block getDbUnitsPerMicron]}]] um from its start"
check_placement -verbose

# ROUTING
# Nets whose pins changed lose their wires and are routed again; the others keep theirs.
global_connect
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $rerouted] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/eco_antennas.log

# FILL AND SAVE
filler_placement $fill_masters
global_connect
check_placement
write_db $::env(END_ODB)
puts "ECO: [llength $added] cells added, [llength $rerouted] nets routed again"
