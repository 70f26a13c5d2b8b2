# SCAN LINKS ORDERED BY LEAF
# Each clk chain keeps its flops, its ports and its last flop, and its flops are put in an order
# where those of one leaf buffer follow each other. The leaves are taken in the order of their
# flops' mean place along the snake, and the flops of a leaf by nearest neighbour.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(10.0 * $dbu)}]
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts scan_order.tcl]

# The next scan flop that a net reaches, through the buffers and inverters of its link
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} { return $inst }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $pin eq "A"} {
      set found [next_scan_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc leaf_of {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  $driver getInst
}

proc same_leaf_links {flops} {
  set same 0
  foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
    if {[leaf_of $first] ne "" && [leaf_of $first] eq [leaf_of $second]} { incr same }
  }
  return $same
}

proc si_place {flop} {
  lrange [[$flop findITerm SI] getAvgXY] 1 2
}

# FLOPS OF A LEAF
# Nearest neighbour from the place where the chain stands, with the chain's last flop kept last.
proc leaf_path {flops from last} {
  set path {}
  while {[llength $flops] > 0} {
    set best ""
    set best_distance 0
    foreach flop $flops {
      lassign [si_place $flop] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lappend path $best
    set from [si_place $best]
    set flops [lsearch -all -inline -exact -not $flops $best]
  }
  if {$last ne ""} { lappend path $last }
  return $path
}

proc leaf_order {chain} {
  set last [lindex $chain end]
  set members {}
  set ranks {}
  set rank 0
  foreach flop [lrange $chain 0 end-1] {
    set leaf [leaf_of $flop]
    dict lappend members $leaf $flop
    dict lappend ranks $leaf $rank
    incr rank
  }
  set last_leaf [leaf_of $last]
  if {![dict exists $members $last_leaf]} { dict set members $last_leaf {} }

  set keyed {}
  dict for {leaf flops} $members {
    if {$leaf eq $last_leaf} continue
    set sum [tcl::mathop::+ {*}[dict get $ranks $leaf]]
    lappend keyed [list [expr {double($sum) / [llength $flops]}] $leaf]
  }
  set leaves [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
  lappend leaves $last_leaf

  set order {}
  set from [si_place [lindex $chain 0]]
  foreach leaf $leaves {
    set path [leaf_path [dict get $members $leaf] $from [expr {$leaf eq $last_leaf ? $last : ""}]]
    lappend order {*}$path
    set from [si_place [lindex $order end]]
  }
  return $order
}

# CHAINS OF CLK
set chains {}
set before_wire 0.0
set after_wire 0.0
set all_flops {}
for {set number 0} {$number < 7} {incr number} {
  set chain {}
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  while {[set flop [next_scan_flop $net]] ne ""} {
    if {[leaf_of $flop] eq ""} { error "[$flop getName] in scan chain $number hangs on no clock tree" }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $chain] < 2} { error "scan chain $number holds [llength $chain] flops" }
  lappend all_flops {*}$chain

  set order [leaf_order $chain]
  set wire [scan_wire $chain]
  set new_wire [scan_wire $order]
  set before_wire [expr {$before_wire + $wire}]
  set after_wire [expr {$after_wire + $new_wire}]
  puts [format "Scan chain %d: %d flops, links on one leaf %d to %d, scan wire %.1f to %.1f um" $number \
    [llength $chain] [same_leaf_links $chain] [same_leaf_links $order] $wire $new_wire]
  dict set chains $number [list $chain $order]
}

set snake [snake_wire $all_flops $band 7]
set bound $::env(SCAN_LEAF_WIRE_BOUND)
puts [format "Scan wire of clk: %.1f to %.1f um, %.3f x the snake's %.1f um" $before_wire $after_wire \
  [expr {$after_wire / $snake}] $snake]
if {$after_wire > $bound * $snake} {
  error [format "scan wire of clk in leaf order is %.3f x the snake, over %.2f" [expr {$after_wire / $snake}] $bound]
}

# RESTITCH
# Each link keeps the net and cells that its flop drives and takes another flop's SI, so the
# chain keeps its inversions, and scan_in and scan_out keep their nets.
dict for {number pair} $chains {
  lassign $pair chain order
  set inputs [lmap flop $chain { [$flop findITerm SI] getNet }]
  set link_of {}
  foreach flop [lrange $chain 0 end-1] net [lrange $inputs 1 end] {
    dict set link_of $flop $net
  }
  foreach flop $chain {
    [$flop findITerm SI] disconnect
  }
  set previous [lindex $inputs 0]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    if {$flop ne [lindex $order end]} { set previous [dict get $link_of $flop] }
  }
}
