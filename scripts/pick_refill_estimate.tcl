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

# TIMING
# The worst setup path through a net into the free vector, the pick's clock gate, staging and the
# pick's count. The base is timed with sign-off's parasitics and then with the placement estimate,
# which also times each model. A model's figure is sign-off's figure plus the change that the
# estimate sees from the base to the model.
set free_ends [get_pins -hierarchical {u_free_list.free*/D}]
set pick_end [get_pins {u_free_list.u_pick_gate.u_icg/ENA}]
set staging_ends [concat [get_pins -hierarchical {u_free_list.stage*/D}] [get_pins {u_free_list.u_stage_gate.u_icg/ENA}]]
set count_ends [get_pins -hierarchical {u_free_list.pick_count*/D}]
set root_pin [get_pins [$root_inst getName]/[[[$root getFirstOutput] getMTerm] getName]]
set groups [list "free vector" $root_pin $free_ends "pick's clock gate" $root_pin $pick_end \
  staging $root_pin $staging_ends "pick's count" "" $count_ends]

proc worst {through ends} {
  set options [list -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
  if {$through ne ""} { lappend options -through $through }
  set path [lindex [find_timing_paths {*}$options] 0]
  if {$path eq ""} { error "PICK: no path through [get_full_name $through]" }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc time_groups {label groups} {
  global signoff placed
  set figures {}
  foreach {group through ends} $groups {
    lassign [worst $through $ends] slack end
    if {![info exists placed]} {
      puts [format "PICK: %s, %s: %+.1f ps at %s" $label $group $slack $end]
    } else {
      set change [expr {$slack - [dict get $placed $group]}]
      puts [format "PICK: %s, %s: %+.1f ps (%+.1f ps from the base, %+.1f ps placed) at %s" $label $group \
        [expr {[dict get $signoff $group] + $change}] $change $slack $end]
    }
    dict set figures $group $slack
  }
  return $figures
}

set signoff [time_groups "base, sign-off parasitics" $groups]
puts [format "PICK: base, sign-off parasitics, the whole block: %+.1f ps" [worst_slack -max]]
file mkdir $::env(REPORTS)
report_checks -through $root_pin -to $free_ends -digits 1 -fields {fanout capacitance} > $::env(REPORTS)/hold_free_signoff.rpt
report_checks -through $root_pin -to $pick_end -digits 1 -fields {fanout capacitance} > $::env(REPORTS)/hold_pick_gate_signoff.rpt

source $platform/setRC.tcl
estimate_parasitics -placement
set placed [time_groups "base, placement estimate" $groups]

# EDITS
# Both models put pick_take = ~pick_hold | refill in front of the hold term's tree, so that the
# free vector and the pick's clock gate take it through the tree's own repeaters.
set changed {}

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

set pick_count {}
foreach bit {0 1 2 3} {
  lappend pick_count [find_inst "u_free_list.pick_count\\\[$bit\\\]*"]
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

if {$::env(MODEL) eq "rtl"} {
  # RELEASE 2.2 IN THE BASE
  # One OR2 by the root stands for the new gate, in front of the whole tree, and four flops by
  # the pick's count for free_count. The compare's four gates are left out: refill comes from
  # registers and is not the late input. The flops take the pick's clock net, as a tree built for
  # them would balance them with it. Staging keeps ~pick_hold in 2.2 and is not timed here.
  set db [ord::get_db]
  set free_count_flops {}
  foreach flop $pick_count {
    set copy [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] "free_count_[llength $free_count_flops]"]
    $copy setLocation {*}[$flop getLocation]
    $copy setPlacementStatus PLACED
    connect $copy [dict create D [pin_net $flop D] CLK [pin_net $flop CLK] SE [pin_net $flop SE] \
      QN [new_net "free_count_n_[llength $free_count_flops]"]]
    lappend free_count_flops $copy
  }
  set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] pick_take_or]
  $gate setLocation {*}[$root_inst getLocation]
  $gate setPlacementStatus PLACED
  foreach iterm $root_loads { move_pin $iterm $take_net }
  connect $gate [dict create A $root B [pin_net [lindex $free_count_flops 3] QN] Y $take_net]
  set label "release 2.2's gate by the root"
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

  # free_count: one spare flop by each pick_count flop, on the same D. The spare flops are
  # already on clk and in a scan chain.
  set free_count_flops {}
  foreach flop $pick_count {
    set spare [take SDFHx1 {*}[center $flop]]
    connect $spare [dict create D [pin_net $flop D]]
    lappend free_count_flops $spare
  }
  set free_count_n [lmap flop $free_count_flops { pin_net $flop QN }]

  # refill = free_count > pick_count, on counts up to 8, from both registers' QN: the carry of
  # free_count[2:0] + ~pick_count[2:0], then bit 3. It is built by the pick_count flops and sent
  # to the root, where pick_take = ~(pick_hold & ~refill) drives the tree through a buffer. The
  # staging pins take a buffered ~pick_hold and the inverted copy.
  set places [dict create count [centroid $pick_count] root [center $root_inst]]
  lassign $free_count_n n0 n1 n2 n3
  lassign [lmap flop $pick_count { pin_net $flop QN }] m0 m1 m2 m3
  set steps {
    count INVx2   {A m0}             b0
    count NOR2x1  {A n0 B b0}        c1
    count INVx2   {A n1}             a1
    count OAI21x1 {A1 a1 A2 m1 B c1} u2
    count NAND2x1 {A a1 B m1}        v2
    count NAND2x1 {A u2 B v2}        c2
    count INVx2   {A n2}             a2
    count OAI21x1 {A1 a2 A2 m2 B c2} u3
    count NAND2x1 {A a2 B m2}        v3
    count NAND2x1 {A u3 B v3}        c3
    count INVx2   {A n3}             a3
    count OAI21x1 {A1 a3 A2 c3 B m3} refill_n
    root  INVx2   {A root}           hold
    root  NAND2x1 {A hold B refill_n} take_n
    root  BUFx4f  {A take_n}         take
    root  BUFx4f  {A root}           hold_n
  }
  set value [dict create root $root take $take_net n0 $n0 n1 $n1 n2 $n2 n3 $n3 m0 $m0 m1 $m1 m2 $m2 m3 $m3]
  foreach {place kind inputs output} $steps {
    set spare [take $kind {*}[dict get $places $place]]
    if {![dict exists $value $output]} { dict set value $output [new_net pick_$output] }
    set pins [dict create Y [dict get $value $output]]
    dict for {pin name} $inputs { dict set pins $pin [dict get $value $name] }
    connect $spare $pins
  }

  # The compare is checked on every pair of counts up to 8 with both values of pick_hold.
  proc gate {kind inputs} {
    switch $kind {
      INVx2 { return [expr {!$inputs}] }
      NOR2x1 { return [expr {!([lindex $inputs 0] || [lindex $inputs 1])}] }
      NAND2x1 { return [expr {!([lindex $inputs 0] && [lindex $inputs 1])}] }
      OAI21x1 { return [expr {!(([lindex $inputs 0] || [lindex $inputs 1]) && [lindex $inputs 2])}] }
      BUFx4f { return $inputs }
    }
  }
  set wrong 0
  for {set free_count 0} {$free_count <= 8} {incr free_count} {
    for {set count 0} {$count <= 8} {incr count} {
      foreach pick_hold {0 1} {
        set level [dict create root [expr {!$pick_hold}]]
        foreach bit {0 1 2 3} {
          dict set level n$bit [expr {!(($free_count >> $bit) & 1)}]
          dict set level m$bit [expr {!(($count >> $bit) & 1)}]
        }
        foreach {place kind inputs output} $steps {
          dict set level $output [gate $kind [lmap {pin name} $inputs { dict get $level $name }]]
        }
        if {[dict get $level take] != (!$pick_hold || $free_count > $count)} { incr wrong }
      }
    }
  }
  if {$wrong > 0} { error "PICK: the spare compare is wrong in $wrong cases" }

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

  # RETURN TERM
  # With staging full the return term's carry reads stage_kept[2:0] = 0, so after the rewire a
  # refill would drop the pick's tags. Each tag needs one more two-input gate there, which is
  # counted from the nearest free NAND2 or NOR2 to the tag's return gate and not wired.
  set far {}
  set return_clusters {}
  dict for {tag members} $tags {
    set place [center [find_inst "u_free_list.free\\\[$tag\\\]*"]]
    foreach iterm $members {
      foreach other [[$iterm getInst] getITerms] {
        if {![$other isInputSignal]} continue
        lassign [source_of [$other getNet]] source
        if {$source ni {"" port} && [string match "u_free_list.pick\\\[$tag\\\]*" [plain $source]]} {
          set place [center [$iterm getInst]]
        }
      }
    }
    set spare [take {NAND2x1 NOR2x1} {*}$place]
    lappend far [distance $spare {*}$place]
    dict set return_clusters [regexp -inline {^spare_r\d+c\d+} [$spare getName]] 1
  }
  set far [lsort -real $far]
  puts [format "PICK: return term: %d more gates from %d clusters, %.1f um to the tag's gate at most, %.1f um median" \
    [llength $far] [dict size $return_clusters] [lindex $far end] [lindex $far [expr {[llength $far] / 2}]]]
}

# PATHS THROUGH THE NEW TERM
estimate_parasitics -placement
set take [get_nets pick_take]
time_groups $label [list "free vector" $take $free_ends "pick's clock gate" $take $pick_end]
if {$::env(MODEL) eq "metal"} {
  foreach {name net} {"from pick_hold" pick_hold "from refill" pick_refill_n} {
    time_groups "$label, $name" [list "free vector" [get_nets $net] $free_ends "pick's clock gate" [get_nets $net] $pick_end]
  }
  time_groups "after the change" [list staging $root_pin $staging_ends]
}
set count_ends [concat $count_ends [lmap flop $free_count_flops { get_pins [$flop getName]/D }]]
time_groups "after the change" [list "pick's count" "" $count_ends]
report_checks -through $take -to $free_ends -digits 1 -fields {fanout capacitance} > $::env(REPORTS)/take_free_$::env(MODEL).rpt
report_checks -through $take -to $pick_end -digits 1 -fields {fanout capacitance} > $::env(REPORTS)/take_pick_gate_$::env(MODEL).rpt
puts "PICK: [llength [lsort -unique $changed]] nets change"
