# SCAN CHAIN STITCHING
# Chains 0 to 6 hold the clk flops and chain 7 the cfg_clk flops, so no chain crosses clock
# domains. Each domain is ordered along a snake of horizontal bands and cut into chains of
# equal length. SDFH has only QN, so every chain inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(10.0 * $dbu)}]

# The clock port that reaches a flop, through clock gates and buffers.
proc clock_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {CLK A}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} { return "" }
  }
}

# A flop whose data comes from a port or from another clock's flop, through buffers and
# inverters at most, is the first stage of a synchronizer or a port register; a chain must not
# end on it.
proc is_first_stage {flop domain domains} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[dict exists $domains $source]} { return [expr {[dict get $domains $source] ne $domain}] }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# A synchronizer with a reset sees the other clock's flop through its reset gate, which the rule
# above passes over. Where SCAN_END_LOGIC_DEPTH is set, a flop that another clock's flop reaches
# through up to that many logic gates, buffers and inverters aside, must not end a chain either.
proc crosses_in_logic {net domain domains depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  if {[dict exists $domains $source]} { return [expr {[dict get $domains $source] ne $domain}] }
  set master [$source getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
    if {$depth == 0} { return 0 }
    incr depth -1
  }
  foreach input [$source getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    if {[crosses_in_logic [$input getNet] $domain $domains $depth]} { return 1 }
  }
  return 0
}
set logic_depth [expr {[info exists ::env(SCAN_END_LOGIC_DEPTH)] ? $::env(SCAN_END_LOGIC_DEPTH) : 0}]

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set domains $inst [clock_source [$inst findITerm CLK]]
}

proc snake_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chains {clk {0 1 2 3 4 5 6} cfg_clk {7}}
dict for {domain numbers} $chains {
  set flops [snake_order [dict keys [dict filter $domains value $domain]] $band]
  set count [llength $numbers]
  set length [expr {([llength $flops] + $count - 1) / $count}]
  foreach number $numbers {
    set chain [lrange $flops 0 $length-1]
    set flops [lrange $flops $length end]

    # The chain ends on the last flop that a reset sets and that is no first stage, so scan_out
    # is known after reset in functional mode. Synthesis tags a register with a synchronous
    # reset or set as $_SDFF in its name.
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      set flop [lindex $chain $i]
      if {![string match {*$_SDFF*} [$flop getName]] || [is_first_stage $flop $domain $domains]} continue
      if {$logic_depth == 0 || ![crosses_in_logic [[$flop findITerm D] getNet] $domain $domains $logic_depth]} break
    }
    if {$i < 0} { error "chain $number holds no reset flop that may end it" }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]

    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $previous
    }
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName].scan_q"]
      }
      set previous [$output getNet]
    }

    # scan_out is tied low in the RTL; the chain's last flop takes it over.
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] <= 1} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
    puts "Scan chain $number ($domain): [llength $chain] flops, from [$scan_in getName] to [$scan_out getName]"
  }
}
