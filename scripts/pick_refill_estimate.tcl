# Run in the router on the routed 2.1 base, with ODB, SPEF, SDC, LIB_FILES, MODEL (rtl or metal) and
# optionally TAKEN (the 2.1 ECO's edit log) in the environment. The database on disk is only read.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# QUERIES
set repeater {^(BUF|HB|INV|CKINV)}
set inverter {^(CK)?INV}
set register {^(SDF|DFF|ICG|fakeregfile)}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Names as the netlist writes them, without the escapes that the database keeps.
proc plain {object} {
  return [string map {\\ ""} [$object getName]]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain $inst]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "PICK: [llength $found] instances match $pattern" }
  return [lindex $found 0]
}

# The cell or port that drives a net, through repeaters, with the parity of the inverters passed.
proc source_of {net} {
  set inverted 0
  while 1 {
    if {$net eq "NULL"} { return [list "" "" $inverted] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] { return [list port [$bterm getName] $inverted] }
      return [list "" "" $inverted]
    }
    set inst [$driver getInst]
    if {![regexp $::repeater [master_of $inst]]} { return [list $inst [[$driver getMTerm] getName] $inverted] }
    if {[regexp $::inverter [master_of $inst]]} { set inverted [expr {!$inverted}] }
    set net [pin_net $inst A]
  }
}

# Registers, clock gates and macros that a cell's output reaches through logic.
proc reached {inst} {
  set ends {}
  set seen [dict create $inst 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    set net [output_net $cell]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp $::register [master_of $load]]} {
        if {[[$iterm getMTerm] getName] ni {SI SE}} { dict set ends "[plain $load]/[[$iterm getMTerm] getName]" 1 }
        continue
      }
      if {[dict exists $seen $load]} continue
      dict set seen $load 1
      lappend queue $load
    }
  }
  return [dict keys $ends]
}

# Registers in the logic cone behind a net, which stops at registers and at the nets in stop.
proc cone_registers {net stop} {
  set registers {}
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net] || [dict exists $stop $net]} continue
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[regexp $::register [master_of $inst]]} {
      dict set registers [plain $inst] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
    }
  }
  return [dict keys $registers]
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
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {inst x y} {
  lassign [center $inst] ix iy
  return [expr {double(abs($ix - $x) + abs($iy - $y)) / $::dbu}]
}

# THE HOLD TERM
# The pick's clock gate takes ~pick_hold | ~rst_n from one OR. Its other input leads, through
# repeaters, to the gate that makes stage_kept[3]; that gate's net is the root of the hold term.
set pick_gate [find_inst {u_free_list.u_pick_gate.u_icg}]
set load_gate [[[pin_net $pick_gate ENA] getFirstOutput] getInst]
set root_inst ""
foreach iterm [$load_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [source_of [$iterm getNet]] source pin inverted
  if {$source eq "port"} continue
  set root_inst $source
  set root_parity $inverted
}
set root [output_net $root_inst]
puts "PICK: hold term rooted at [plain $root_inst] ([master_of $root_inst]), which carries\
  [expr {$root_parity ? "pick_hold" : "~pick_hold"}]"

# Every net that the root reaches through repeaters, with its parity: 0 carries ~pick_hold.
set tree [dict create $root $root_parity]
set repeaters {}
set queue [list $root]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![regexp $repeater [master_of $load]]} continue
    set next [output_net $load]
    dict set tree $next [expr {[dict get $tree $net] ^ [regexp $inverter [master_of $load]]}]
    lappend repeaters $load
    lappend queue $next
  }
}

# Each pin on the tree is sorted by what it reaches: one tag's free bit, the pick's clock gate or
# the staging logic. Where the gate also takes the tag's pick bit directly, the pin is in the
# return term (pick & ~landed & ~pick_hold).
set classes {free {} pick_gate {} staging {}}
set tags {}
set direct_return 0
dict for {net parity} $tree {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $repeaters $inst] >= 0} continue
    if {$inst eq $load_gate} {
      dict lappend classes pick_gate $iterm
      continue
    }
    set ends [reached $inst]
    set bits [lsort -unique [lmap end $ends { regexp -inline {^u_free_list\.free\[\d+\]} $end }]]
    if {[llength $ends] == 0 || [llength $bits] != 1 || [lindex $bits 0] eq ""} {
      dict lappend classes staging $iterm
      continue
    }
    regexp {\[(\d+)\]} [lindex $bits 0] -> tag
    dict lappend classes free $iterm
    dict lappend tags $tag $iterm
    foreach other [$inst getITerms] {
      if {![$other isInputSignal]} continue
      lassign [source_of [$other getNet]] source
      if {$source ni {"" port} && [string match "u_free_list.pick\\\[$tag\\\]*" [plain $source]]} { incr direct_return }
    }
  }
}
set pins 0
dict for {class members} $classes { incr pins [llength $members] }
puts "PICK: [dict size $tree] nets, [llength $repeaters] repeaters, $pins pins: [llength [dict get $classes free]]\
  in the free vector's next state, [llength [dict get $classes pick_gate]] at the pick's clock gate,\
  [llength [dict get $classes staging]] in staging"
set spread {}
dict for {tag members} $tags { dict incr spread [llength $members] }
puts "PICK: [dict size $tags] tags, pins a tag: [join [lmap {count number} [lsort -stride 2 -integer $spread] { format "%d with %d" $number $count }] ", "];\
  $direct_return pins on a gate that also takes the tag's pick bit"

# A rewire swaps ~pick_hold for pick_take exactly where the rest of the next state ignores
# stage_kept[3]. stage_kept = stage_count - take_count, so bit 3 would show as either bit 3.
set high_bits {^(u_free_list\.stage_count|u_deps\.dst_count)\[3\]}
set low_bits {^(u_free_list\.stage_count|u_deps\.dst_count)\[[0-2]\]}
set with_high 0
set with_low 0
foreach tag [dict keys $tags] {
  set flop [find_inst "u_free_list.free\\\[$tag\\\]*"]
  set registers [cone_registers [pin_net $flop D] $tree]
  if {[lsearch -regexp $registers $high_bits] >= 0} { incr with_high }
  if {[lsearch -regexp $registers $low_bits] >= 0} { incr with_low }
}
puts "PICK: beside the hold term, $with_low of [dict size $tags] free bits take stage_kept\[2:0\] and $with_high take\
  stage_kept\[3\]"

# THE FIRST STAGE
# Its cells are the logic cone behind the pick register's inputs. Each tag's free bit enters it on
# pins that take the flop's QN (free_n) or, behind an inverter, free. The scan input is left out.
set first_stage {}
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^u_free_list\.pick(_count|_offset)?\[} [plain $inst]] && [regexp $register [master_of $inst]]} {
    lappend queue [pin_net $inst D]
  }
}
set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $seen $net]} continue
  dict set seen $net 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[regexp $register [master_of $inst]] || [dict exists $first_stage $inst]} continue
  dict set first_stage $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
  }
}

proc stage_pins {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
    set inst [$iterm getInst]
    if {[regexp $::repeater [master_of $inst]]} {
      lappend found {*}[stage_pins [output_net $inst] [expr {$parity ^ [regexp $::inverter [master_of $inst]]}]]
    } elseif {[dict exists $::first_stage $inst]} {
      lappend found [list $iterm $parity]
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_free_list\.(free|pick)\[(\d+)\]} [plain $inst] -> name tag] && [regexp $register [master_of $inst]]} {
    dict set flops $name $tag $inst
  }
}

set tag_pins {}
set with_parity {0 0 1 0}
foreach tag [lsort -integer [dict keys [dict get $flops free]]] {
  set members [stage_pins [pin_net [dict get $flops free $tag] QN] 0]
  if {[llength $members] == 0} { error "PICK: free\[$tag\] does not reach the first stage" }
  dict set tag_pins $tag $members
  foreach member $members { dict incr with_parity [lindex $member 1] }
}
puts "PICK: first stage: [dict size $first_stage] cells; [dict size $tag_pins] free bits enter it on\
  [expr {[dict get $with_parity 0] + [dict get $with_parity 1]}] pins, [dict get $with_parity 0] of them take\
  free_n and [dict get $with_parity 1] free"

# R1 renames when the R2 clock gate is enabled. The rename net is taken as close to its gate as
# the repeaters in between allow with the same polarity.
set net [pin_net [find_inst {u_r2_gate.u_icg}] ENA]
set rename $net
set inverted 0
while {[$net getFirstOutput] ne "NULL"} {
  set inst [[$net getFirstOutput] getInst]
  if {![regexp $repeater [master_of $inst]]} break
  set inverted [expr {$inverted ^ [regexp $inverter [master_of $inst]]}]
  set net [pin_net $inst A]
  if {!$inverted} { set rename $net }
}
puts "PICK: rename is [$rename getName], driven by [plain [[$rename getFirstOutput] getInst]]"
set stage_flop [find_inst {u_free_list.stage_count\[3\]*}]
set pick_count {}
foreach bit {0 1 2 3} {
  lappend pick_count [find_inst "u_free_list.pick_count\\\[$bit\\\]*"]
}

# Tags split into groups of about eight by halving along the wider side, for the trees that
# reach every tag.
proc split_places {places levels} {
  if {$levels == 0 || [llength $places] < 2} { return [list $places] }
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $wide $places]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_places [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
    [split_places [lrange $sorted $half end] [expr {$levels - 1}]]]
}

proc middle {places} {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 1]
    incr sum_y [lindex $place 2]
  }
  return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

set tag_places {}
dict for {tag members} $tag_pins {
  lappend tag_places [list $tag {*}[centroid [lmap member $members { [lindex $member 0] getInst }]]]
}

# TIMING
# The worst setup path into the free vector, the pick's clock gate, staging and the pick register
# (pick, pick_count and pick_offset), through the hold term's root or by any path. The base is
# timed with sign-off's parasitics and then with the placement estimate, which also times each
# model. A model's figure is sign-off's figure for the group that it names plus the change that
# the estimate sees from the base to the model.
set free_ends [get_pins -hierarchical {u_free_list.free*/D}]
set pick_end [get_pins {u_free_list.u_pick_gate.u_icg/ENA}]
set staging_ends [concat [get_pins -hierarchical {u_free_list.stage*/D}] [get_pins {u_free_list.u_stage_gate.u_icg/ENA}]]
set register_ends [concat [get_pins -hierarchical {u_free_list.pick\[*/D}] \
  [get_pins -hierarchical {u_free_list.pick_count*/D}] [get_pins -hierarchical {u_free_list.pick_offset*/D}]]
set root_pin [get_pins [$root_inst getName]/[[[$root getFirstOutput] getMTerm] getName]]
set groups [list "free vector, hold term" $root_pin $free_ends "pick's clock gate" $root_pin $pick_end \
  staging $root_pin $staging_ends "free vector" "" $free_ends "pick register" "" $register_ends]

proc worst {through ends} {
  set options [list -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
  if {$through ne ""} { lappend options -through $through }
  set path [lindex [find_timing_paths {*}$options] 0]
  if {$path eq ""} { error "PICK: no path through [get_full_name $through]" }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Each group is timed under its own name, or as a base group's when reference is given.
proc time_groups {label groups {reference {}}} {
  global signoff placed
  set figures {}
  foreach {group through ends} $groups {
    lassign [worst $through $ends] slack end
    set base [expr {[dict exists $reference $group] ? [dict get $reference $group] : $group}]
    if {![info exists placed]} {
      puts [format "PICK: %s, %s: %+.1f ps at %s" $label $group $slack $end]
    } else {
      set change [expr {$slack - [dict get $placed $base]}]
      puts [format "PICK: %s, %s: %+.1f ps (%+.1f ps from the base, %+.1f ps placed) at %s" $label $group \
        [expr {[dict get $signoff $base] + $change}] $change $slack $end]
    }
    dict set figures $group $slack
  }
  return $figures
}

set signoff [time_groups "base, sign-off parasitics" $groups]
puts [format "PICK: base, sign-off parasitics, the whole block: %+.1f ps" [worst_slack -max]]
file mkdir $::env(REPORTS)
report_checks -through $root_pin -to $free_ends -digits 1 -fields {fanout capacitance} > $::env(REPORTS)/hold_free_signoff.rpt
report_checks -to $register_ends -digits 1 -fields {fanout capacitance} > $::env(REPORTS)/pick_register_signoff.rpt

source $platform/setRC.tcl
estimate_parasitics -placement
set placed [time_groups "base, placement estimate" $groups]
set placed_block [worst_slack -max]
puts [format "PICK: base, placement estimate, the whole block: %+.1f ps" $placed_block]

# EDITS
# Both models put pick_take = ~pick_hold | pick_refill in front of the hold term's tree, so that
# the free vector and the pick's clock gate take it through the tree's own repeaters, with
# pick_refill = stage_count[3] & ~rename & ~pick_count[3].
set changed {}
set db [ord::get_db]

proc connect {inst pins} {
  global changed
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "PICK: [master_of $inst] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
      lappend changed [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    lappend changed $net
  }
}

proc new_net {name} {
  global changed
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend changed $net
  return $net
}

proc move_pin {iterm net} {
  connect [$iterm getInst] [dict create [[$iterm getMTerm] getName] $net]
}

proc new_gate {master name place pins} {
  set gate [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$gate eq "NULL"} { error "PICK: no cell $master" }
  $gate setLocation {*}$place
  $gate setPlacementStatus PLACED
  connect $gate $pins
  return $gate
}

set take_net [new_net pick_take]
set staging_on_root {}
foreach iterm [dict get $classes staging] {
  if {[$iterm getNet] eq $root} { lappend staging_on_root $iterm }
}

set root_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $staging_on_root $iterm] < 0} { lappend root_loads $iterm }
}

set stage_n [pin_net $stage_flop QN]
set count_n [pin_net [lindex $pick_count 3] QN]
set timed {}
set reference {}

if {$::env(MODEL) eq "rtl"} {
  # RELEASE 2.2 IN THE BASE
  # pick_merge and its complement are made by the stage_count flop, and pick_take by the root.
  # Each tag gets an OA21 by its first-stage pins, free_n & (pick_n | ~pick_merge), which those
  # pins take in place of free_n, or behind an inverter in place of free. ~pick_merge reaches the
  # 128 gates through four buffers and sixteen more, one for each group of eight tags. The return
  # term's new input, ~picked, is left out. Staging keeps ~pick_hold in 2.2 and is not timed here.
  set stage_place [$stage_flop getLocation]
  set merge_net [new_net pick_merge]
  new_gate NOR2x1_ASAP7_75t_L pick_merge_nor $stage_place [dict create A $stage_n B $rename Y $merge_net]
  set merge_root [new_net pick_merge_n]
  new_gate OR2x4_ASAP7_75t_L pick_merge_n_or $stage_place [dict create A $stage_n B $rename Y $merge_root]
  set refill_net [new_net pick_refill]
  new_gate AND2x2_ASAP7_75t_L pick_refill_and [$root_inst getLocation] [dict create A $merge_net B $count_n Y $refill_net]
  foreach iterm $root_loads { move_pin $iterm $take_net }
  new_gate OR2x2_ASAP7_75t_L pick_take_or [$root_inst getLocation] [dict create A $root B $refill_net Y $take_net]

  set leaf {}
  set groups_of_eight [split_places $tag_places 4]
  foreach quarter [lmap start {0 4 8 12} { lrange $groups_of_eight $start [expr {$start + 3}] }] {
    set quarter_net [new_net "pick_merge_n_[dict size $leaf]"]
    new_gate BUFx4_ASAP7_75t_L "pick_merge_buffer_[dict size $leaf]" [middle [concat {*}$quarter]] \
      [dict create A $merge_root Y $quarter_net]
    foreach group $quarter {
      set group_net [new_net "pick_merge_n_[dict size $leaf]_leaf"]
      new_gate BUFx2_ASAP7_75t_L "pick_merge_leaf_[dict size $leaf]" [middle $group] \
        [dict create A $quarter_net Y $group_net]
      foreach place $group { dict set leaf [lindex $place 0] $group_net }
    }
  }

  set moved 0
  foreach place $tag_places {
    lassign $place tag x y
    set available_n [new_net "available_n_$tag"]
    new_gate OA21x2_ASAP7_75t_L "pick_merge_$tag" [list $x $y] [dict create \
      A1 [pin_net [dict get $flops pick $tag] QN] A2 [dict get $leaf $tag] \
      B [pin_net [dict get $flops free $tag] QN] Y $available_n]
    set available ""
    foreach member [dict get $tag_pins $tag] {
      lassign $member iterm parity
      if {$parity == 1 && $available eq ""} {
        set available [new_net "available_$tag"]
        new_gate INVx1_ASAP7_75t_L "pick_merge_inverter_$tag" [list $x $y] [dict create A $available_n Y $available]
      }
      move_pin $iterm [expr {$parity == 1 ? $available : $available_n}]
      incr moved
    }
  }
  puts "PICK: [llength $tag_places] merge gates, $moved first-stage pins move"
  set label "release 2.2's merge"
  set bit_pins [get_pins [concat {*}[lmap place $tag_places { list "pick_merge_[lindex $place 0]/A1" "pick_merge_[lindex $place 0]/B" }]]]
  lappend timed "free vector, pick and free bits" $bit_pins $free_ends "pick register, pick and free bits" $bit_pins $register_ends
  dict set reference "free vector, pick and free bits" "free vector"
  dict set reference "pick register, pick and free bits" "pick register"
  lappend timed "free vector, pick_take" [get_nets pick_take] $free_ends \
    "pick's clock gate" [get_nets pick_take] $pick_end "free vector, merge" [get_nets pick_merge_n] $free_ends \
    "pick register, merge" [get_nets pick_merge_n] $register_ends
  dict set reference "free vector, pick_take" "free vector, hold term"
  dict set reference "free vector, merge" "free vector"
  dict set reference "pick register, merge" "pick register"
} else {
  # METAL-ONLY ON THE SPARES
  # A spare is free when every input sits on its cluster's tie net and no output has a net, a
  # spare flop when its D is tied. The spares of the 2.1 ECO are taken. The staging pins in the
  # tree get ~pick_hold and pick_hold back from copies.
  set tie_pattern {^TIELO}
  set taken {}
  if {[info exists ::env(TAKEN)] && $::env(TAKEN) ne ""} {
    set file [open $::env(TAKEN)]
    foreach line [split [read $file] \n] {
      if {![regexp {^ECO: (spare_\S+) \(} $line -> name]} continue
      if {[$block findInst $name] eq "NULL"} { error "PICK: the base has no spare $name" }
      lappend taken [$block findInst $name]
    }
    close $file
  }
  set eco_taken [llength $taken]

  proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [regexp $::tie_pattern [master_of [$driver getInst]]]}]
  }

  proc is_free {inst} {
    if {[string match SDFH* [master_of $inst]]} { return [tied [$inst findITerm D]] }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![tied $iterm]} { return 0 }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
  }

  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![regexp $tie_pattern [master_of $inst]] && [is_free $inst]} {
      lappend spares $inst
    }
  }

  proc take {kinds x y} {
    global spares taken
    set best ""
    foreach inst $spares {
      if {[lsearch -exact $taken $inst] >= 0} continue
      if {![regexp "^([join $kinds |])_" [master_of $inst]]} continue
      set d [distance $inst $x $y]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best eq ""} { error "PICK: no free spare of $kinds is left" }
    lappend taken $best
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    return $best
  }

  # pick_merge = ~(~stage_count[3] | rename) by the stage_count flop, pick_refill_n =
  # ~(pick_merge & ~pick_count[3]) by the pick_count flops, and pick_take = ~(pick_hold &
  # ~pick_refill) by the root, which drives the tree through a buffer. The staging pins take a
  # buffered ~pick_hold and the inverted copy.
  set places [dict create stage [center $stage_flop] count [centroid $pick_count] root [center $root_inst]]
  set steps {
    stage NOR2x1  {A stage_n B rename}  merge
    count NAND2x1 {A merge B count_n}   refill_n
    root  INVx2   {A root}              hold
    root  NAND2x1 {A hold B refill_n}   take_n
    root  BUFx4f  {A take_n}            take
    root  BUFx4f  {A root}              hold_n
  }
  set value [dict create root $root take $take_net stage_n $stage_n rename $rename count_n $count_n]
  foreach {place kind inputs output} $steps {
    set spare [take $kind {*}[dict get $places $place]]
    if {![dict exists $value $output]} { dict set value $output [new_net pick_$output] }
    set pins [dict create Y [dict get $value $output]]
    dict for {pin name} $inputs { dict set pins $pin [dict get $value $name] }
    connect $spare $pins
  }

  # The gates are checked on every value of their four inputs.
  proc gate {kind inputs} {
    switch $kind {
      INVx2 { return [expr {!$inputs}] }
      NOR2x1 { return [expr {!([lindex $inputs 0] || [lindex $inputs 1])}] }
      NAND2x1 { return [expr {!([lindex $inputs 0] && [lindex $inputs 1])}] }
      BUFx4f { return $inputs }
    }
  }
  set wrong 0
  for {set case 0} {$case < 16} {incr case} {
    lassign [lmap bit {0 1 2 3} { expr {($case >> $bit) & 1} }] stage_full rename_now count_full pick_hold
    set level [dict create root [expr {!$pick_hold}] stage_n [expr {!$stage_full}] rename $rename_now \
      count_n [expr {!$count_full}]]
    foreach {place kind inputs output} $steps {
      dict set level $output [gate $kind [lmap {pin name} $inputs { dict get $level $name }]]
    }
    if {[dict get $level take] != (!$pick_hold || ($stage_full && !$rename_now && !$count_full))} { incr wrong }
  }
  if {$wrong > 0} { error "PICK: the spares' pick_take is wrong in $wrong cases" }

  # The root's loads move to pick_take, apart from staging, and the staging pins in the tree
  # go to the copies.
  set moved [llength $root_loads]
  foreach iterm $root_loads { move_pin $iterm $take_net }
  foreach iterm [dict get $classes staging] {
    if {[lsearch -exact $staging_on_root $iterm] >= 0} continue
    move_pin $iterm [dict get $value [expr {[dict get $tree [$iterm getNet]] == $root_parity ? "hold_n" : "hold"}]]
    incr moved
  }
  puts "PICK: $moved pins of the base move"

  set used [lrange $taken $eco_taken end]
  set clusters [lsort -unique [lmap inst $used { regexp -inline {^spare_r\d+c\d+} [$inst getName] }]]
  puts "PICK: [llength $used] spares from [llength $clusters] clusters ([join $clusters {, }]),\
    of the [expr {[llength $spares] - $eco_taken}] that the 2.1 ECO left"
  foreach inst $used {
    set far 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      if {[$iterm getSigType] ni {SIGNAL}} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] eq $inst || [[$other getMTerm] getName] eq "SI"} continue
        set d [distance $inst {*}[center [$other getInst]]]
        if {$d > $far} { set far $d }
      }
    }
    lassign [center $inst] ix iy
    puts [format "PICK: %s (%s) at %.2f %.2f um, farthest pin %.1f um" [$inst getName] [master_of $inst] \
      [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}] $far]
  }
  set label "the spares' pick_take"
  lappend timed "free vector, pick_take" [get_nets pick_take] $free_ends "pick's clock gate" [get_nets pick_take] $pick_end
  foreach {name net} {"from pick_hold" pick_hold "from pick_refill" pick_refill_n} {
    lappend timed "free vector, $name" [get_nets $net] $free_ends "pick's clock gate, $name" [get_nets $net] $pick_end
    dict set reference "free vector, $name" "free vector, hold term"
    dict set reference "pick's clock gate, $name" "pick's clock gate"
  }
  lappend timed staging $root_pin $staging_ends
  dict set reference "free vector, pick_take" "free vector, hold term"

  # PER-TAG GATES
  # Counted and not wired. Each tag needs the merge in front of its first-stage pins. From the
  # flops' QN a spare OAI21, or an OAI22 with both B pins on free_n, gives ~(free_n & (pick_n |
  # ~pick_merge)) for the pins that take free, and a spare inverter after it serves the pins that
  # take free_n. ~pick_merge reaches the 128 gates through four spare buffers and sixteen more.
  # The return term must also return the pick's tags with staging full and keep those that the
  # first stage picks again, which is at least one more gate a tag. Each is taken from the nearest
  # free spare of its kind to the tag's first-stage pins or return gate.
  proc count_spares {label kinds places} {
    set far {}
    set clusters {}
    set short 0
    foreach place $places {
      if {[catch {take $kinds {*}$place} spare]} {
        incr short
        continue
      }
      lappend far [distance $spare {*}$place]
      dict set clusters [regexp -inline {^spare_r\d+c\d+} [$spare getName]] 1
    }
    set far [lsort -real $far]
    set text [format "PICK: %s: %d spares (%s) from %d clusters" $label [llength $far] [join $kinds " or "] \
      [dict size $clusters]]
    if {[llength $far] > 0} {
      append text [format ", %.1f um median and %.1f um at most from their place" \
        [lindex $far [expr {[llength $far] / 2}]] [lindex $far end]]
    }
    if {$short > 0} { append text ", $short short" }
    puts $text
  }

  set merge_places [lmap place $tag_places { lrange $place 1 2 }]
  set inverter_places {}
  foreach place $tag_places {
    if {[lsearch -index 1 [dict get $tag_pins [lindex $place 0]] 0] >= 0} { lappend inverter_places [lrange $place 1 2] }
  }
  set groups_of_eight [split_places $tag_places 4]
  set quarter_places [lmap start {0 4 8 12} { middle [concat {*}[lrange $groups_of_eight $start [expr {$start + 3}]]] }]
  count_spares "merge gates" {OAI21x1 OAI22x1} $merge_places
  count_spares "merge inverters" {INVx2} $inverter_places
  count_spares "~pick_merge buffers" {BUFx4f} [concat $quarter_places [lmap group $groups_of_eight { middle $group }]]

  set return_places {}
  dict for {tag members} $tags {
    set place [center [dict get $flops free $tag]]
    foreach iterm $members {
      foreach other [[$iterm getInst] getITerms] {
        if {![$other isInputSignal]} continue
        lassign [source_of [$other getNet]] source
        if {$source ni {"" port} && [string match "u_free_list.pick\\\[$tag\\\]*" [plain $source]]} {
          set place [center [$iterm getInst]]
        }
      }
    }
    lappend return_places $place
  }
  count_spares "return gates" {NAND2x1 NOR2x1 NAND3x1 NOR3x1} $return_places
  set all [lrange $taken $eco_taken end]
  set clusters [lsort -unique [lmap inst $all { regexp -inline {^spare_r\d+c\d+} [$inst getName] }]]
  set every_cluster [lsort -unique [lmap inst $spares { regexp -inline {^spare_r\d+c\d+} [$inst getName] }]]
  puts "PICK: with pick_take, [llength $all] spares from [llength $clusters] of the [llength $every_cluster] clusters"
}

# PATHS THROUGH THE NEW TERMS
estimate_parasitics -placement
time_groups $label $timed $reference
time_groups "after the change" [list "free vector" "" $free_ends "pick register" "" $register_ends]
puts [format "PICK: after the change, the whole block: %+.1f ps placed (%+.1f ps from the base)" \
  [worst_slack -max] [expr {[worst_slack -max] - $placed_block}]]
report_checks -through [get_nets pick_take] -to $free_ends -digits 1 -fields {fanout capacitance} > $::env(REPORTS)/take_free_$::env(MODEL).rpt
report_checks -to $register_ends -digits 1 -fields {fanout capacitance} > $::env(REPORTS)/pick_register_$::env(MODEL).rpt
if {$::env(MODEL) eq "rtl"} {
  # A flop by stage_count[3] in place of rename tells the merge gates' own cost from the late
  # arrival of rename.
  set stand_in [new_gate SDFHx1_ASAP7_75t_R pick_merge_register [$stage_flop getLocation] [dict create \
    D [pin_net $stage_flop D] CLK [pin_net $stage_flop CLK] SE [pin_net $stage_flop SE] QN [new_net rename_register]]]
  foreach name {pick_merge_nor pick_merge_n_or} {
    connect [$block findInst $name] [dict create B [pin_net $stand_in QN]]
  }
  estimate_parasitics -placement
  time_groups "$label, rename from a flop" [list "free vector, merge" [get_nets pick_merge_n] $free_ends \
    "pick register, merge" [get_nets pick_merge_n] $register_ends] $reference
  report_checks -to $register_ends -digits 1 -fields {fanout capacitance} > $::env(REPORTS)/pick_register_rtl_flop.rpt
}
puts "PICK: [llength [lsort -unique $changed]] nets change"
