# SNAPSHOT_FF AND REVISION ON THE 2.1 BASE
# Metal-only: the change is built from the base's spare cells, and no cell is added, removed,
# moved or resized. This session rewires the netlist and writes the patched DEF with the changed
# nets unrouted, and the list of those nets for the router.
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
# The cell or port that drives a pin, through buffers and inverters, with the parity of the
# inverters passed. Repair also buffers with clock inverters.
set repeater {^(BUF|HB|INV|CKINV)}
set inverter {^(CK)?INV}

proc source_of {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while 1 {
    if {$net eq "NULL"} { return [list "" "" $inverted] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] { return [list port [$bterm getName] $inverted] }
      return [list "" "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $::repeater $master]} {
      return [list [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
    if {[regexp $::inverter $master]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name in the base" }
  return $inst
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} { error "ECO: $message" }
}

# The nets that carry a register's output through buffers and inverters, each with its parity
# against the register's QN.
proc output_nets {inst} {
  set found [list [list [pin_net $inst QN] 0]]
  set queue $found
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![regexp $::repeater $master]} continue
      set next [list [pin_net $load Y] [expr {$inverted ^ [regexp $::inverter $master]}]]
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# The input pins on those nets that are no buffer or inverter, each with the parity of its net.
proc output_loads {inst} {
  set loads {}
  foreach entry [output_nets $inst] {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp $::repeater [[[$iterm getInst] getMaster] getName]]} continue
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc distance {inst x y} {
  lassign [center $inst] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# SPARES
# A spare is free when every input sits on its cluster's tie net and no output has a net. A
# spare flop is free when its D is tied, and must already be clocked from a clk leaf and be a
# link of a scan chain.
set tie_pattern {^TIELO}
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [regexp $tie_pattern [[$inst getMaster] getName]]} continue
  lappend spares $inst
}
expect {[llength $spares] > 0} "the base has no spare cells"

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [regexp $::tie_pattern [[[$driver getInst] getMaster] getName]]}]
}

proc is_free {inst} {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    return [tied [$inst findITerm D]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied $iterm]} { return 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

proc check_flop {flop} {
  lassign [source_of [$flop findITerm CLK]] source pin inverted
  expect {$source eq "port" && $pin eq "clk" && !$inverted} "spare flop [$flop getName] is not clocked from clk"
  lassign [source_of [$flop findITerm SE]] source pin inverted
  expect {$source eq "port" && $pin eq "scan_en" && !$inverted} "spare flop [$flop getName] has no scan_en"
  expect {[pin_net $flop SI] ne "NULL" && ![tied [$flop findITerm SI]]} "spare flop [$flop getName] is not in a scan chain"
  set next 0
  foreach iterm [[pin_net $flop QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { incr next }
  }
  set last [expr {[llength [[pin_net $flop QN] getBTerms]] > 0}]
  expect {$next + $last == 1} "spare flop [$flop getName] does not lead its scan chain on"
}

# The nearest free spare of a kind to a point, which the change then takes.
set taken {}

proc take {kind x y} {
  global spares taken
  set best ""
  set best_distance 0
  foreach inst $spares {
    if {![string match ${kind}_* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $taken $inst] >= 0 || ![is_free $inst]} continue
    set d [distance $inst $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  expect {$best ne ""} "no free spare $kind is left"
  if {[string match SDFH* $kind]} { check_flop $best }
  lappend taken $best
  # The base keeps its spare gates and their tie nets from repair with dont_touch.
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  return $best
}

# EDITS
# Each edit records the nets whose pins change; those lose their wires and are routed again.
set changed {}

proc connect {inst pins} {
  global changed
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    expect {$iterm ne "NULL"} "[[$inst getMaster] getName] has no pin $pin"
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend changed $old
      $iterm disconnect
    }
    $iterm connect $net
    lappend changed $net
  }
}

proc new_net {name} {
  global block changed
  set net [odb::dbNet_create $block $name]
  lappend changed $net
  return $net
}

# BASE LOGIC THAT THE CHANGE MEETS
set snapshot_all [find_inst {u_regs.snapshot_all$_DFFE_PP_}]
set r1_snapshot_all [find_inst {r1_snapshot_all$_DFFE_PP_}]
set has_branch [find_inst {u_decode.head_has_branch$_DFF_P_}]
set rdata_id [find_inst {u_regs.rdata_id$_DFF_P_}]
set read_byte_5 [find_inst {u_regs.read_byte\[5\]$_DFF_P_}]
set first_fault {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend first_fault [find_inst "u_decode.head_first_fault\\\[$bit\\\]\$_DFF_P_"]
}

# SNAPSHOT_ALL's next state is load & config_rst_n & wdata[1] | keep & SNAPSHOT_ALL, where load is
# a CONTROL write or the configuration reset and keep its complement. SNAPSHOT_FF repeats it on
# wdata[5].
set snapshot_all_next [[[pin_net $snapshot_all D] getFirstOutput] getInst]
expect {[string match AO32* [[$snapshot_all_next getMaster] getName]]} "SNAPSHOT_ALL's next state is no AO32"
expect {[source_of [$snapshot_all_next findITerm A3]] eq [list {u_regs.port_wdata\[1\]$_DFF_P_} QN 1]} \
  "pin A3 of SNAPSHOT_ALL's next state is not wdata\[1\]"
expect {[source_of [$snapshot_all_next findITerm A2]] eq [list {u_regs.u_config_reset_sync.sync_out$_DFF_P_} QN 1]} \
  "pin A2 of SNAPSHOT_ALL's next state is not the synchronized configuration reset"
expect {[source_of [$snapshot_all_next findITerm B1]] eq [list [$snapshot_all getName] QN 1]} \
  "pin B1 of SNAPSHOT_ALL's next state is not SNAPSHOT_ALL"
set control_load [pin_net $snapshot_all_next A1]
set config_reset_n [pin_net $snapshot_all_next A2]
set control_keep [pin_net $snapshot_all_next B2]
lassign [source_of [$snapshot_all_next findITerm B2]] keep_source keep_pin keep_inverted
lassign [source_of [$snapshot_all_next findITerm A1]] load_source load_pin load_inverted
expect {$keep_source eq $load_source && $keep_pin eq $load_pin && $keep_inverted != $load_inverted} \
  "pin B2 of SNAPSHOT_ALL's next state is not the complement of pin A1"

# wdata[5] in true polarity, as the pool limit's logic takes it.
set wdata_5 [find_inst {u_regs.port_wdata\[5\]$_DFF_P_}]
set wdata_5_true ""
foreach entry [output_nets $wdata_5] {
  lassign $entry net inverted
  if {$inverted} { set wdata_5_true $net }
}
expect {$wdata_5_true ne ""} "wdata\[5\] has no net in true polarity"

# SNAPSHOT_ALL reaches its own next state, the read mux of CONTROL, a scan link, and two gates that
# the change must reach as well: the slot check, which also takes the head group's branch flag,
# and R1's next-state mux. Both take it inverted. Any other load stops the ECO, since the request
# would miss it.
set targets {}
set slot_gate ""
set read_mux ""
set r1_next [[[pin_net $r1_snapshot_all D] getFirstOutput] getInst]
foreach entry [output_loads $snapshot_all] {
  lassign $entry iterm inverted
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$inst eq $snapshot_all_next || ([string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI")} continue
  if {$inst eq $r1_next} {
    expect {!$inverted} "R1's next-state mux takes SNAPSHOT_ALL in true polarity"
    lappend targets $iterm
    continue
  }
  set with_branch 0
  foreach other [$inst getITerms] {
    if {![$other isInputSignal] || $other eq $iterm} continue
    if {[source_of $other] eq [list [$has_branch getName] QN 0]} { set with_branch 1 }
  }
  if {$with_branch} {
    expect {!$inverted} "the slot check takes SNAPSHOT_ALL in true polarity"
    expect {$slot_gate eq ""} "two gates take both SNAPSHOT_ALL and the branch flag"
    set slot_gate $inst
    lappend targets $iterm
    continue
  }
  expect {$inverted && [string match AO2* [[$inst getMaster] getName]] && $read_mux eq ""} \
    "SNAPSHOT_ALL reaches [$inst getName]/$pin, which the change does not account for"
  set read_mux [list $inst $pin]
}
expect {$slot_gate ne ""} "no gate takes both SNAPSHOT_ALL and the branch flag"
expect {[llength $targets] == 2} "SNAPSHOT_ALL reaches [llength $targets] pins of the slot check and R1's mux"
expect {$read_mux ne ""} "no read mux takes SNAPSHOT_ALL"

# The read mux of bit 1 ANDs SNAPSHOT_ALL with the decoded CONTROL address; that decode serves the
# read-back of bit 5.
lassign $read_mux inst pin
set is_control [pin_net $inst [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]]
set decode [[$is_control getFirstOutput] getInst]
expect {[string match AND3* [[$decode getMaster] getName]]} "the CONTROL address decode is no AND3"
foreach pin {A B C} bit {0 1 2} {
  expect {[source_of [$decode findITerm $pin]] eq [list "u_regs.port_addr\\\[$bit\\\]\$_DFF_P_" QN 0]} \
    "pin $pin of the CONTROL decode is not ~port_addr\[$bit\]"
}

# rdata_id in true polarity, which reaches cfg_rdata[12] through one inverter and the port buffer.
set id_true ""
foreach entry [output_nets $rdata_id] {
  lassign $entry net inverted
  if {$inverted && $id_true eq ""} { set id_true $net }
}
expect {$id_true ne ""} "rdata_id has no net in true polarity"
set revision_port [$block findBTerm {cfg_rdata[16]}]
set revision_net [$revision_port getNet]
set revision_tie_pin [$revision_net getFirstOutput]
set revision_tie [$revision_tie_pin getInst]
expect {[regexp $tie_pattern [[$revision_tie getMaster] getName]] && [llength [$revision_net getITerms]] == 1} \
  "cfg_rdata\[16\] is not driven by a tie cell alone"

# PLACES
# The register and its configuration logic sit by the register port. The first-fault OR sits by
# the head group's registers, and the request gates by the slot check.
set port_place [centroid [list $snapshot_all $read_byte_5]]
set head_place [centroid $first_fault]
set slot_place [centroid [list $slot_gate $r1_next]]
lassign [center $revision_tie] revision_x revision_y

# CONTROL[5]: SNAPSHOT_FF
set flop [take SDFHx1 {*}$slot_place]
set flop_n [pin_net $flop QN]
set flop_true [new_net eco_snapshot_ff]
connect [take INVx2 {*}$port_place] [dict create A $flop_n Y $flop_true]
set load_term [new_net eco_snapshot_ff_load_n]
connect [take NAND3x1 {*}$port_place] [dict create A $control_load B $config_reset_n C $wdata_5_true Y $load_term]
set keep_term [new_net eco_snapshot_ff_keep_n]
connect [take NAND2x1 {*}$port_place] [dict create A $flop_true B $control_keep Y $keep_term]
set next [new_net eco_snapshot_ff_next]
connect [take NAND2x1 {*}$port_place] [dict create A $load_term B $keep_term Y $next]
connect $flop [dict create D $next]

# CONTROL read: bit 5 of the read byte takes SNAPSHOT_FF when the address is 0.
set read_old [pin_net $read_byte_5 D]
set read_n [new_net eco_read_byte_5_n]
connect [take AOI21x1 {*}$port_place] [dict create A1 $is_control A2 $flop_true B $read_old Y $read_n]
set read_new [new_net eco_read_byte_5]
connect [take INVx2 {*}$port_place] [dict create A $read_n Y $read_new]
connect $read_byte_5 [dict create D $read_new]

# ID[19:16]: REVISION reads 1, so cfg_rdata[16] follows rdata_id as cfg_rdata[12] does. Its tie
# cell stays in place with the output open.
$revision_tie_pin disconnect
connect [take BUFx4f $revision_x $revision_y] [dict create A $id_true Y $revision_net]

# SNAPSHOT REQUEST
# SNAPSHOT_ALL | SNAPSHOT_FF & |first_fault is built beside the slot check, and its complement
# replaces ~SNAPSHOT_ALL there and at R1's mux. The head group's flags come from QN, so each NAND4
# gives the OR of four, and the NOR2 beside them sends ~|first_fault down to the slot check.
set any_low [new_net eco_first_fault_any_0]
set any_high [new_net eco_first_fault_any_1]
connect [take NAND4xp75 {*}$head_place] [dict create \
  A [pin_net [lindex $first_fault 0] QN] B [pin_net [lindex $first_fault 1] QN] \
  C [pin_net [lindex $first_fault 2] QN] D [pin_net [lindex $first_fault 3] QN] Y $any_low]
connect [take NAND4xp75 {*}$head_place] [dict create \
  A [pin_net [lindex $first_fault 4] QN] B [pin_net [lindex $first_fault 5] QN] \
  C [pin_net [lindex $first_fault 6] QN] D [pin_net [lindex $first_fault 7] QN] Y $any_high]
set none [new_net eco_first_fault_none]
connect [take NOR2x1 {*}$head_place] [dict create A $any_low B $any_high Y $none]
set snapshot_all_n [[lindex $targets 0] getNet]
set request [new_net eco_snapshot_request]
connect [take OAI21x1 {*}$slot_place] [dict create A1 $flop_n A2 $none B $snapshot_all_n Y $request]
set request_n [new_net eco_snapshot_request_n]
connect [take INVx2 {*}$slot_place] [dict create A $request Y $request_n]
foreach iterm $targets {
  connect [$iterm getInst] [dict create [[$iterm getMTerm] getName] $request_n]
}

# CHECKS
# Every spare that the change takes is placed and unmoved, and no cell was added or removed.
foreach inst $taken {
  expect {[$inst getPlacementStatus] in {PLACED FIRM LOCKED}} "spare [$inst getName] is not placed"
  puts "ECO: [$inst getName] ([[$inst getMaster] getName]) at [format {%.2f %.2f} \
    {*}[lmap value [center $inst] { expr {double($value) / $dbu} }]] um"
}
puts "ECO: slot check [$slot_gate getName], R1 mux [$r1_next getName], CONTROL decode [$decode getName]"

# NETS TO ROUTE
set changed [lsort -unique $changed]
set names {}
foreach net $changed {
  if {[$net getSigType] in {POWER GROUND CLOCK}} { error "ECO: supply or clock net [$net getName] would change" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend names [$net getName]
}
set file [open $::env(CHANGED_NETS) w]
puts $file [join $names \n]
close $file

# The spare flop holds the RTL's u_regs.snapshot_ff, which the equivalence proof pairs it with.
set file [open $::env(REGISTER_MAP) w]
puts $file "[$flop getName] u_regs.snapshot_ff\$_DFFE_PP_"
close $file
write_def $::env(PATCHED_DEF)
puts "ECO: [llength $taken] spares taken, [llength $names] nets to route again"
